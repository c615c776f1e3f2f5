#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import collections
import csv
import glob
import os
import re
import sys

UNITS = [
    ("u_encoder.u_pix_in.", "venc_pix_in"),
    ("u_encoder.u_tile_buf.", "venc_tile_buf"),
    ("u_encoder.u_down.", "venc_down"),
    ("u_encoder.u_seq.", "venc_seq"),
    ("u_encoder.u_upsample.", "venc_upsample"),
    ("u_encoder.u_dd_fwd.", "lanes"),
    ("u_encoder.u_quant.", "lanes"),
    ("u_encoder.u_dequant.", "lanes"),
    ("u_encoder.u_dd_inv.", "lanes"),
    ("u_encoder.u_recon.", "lanes"),
    ("u_encoder.u_coef_queue.", "venc_coef_queue"),
    ("u_encoder.u_tile", "venc_tile_buf"),
    ("u_encoder.u_echelon.", "venc_down"),
    ("u_encoder.u_recon0.", "lanes"),
    ("u_encoder.u_recon1.", "lanes"),
    ("u_encoder.u_coefq", "venc_coef_queue"),
    ("u_encoder.", "venc_encoder"),
    ("u_coder.u_pack.", "venc_pack"),
    ("u_coder.", "venc_coder"),
    ("u_regs.", "registers"),
    ("u_ahb.", "registers"),
    ("u_bridge.", "registers"),
    ("u_core_reset", "resets"),
    ("u_fabric_reset", "resets"),
]

ORDER = ["venc_pix_in", "venc_tile_buf", "venc_down", "venc_seq", "venc_upsample", "lanes",
         "venc_coef_queue", "venc_coder", "venc_pack", "registers", "venc_encoder", "resets",
         "scan ports", "ports", "clock tree"]

ESTIMATE = {"venc_pix_in": 1500, "venc_tile_buf": 2500, "venc_down": 4000, "venc_seq": 2000,
            "venc_upsample": 12000, "lanes": 14000, "venc_coef_queue": 1500, "venc_coder": 9000,
            "venc_pack": 3000, "registers": 7500}

KINDS = ["flip-flops", "latches", "clock gates", "combinational", "hold buffers", "repair buffers",
         "clock buffers"]

# Buffers added by the flow, by the name prefix that each step gives them
HOLD_PREFIXES = ("hold",)
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clock_slew_buffer", "sram_clock_buffer", "delaybuf_")
REPAIR_PREFIXES = ("place", "load_slew", "wire", "rebuffer", "input", "output", "split", "max_cap",
                   "max_length", "fanout", "scan_in_buffer", "scan_out_buffer", "buffer", "clone")


PORT_UNITS = [("pix_", "venc_pix_in"), ("bs_", "venc_pack"), ("ahb_", "registers"), ("irq", "registers"),
              ("scan_", "scan ports")]


def port_unit(net):
    for prefix, unit in PORT_UNITS:
        if net.startswith(prefix):
            return unit
    return "ports"


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_directions(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = []
    ports = set()
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is not None:
                statement += line
                if line.rstrip().endswith(");"):
                    cells.append(statement)
                    statement = None
                continue
            words = line.split()
            if words and words[0] in ("input", "output", "inout"):
                for port in re.findall(r"(\\\S+|\w+)\s*[;,]", line):
                    ports.add(strip(port))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "assign", "input", "output"):
                statement = line
                if line.rstrip().endswith(");"):
                    cells.append(statement)
                    statement = None
    parsed = []
    for text in cells:
        match = INSTANCE.match(text.split("\n", 1)[0])
        master = match.group(1)
        name = strip(match.group(2))
        pins = {}
        body = text[text.index("(") + 1:]
        for pin, nets in CONNECTION.findall(body):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [strip(net) for net in nets[1:-1].split(",") if net.strip()]
            else:
                nets = [strip(nets)] if nets else []
            pins[pin] = nets
        parsed.append((master, name, pins))
    return parsed, ports


