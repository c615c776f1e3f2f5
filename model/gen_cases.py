#!/usr/bin/env python3
# Coucal-VENC test case generator

import sys
from collections import Counter
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import venc_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TAG_A = 0xA5A50001
TAG_B = 0x5A5A0002


# Quantizer settings

def quantizer(step, dead_zone=None, offset=None):
    return model.Quantizer(
        step,
        65536 // step,
        step // 2 + 1 if dead_zone is None else dead_zone,
        step // 4 if offset is None else offset,
    )


def stepped_quantizers(steps):
    return [[quantizer(step) for step in level] for level in steps]


WORKLOAD_STEPS = [
    (1, 2, 2, 2),
    (2, 3, 3, 4),
    (4, 6, 6, 8),
    (8, 12, 12, 16),
    (16, 24, 24, 32),
]

STALLS_STEPS = [
    (2, 2, 2, 3),
    (3, 4, 4, 5),
    (6, 8, 8, 10),
    (10, 14, 14, 20),
    (20, 28, 28, 40),
]

COMMIT_B_STEPS = [
    (2, 3, 3, 3),
    (4, 6, 6, 8),
    (8, 12, 12, 16),
    (16, 24, 24, 32),
    (32, 48, 48, 64),
]

SMALL_STEPS = [
    (16, 32, 32, 32),
    (256, 512, 512, 512),
    (1024, 2048, 2048, 2048),
    (4096, 8192, 8192, 8192),
    (8192, 16384, 16384, 16384),
]


# Each level of a random setting zeroes one group of types with a dead zone above
# the largest coefficient, so that every zero run reaches every symbol length.
MUTED_TYPES = [(), (0,), (0, 1), (0, 1, 2), (1, 2)]


def random_quantizers(rng):
    levels = []
    for pattern in rng.permutation(len(MUTED_TYPES)):
        level = []
        for type_index in range(4):
            step = int(round(2 ** rng.uniform(0, 6)))
            if type_index in MUTED_TYPES[pattern]:
                dead_zone = int(rng.integers(16381, 65536))
            else:
                dead_zone = int(rng.integers(0, 3 * step + 1))
            offset = int(rng.integers(0, step + 1))
            level.append(quantizer(step, dead_zone, offset))
        levels.append(level)
    return levels


# Setting A of the products case gains 8 to 32 below L4, so the dequantizer
# multiplies steps of 1,024 to 4,095 by |q| of 8 and more, and bits 7 to 14 of
# its partial products carry without every sum saturating.
def gain_quantizers(rng):
    levels = []
    for level in range(model.LEVELS):
        level_quantizers = []
        for _ in range(4):
            if level < model.LEVELS - 1:
                step = int(rng.integers(1024, 4096))
                reciprocal = int(65536 * rng.uniform(8, 32) / step)
                level_quantizers.append(model.Quantizer(step, reciprocal, 0, int(rng.integers(0, 1024))))
            else:
                level_quantizers.append(quantizer(int(rng.integers(1, 64))))
        levels.append(level_quantizers)
    return levels


# Setting B takes odd reciprocals of up to 17 bits. A reciprocal of
# floor(65536 / S) has clear low bits wherever S is a power of two, and then
# the low rows of the quantizer's partial products never meet.
def odd_reciprocal_quantizers(rng):
    levels = []
    for _ in range(model.LEVELS):
        level_quantizers = []
        for _ in range(4):
            step = int(rng.integers(1, 9))
            reciprocal = 2 * int(rng.integers(0, 65536)) + 1
            level_quantizers.append(model.Quantizer(step, reciprocal, int(rng.integers(0, 8)),
                                                    int(rng.integers(0, step + 1))))
        levels.append(level_quantizers)
    return levels


# Plane content