def kind_of(master, name):
    if re.match(r"(SDF|DFF)", master):
        return "flip-flops"
    if re.match(r"(DLL|DHL)", master):
        return "latches"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(HOLD_PREFIXES):
        return "hold buffers"
    if name.startswith(CLOCK_PREFIXES):
        return "clock buffers"
    if name.startswith(REPAIR_PREFIXES) and not unit_of(name):
        return "repair buffers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    lef_files = []
    for pattern in args.lef:
        lef_files.extend(sorted(glob.glob(pattern)))
    if not lef_files:
        print("FAIL no LEF file matches", args.lef)
        return 1

    # Read the netlist and each pin's direction
    print(f"reading {args.netlist}")
    outputs = read_directions(lef_files)
    cells, ports = read_netlist(args.netlist)
    print(f"read {len(cells)} cells and {len(ports)} ports")
    missing = sorted({master for master, _, _ in cells if master not in outputs})
    if missing:
        print("FAIL masters without a LEF view:", " ".join(missing[:10]))
        return 1

    # Index the loads of every net
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in outputs[master]:
                continue
            for net in nets:
                loads[net].append(index)

    # Give every named cell its unit, and every other cell the unit of its nearest named load
    # A memory counts as a load of the unit that owns it, so the logic in front of its pins goes there.
    kinds = [kind_of(master, name) for master, name, _ in cells]
    units = [None] * len(cells)
    memories = set()
    for index, (master, name, _) in enumerate(cells):
        if kinds[index] == "clock buffers":
            units[index] = "clock tree"
        else:
            units[index] = unit_of(name)
        if master.startswith(("fakeram", "fakeregfile")):
            memories.add(index)

    sys.setrecursionlimit(100000)
    state = {}

    def nearest(index):
        if units[index] is not None:
            return (0, units[index])
        if index in state:
            return state[index] if state[index] != "open" else (10 ** 9, "unreached")
        state[index] = "open"
        best = (10 ** 9, "unreached")
        master, name, pins = cells[index]
        for pin, nets in pins.items():
            if pin not in outputs[master]:
                continue
            for net in nets:
                if net.split("[")[0] in ports:
                    best = min(best, (1, port_unit(net)))
                for load in loads.get(net, []):
                    distance, unit = nearest(load)
                    # Buffers on the clock root nets reach only the tree, which any unit outranks.
                    if unit == "clock tree":
                        distance += 10 ** 6
                    best = min(best, (distance + 1, unit))
        state[index] = best
        return best

    for index in range(len(cells)):
        if units[index] is None:
            units[index] = nearest(index)[1]

    # Count every cell but the memories
    table = collections.defaultdict(collections.Counter)
    for index in range(len(cells)):
        if index in memories:
            continue
        table[units[index]][kinds[index]] += 1

    unreached = sum(table.get("unreached", {}).values())
    total = sum(sum(counter.values()) for counter in table.values())
    macros = len(memories)

    # Print the table
    header = f"{'unit':18} {'estimate':>9} " + " ".join(f"{kind:>14}" for kind in KINDS) + f" {'total':>8} {'ratio':>6}"
    print(header)
    rows = []
    for unit in ORDER + sorted(set(table) - set(ORDER)):
        if unit not in table:
            continue
        counts = table[unit]
        unit_total = sum(counts.values())
        estimate = ESTIMATE.get(unit)
        ratio = f"{unit_total / estimate:6.2f}" if estimate else "      "
        print(f"{unit:18} {estimate or '':>9} " + " ".join(f"{counts[kind]:>14}" for kind in KINDS) +
              f" {unit_total:>8} {ratio}")
        rows.append([unit, estimate or ""] + [counts[kind] for kind in KINDS] + [unit_total])
    column = {kind: sum(table[unit][kind] for unit in table) for kind in KINDS}
    print(f"{'all':18} {sum(ESTIMATE.values()):>9} " + " ".join(f"{column[kind]:>14}" for kind in KINDS) +
          f" {total:>8}")
    print(f"macros {macros}, cells with macros {total + macros}")

    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "estimate"] + KINDS + ["total"])
            writer.writerows(rows)
        print(f"wrote {args.csv}")

    if unreached:
        print(f"FAIL cell count: {unreached} cells reach no unit")
        return 1
    print(f"PASS cell count: {total + macros} cells, every one in a unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