def smooth(image):
    padded = np.pad(image, 1, mode="edge")
    vertical = (padded[:-2, :] + 2 * padded[1:-1, :] + padded[2:, :]) / 4
    return (vertical[:, :-2] + 2 * vertical[:, 1:-1] + vertical[:, 2:]) / 4


def to_samples(image):
    return np.clip(np.rint(image), 0, model.SAMPLE_MAX).astype(np.int64)


def camera_plane(rng, plane_type):
    y, x = np.mgrid[0:model.SIZE, 0:model.SIZE].astype(float)
    luma = plane_type == 0
    scale = 1.0 if luma else 0.3

    # add a gradient
    mean = rng.uniform(900, 3000) if luma else rng.uniform(1700, 2400)
    image = mean + scale * (rng.uniform(-12, 12) * (x - 32) + rng.uniform(-12, 12) * (y - 32))

    # add local textures
    for _ in range(int(rng.integers(0, 3))):
        angle = rng.uniform(0, np.pi)
        frequency = rng.uniform(0.02, 0.3)
        amplitude = rng.uniform(20, 160) * scale
        phase = rng.uniform(0, 2 * np.pi)
        center_y, center_x = rng.uniform(0, 64, 2)
        radius = rng.uniform(8, 28)
        window = np.exp(-((y - center_y) ** 2 + (x - center_x) ** 2) / (2 * radius ** 2))
        wave = np.sin(2 * np.pi * frequency * (x * np.cos(angle) + y * np.sin(angle)) + phase)
        image += amplitude * window * wave

    # add soft-edged objects
    for _ in range(int(rng.integers(1, 4))):
        center_y, center_x = rng.uniform(0, 64, 2)
        if rng.random() < 0.5:
            half_height, half_width = rng.uniform(4, 24, 2)
            mask = (np.abs(y - center_y) < half_height) & (np.abs(x - center_x) < half_width)
        else:
            mask = (y - center_y) ** 2 + (x - center_x) ** 2 < rng.uniform(5, 22) ** 2
        image += rng.uniform(-900, 900) * scale * smooth(mask.astype(float))

    # add sensor noise
    image += rng.normal(0, rng.uniform(2, 8) * (1.0 if luma else 0.5), image.shape)
    return to_samples(image)


def checkerboard():
    y, x = np.mgrid[0:model.SIZE, 0:model.SIZE]
    return np.where((x + y) % 2 == 1, model.SAMPLE_MAX, 0)


def column_stripes(width):
    x = np.arange(model.SIZE)
    return np.tile(np.where((x // width) % 2 == 1, model.SAMPLE_MAX, 0), (model.SIZE, 1))


# Prefix table

def package_merge_lengths(weights, limit):
    leaves = sorted(((weight, (symbol,)) for symbol, weight in weights.items()), key=lambda item: (item[0], item[1]))
    current = leaves
    for _ in range(limit - 1):
        packages = [(current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1])
                    for i in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages, key=lambda item: item[0])
    lengths = Counter()
    for _, symbols in current[:2 * len(leaves) - 2]:
        lengths.update(symbols)
    return lengths


def canonical_table(lengths):
    table = [(0, 0)] * model.TABLE_ENTRIES
    code = 0
    previous = 0
    for symbol in sorted(lengths, key=lambda symbol: (lengths[symbol], symbol)):
        code <<= lengths[symbol] - previous
        previous = lengths[symbol]
        table[symbol] = (lengths[symbol], code)
        code += 1
    return table


def build_table(symbol_counts, every_symbol):
    # Weight an unused symbol far below a used one, so that it takes one of the
    # longest codes and the full 16-bit length is reached.
    symbols = [symbol for symbol in range(model.TABLE_ENTRIES)
               if every_symbol or symbol not in model.UNUSED_SYMBOLS]
    weights = {symbol: 256 * symbol_counts[symbol] + 1 for symbol in symbols}
    table = canonical_table(package_merge_lengths(weights, model.CODE_LENGTH_MAX))
    kraft = sum(2.0 ** -length for length, _ in table if length)
    assert kraft <= 1.0 and max(length for length, _ in table) <= model.CODE_LENGTH_MAX
    return table


# Case assembly

@dataclass
class Case:
    name: str
    description: list
    beats: list
    settings_a: model.Settings
    settings_b: model.Settings
    every_symbol: bool = False
    planes_expected: int = 0


def stream(planes):
    beats = []
    for samples, plane_type in planes:
        beats += model.plane_beats(samples, plane_type)
    return beats


def with_ignored_bits(beats, rng):
    noisy = []
    for beat in beats:
        ignored = sum(int(value) << (16 * j + 12) for j, value in enumerate(rng.integers(0, 16, 4)))
        user = beat.user if beat.user & 1 else int(rng.integers(0, 4)) << 1
        noisy.append(model.InputBeat(beat.data | ignored, user, beat.last))
    return noisy


def encode_setting(framed_planes, settings):
    return [model.encode_plane(framed.samples, framed.plane_type, settings) for framed in framed_planes]


def packets_of(encoded_planes, table):
    return [model.make_packet(encoded, table, number, number == 0) for number, encoded in enumerate(encoded_planes)]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def settings_summary(settings):
    steps = " / ".join(",".join(str(q.step) for q in level) for level in settings.quantizers)
    return f"kernel {settings.kernel} ({model.KERNEL_NAMES[settings.kernel]}), tag {settings.tag:08x}, steps L0-L4 {steps}"


def write_case(case):
    framed_planes, attempted = model.frame_planes(case.beats)
    assert len(framed_planes) == case.planes_expected, case.name

    encoded_a = encode_setting(framed_planes, case.settings_a)
    encoded_b = encode_setting(framed_planes, case.settings_b)
    counts = Counter(symbol for encoded in encoded_a + encoded_b for symbol in encoded.symbols())
    table = build_table(counts, case.every_symbol)
    packets_a = packets_of(encoded_a, table)
    packets_b = packets_of(encoded_b, table)
    assert not any(packet.table_miss for packet in packets_a + packets_b), case.name

    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    regs_a = model.register_writes(case.settings_a, table)
    regs_b = model.register_writes(case.settings_b)
    beats_a = [beat for packet in packets_a for beat in packet.beats]
    beats_b = [beat for packet in packets_b for beat in packet.beats]

    write_lines(folder / "input.hex", [f"{beat.word():018x}" for beat in case.beats])
    write_lines(folder / "regs_a.hex", [f"{address:08x}{data:08x}" for address, data in regs_a])
    write_lines(folder / "regs_b.hex", [f"{address:08x}{data:08x}" for address, data in regs_b])
    write_lines(folder / "expect_a.hex", [f"{beat.word():020x}" for beat in beats_a])
    write_lines(folder / "expect_b.hex", [f"{beat.word():020x}" for beat in beats_b])

    # build the plan words
    plan = [len(case.beats), len(regs_a), len(regs_b), len(beats_a), len(beats_b), len(framed_planes), attempted]
    first_a = first_b = 0
    for packet_a, packet_b in zip(packets_a, packets_b):
        plan += [first_a, len(packet_a.beats), first_b, len(packet_b.beats)]
        first_a += len(packet_a.beats)
        first_b += len(packet_b.beats)
    plan += [framed.first_beat for framed in framed_planes]
    write_lines(folder / "plan.hex", [f"{word:08x}" for word in plan])

    samples = len(framed_planes) * model.SIZE * model.SIZE
    bits_a = 8 * sum(len(packet.body) for packet in packets_a) / samples
    bits_b = 8 * sum(len(packet.body) for packet in packets_b) / samples
    lines = [f"Case {case.name}, generated by python3 model/gen_cases.py.", ""]
    lines += case.description + [""]
    lines += [
        f"Setting A: {settings_summary(case.settings_a)}.",
        f"Setting B: {settings_summary(case.settings_b)}.",
        f"Input: {len(case.beats)} beats, {attempted} planes attempted, {len(framed_planes)} well-formed.",
        f"Output A: {len(beats_a)} beats, {bits_a:.2f} body bits per sample.",
        f"Output B: {len(beats_b)} beats, {bits_b:.2f} body bits per sample.",
    ]
    write_lines(folder / "case.txt", lines)

    print(f"{case.name:9s} input {len(case.beats):6d} beats, planes {len(framed_planes):2d} of {attempted:2d}, "
          f"expect_a {len(beats_a):5d} beats ({bits_a:.2f} bit/sample), "
          f"expect_b {len(beats_b):5d} beats ({bits_b:.2f} bit/sample)")
    return counts


# Cases

def workload_case():
    rng = np.random.default_rng(1001)
    types = [number % 3 for number in range(12)]
    settings = model.Settings(2, TAG_A, stepped_quantizers(WORKLOAD_STEPS))
    return Case("workload", [
        "Twelve camera-like planes (gradients, textures, soft edges, noise), types Y, Cb, Cr in turn.",
        "Moderate quantization with kernel 2. Setting B equals A.",
    ], stream([(camera_plane(rng, plane_type), plane_type) for plane_type in types]),
        settings, settings, planes_expected=12)


def stalls_case():
    rng = np.random.default_rng(1002)
    settings = model.Settings(0, TAG_A, stepped_quantizers(STALLS_STEPS))
    planes = [(camera_plane(rng, 0), 0), (camera_plane(rng, 2), 2), (rng.integers(0, 4096, (64, 64)), 1)]
    return Case("stalls", [
        "Three planes: camera-like Y, camera-like Cr and full-range random Cb.",
        "Moderate quantization with kernel 0. Setting B equals A.",
    ], stream(planes), settings, settings, planes_expected=3)


def extremes_case():
    rng = np.random.default_rng(1003)
    planes = [
        (np.zeros((64, 64), dtype=np.int64), 0),
        (np.full((64, 64), model.SAMPLE_MAX, dtype=np.int64), 1),
        (checkerboard(), 2),
        (column_stripes(3), 3),
        (rng.integers(0, 4096, (64, 64)), 0),
    ]
    settings_a = model.Settings(3, TAG_A, model.uniform_quantizers(model.IDENTITY))
    settings_b = model.Settings(1, TAG_B, model.uniform_quantizers(model.Quantizer(65535, 131071, 0, 65535)))
    return Case("extremes", [
        "Planes all 0, all 4095, a pixel checkerboard of 0 and 4095, column stripes three pixels wide",
        "(plane type 3) and full-range random. Setting A is the identity quantizer with kernel 3, setting B",
        "drives every dequantized value to the clamp with kernel 1. The table has an entry for every symbol.",
    ], stream(planes), settings_a, settings_b, every_symbol=True, planes_expected=5)


def malformed_case():
    rng = np.random.default_rng(1004)

    def plane(plane_type):
        return model.plane_beats(camera_plane(rng, plane_type), plane_type)

    def cut(beats, count, last=False):
        beats = beats[:count]
        if last:
            beats[-1] = replace(beats[-1], last=1)
        return beats

    beats = plane(0)
    beats += cut(plane(1), 499)
    beats += plane(2)
    beats += cut(plane(0), 700, last=True)
    unterminated = plane(1)
    unterminated[-1] = replace(unterminated[-1], last=0)
    beats += unterminated
    beats += [replace(beat, user=0) for beat in plane(2)[100:137]]
    beats += [replace(plane(0)[0], last=1)]
    beats += plane(1) + plane(2)

    settings = model.Settings(1, TAG_A, stepped_quantizers(WORKLOAD_STEPS))
    return Case("malformed", [
        "The input holds, in order, a well-formed plane, a plane cut at its beat 500 by a new first beat that",
        "starts a well-formed plane, a plane with tlast at beat 700, a plane of 1,024 beats without tlast,",
        "37 beats without markers, a one-beat plane with both markers and two well-formed planes.",
        "Four planes are dropped and four are coded.",
        "The ignored bits (tdata 16j+15:16j+12 and tuser[2:1] after beat 1) carry random values.",
        "Kernel 1 and moderate quantization. Setting B equals A.",
    ], with_ignored_bits(beats, rng), settings, settings, planes_expected=4)


def commit_case():
    rng = np.random.default_rng(1005)
    types = [0, 1, 2, 0]
    settings_a = model.Settings(2, TAG_A, stepped_quantizers(WORKLOAD_STEPS))
    settings_b = model.Settings(3, TAG_B, stepped_quantizers(COMMIT_B_STEPS))
    return Case("commit", [
        "Four camera-like planes. Settings A and B differ in kernel (2 and 3), tag and quantizers,",
        "so every plane shows which setting coded it.",
    ], stream([(camera_plane(rng, plane_type), plane_type) for plane_type in types]),
        settings_a, settings_b, planes_expected=4)


def kernels_case():
    rng = np.random.default_rng(1006)
    types = [0, 0, 1, 2]
    quantizers = stepped_quantizers(WORKLOAD_STEPS)
    return Case("kernels", [
        "Four camera-like planes. Setting A uses kernel 3 and setting B kernel 1, with equal tag and quantizers.",
    ], stream([(camera_plane(rng, plane_type), plane_type) for plane_type in types]),
        model.Settings(3, TAG_A, quantizers), model.Settings(1, TAG_A, quantizers), planes_expected=4)


def random_case():
    rng = np.random.default_rng(1)
    planes = [(rng.integers(0, 4096, (64, 64)), int(rng.integers(0, 4))),
              (model.SAMPLE_MAX * rng.integers(0, 2, (64, 64)), int(rng.integers(0, 4)))]
    settings_a = model.Settings(int(rng.integers(0, 4)), TAG_A, random_quantizers(rng))
    settings_b = model.Settings(int(rng.integers(0, 4)), TAG_B, random_quantizers(rng))
    return Case("random", [
        "Two planes of random content (uniform 0 to 4095, then each sample 0 or 4095), random plane types.",
        "Both settings random: steps 1 to 64, reciprocal floor(65536 / S), random dead zones and offsets,",
        "with the A, H and V types of some levels held at zero by a dead zone above 16,380.",
        "The ignored input bits carry random values.",
    ], with_ignored_bits(stream(planes), rng), settings_a, settings_b, planes_expected=2)


def products_case():
    rng = np.random.default_rng(1009)
    planes = [(rng.integers(0, 4096, (64, 64)), 0), (model.SAMPLE_MAX * rng.integers(0, 2, (64, 64)), 1),
              (rng.integers(0, 4096, (64, 64)), 2), (model.SAMPLE_MAX * rng.integers(0, 2, (64, 64)), 3)]
    settings_a = model.Settings(2, TAG_A, gain_quantizers(rng))
    settings_b = model.Settings(1, TAG_B, odd_reciprocal_quantizers(rng))
    return Case("products", [
        "Four planes of random content, uniform 0 to 4095 and each sample 0 or 4095 in turn, types 0 to 3.",
        "Setting A has steps of 1,024 to 4,095 below L4 with reciprocals 8 to 32 times floor(65536 / S),",
        "so the dequantizer's products reach bit 14 without saturating. Setting B has steps 1 to 8 with",
        "random odd reciprocals up to 131,071 and dead zones below 8, so the quantizer's products reach",
        "bit 30 for both signs.",
    ], stream(planes), settings_a, settings_b, planes_expected=4)


def small_case():
    rng = np.random.default_rng(1008)
    types = [0, 1, 2]
    quantizers = [[quantizer(step, dead_zone=2 * step) for step in level] for level in SMALL_STEPS]
    settings = model.Settings(2, TAG_A, quantizers)
    return Case("small", [
        "Three camera-like planes under a coarse quantizer with wide dead zones, so every packet is short.",
        "Setting B equals A.",
    ], stream([(camera_plane(rng, plane_type), plane_type) for plane_type in types]),
        settings, settings, planes_expected=3)


README = """\
Test cases
==========

Every folder here but ``strap_tracks``, and this file, is written by
``python3 model/gen_cases.py`` from fixed seeds and must not be edited by
hand. Run the generator again after a change to the reference model or to
the generator, and commit the folders with it. Each folder describes its case
in ``case.txt``.

The ``strap_tracks`` folder holds hand-written layouts (DEF) and abstracts
(LEF) for the M7 strap track check, which ``bash tests/strap_tracks/run.sh``
runs. ``cell_count_orphan.v`` is a hand-written netlist for the cell count
check.

Files
-----

All ``.hex`` files are ``$readmemh`` files with one fixed-width entry a line.

============ =============== ====== ============================================================
file         line            digits content
============ =============== ====== ============================================================
input.hex    input beat      18     bit 67 ``pix_tlast``, bits 66:64 ``pix_tuser``, bits 63:0 ``pix_tdata``
regs_a.hex   register write  16     address in bits 63:32, data in bits 31:0
regs_b.hex   register write  16     as ``regs_a.hex``, without the table writes
expect_a.hex output beat     20     bit 73 ``bs_tuser``, bit 72 ``bs_tlast``, bits 71:64 ``bs_tkeep``, bits 63:0 ``bs_tdata``
expect_b.hex output beat     20     as ``expect_a.hex``
plan.hex     word            8      counts and offsets, listed below
============ =============== ====== ============================================================

``regs_a.hex`` writes ``TABLE_INDEX`` (0), the 64 ``TABLE_DATA`` entries,
``KERNEL``, ``TAG`` and the 80 quantizer registers from 0x100 to 0x23C in
address order. ``regs_b.hex`` holds setting B in the same order without the
table, and equals setting A where a case has one setting.

``expect_a.hex`` holds the packets of every well-formed input plane, in input
order, each coded with setting A, and ``expect_b.hex`` the same with setting
B. The sequence numbers count from 0 in each file and only the first packet
has the restart flag, as after a core reset. Bytes of a last beat outside
``bs_tkeep`` are zero.

``plan.hex`` holds, in this order:

#. Input beats, writes in ``regs_a.hex``, writes in ``regs_b.hex``, beats in
   ``expect_a.hex`` and beats in ``expect_b.hex``.
#. The number P of well-formed planes and the number of planes attempted
   (well-formed and dropped).
#. For each well-formed plane, four words: the first beat of its packet in
   ``expect_a.hex``, its beat count there, and the same two for
   ``expect_b.hex``.
#. For each well-formed plane, the index of its first beat in ``input.hex``.

Checking a case
---------------

You can rebuild the tile from an expected bitstream and compare it with the
encoder's reconstruction, and print the coded blocks of a plane in coding
order (``--detail`` adds prediction, residual, coefficients and
reconstruction of every quad)::

    python3 model/venc_model.py decode tests/cases/workload --set a
    python3 model/venc_model.py trace tests/cases/workload --set a --plane 0

In the trace, bit n of a block's significance map is quad n of the block in
raster order.
"""


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "README.rst").write_text(README)
    print(f"writing {CASES / 'README.rst'}")

    used = Counter()
    for build in (workload_case, stalls_case, extremes_case, malformed_case,
                  commit_case, kernels_case, random_case, small_case, products_case):
        used += write_case(build())

    unused = [symbol for symbol in range(model.TABLE_ENTRIES)
              if symbol not in model.UNUSED_SYMBOLS and not used[symbol]]
    print(f"symbols never coded: {unused if unused else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
