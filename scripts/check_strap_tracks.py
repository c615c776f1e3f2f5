# Top strap tracks on M7

import argparse
import re
import sys

import odb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="final database")
    parser.add_argument("--def", dest="def_file", help="final DEF, read with --lef")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--abstract", help="abstract LEF of the block")
    parser.add_argument("--track-width", type=float, default=1.2, help="um taken by each top strap")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--list", type=int, default=20, help="shapes to print")
    arguments = parser.parse_args()
    if not arguments.odb and not arguments.def_file and not arguments.abstract:
        parser.error("give a layout (--odb or --def) or an abstract (--abstract)")
    if arguments.def_file and not arguments.lef:
        parser.error("--def needs the technology LEF in --lef")
    return arguments


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Keep-out of each strap: its track width plus the layer's spacing to a wire that wide
# All in database units, so that a shape that only touches a keep-out is clear of it
def strap_keepouts(straps, track_width, spacing):
    keepouts = []
    for centre, bottom, top in straps:
        half = track_width // 2 + spacing
        keepouts.append((centre - half, bottom, centre + half, top))
    return keepouts


def read_database(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        print(f"strap tracks: reading {arguments.odb}")
        odb.read_db(database, arguments.odb)
        return database, database.getChip().getBlock()
    for lef in arguments.lef:
        print(f"strap tracks: reading {lef}")
        odb.read_lef(database, lef)
    if not arguments.def_file:
        return database, None
    print(f"strap tracks: reading {arguments.def_file}")
    chip = odb.read_def(database.getTech(), arguments.def_file)
    if chip is None:
        return database, None
    return database, chip.getBlock()


def layout_straps(block, layer, dbu):
    straps = []
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer:
                    continue
                if box.getDY() <= box.getDX():
                    continue
                straps.append(((box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax()))
    return straps


def via_boxes(shape, point, layer_name):
    via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getName() != layer_name:
            continue
        boxes.append((point.x() + box.xMin(), point.y() + box.yMin(),
                      point.x() + box.xMax(), point.y() + box.yMax()))
    return boxes


# Every signal shape on the layer: wire segments, patches and the layer's part of each via
def signal_shapes(block, layer_name):
    shapes = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    for box in via_boxes(shape, piece.point, layer_name):
                        shapes.append((net.getName(), "via", box))
                elif shape.getTechLayer().getName() == layer_name:
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    shapes.append((net.getName(), "wire", box))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for part in box.getViaBoxes():
                        if part.getTechLayer() is not None and part.getTechLayer().getName() == layer_name:
                            shapes.append((net.getName(), "special", (part.xMin(), part.yMin(), part.xMax(), part.yMax())))
                elif box.getTechLayer().getName() == layer_name:
                    shapes.append((net.getName(), "special", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    shapes.append((bterm.getName(), "pin", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def check_layout(arguments, block, track_width, spacing):
    dbu = block.getDbUnitsPerMicron()
    straps = layout_straps(block, arguments.layer, dbu)
    if not straps:
        print(f"strap tracks: FAIL no supply strap on {arguments.layer} in the layout")
        return False
    keepouts = strap_keepouts(straps, track_width, spacing)
    centres = sorted(set(centre for centre, bottom, top in straps))
    print(f"strap tracks: {len(centres)} strap centres on {arguments.layer}, "
          f"track width {track_width / dbu:.3f} um, spacing {spacing / dbu:.3f} um")

    # Bucket the keep-outs by x, since they repeat across the whole block
    bucket_size = 4 * dbu
    buckets = {}
    for keepout in keepouts:
        for index in range(int(keepout[0] // bucket_size), int(keepout[2] // bucket_size) + 1):
            buckets.setdefault(index, []).append(keepout)

    routed = len([net for net in block.getNets()
                  if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None])
    if routed == 0:
        print("strap tracks: FAIL no signal net in the layout is routed")
        return False
    shapes = signal_shapes(block, arguments.layer)
    offending = []
    for net, kind, box in shapes:
        candidates = set()
        for index in range(box[0] // bucket_size, box[2] // bucket_size + 1):
            candidates.update(buckets.get(index, []))
        if any(overlaps(box, keepout) for keepout in candidates):
            offending.append((net, kind, tuple(value / dbu for value in box)))
    nets = sorted(set(net for net, kind, micron in offending))
    length = sum(max(m[2] - m[0], m[3] - m[1]) for net, kind, m in offending if kind == "wire")
    print(f"strap tracks: {len(shapes)} signal shapes on {arguments.layer}, "
          f"{len(set(net for net, kind, box in shapes))} nets")
    kinds = {}
    for net, kind, micron in offending:
        kinds[kind] = kinds.get(kind, 0) + 1
    split = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"strap tracks: {len(offending)} signal shapes on {len(nets)} nets in a strap's keep-out "
          f"({split or 'none'}), {length:.1f} um of wire")
    for net, kind, micron in offending[:arguments.list]:
        print(f"  {net} {kind} ({micron[0]:.3f} {micron[1]:.3f}) ({micron[2]:.3f} {micron[3]:.3f})")
    return not offending


# Abstract: the obstructions on the layer must leave every strap's keep-out open
def read_abstract(path, layer_name, dbu):
    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    pins = []
    obstructions = []
    section = None
    supply = False
    current_layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PIN":
            section = "pin"
            supply = False
        elif token == "USE" and section == "pin":
            supply = tokens[index + 1] in ("POWER", "GROUND")
        elif token == "OBS":
            section = "obs"
        elif token == "LAYER" and section in ("pin", "obs"):
            current_layer = tokens[index + 1]
        elif token == "END" and index + 1 < len(tokens) and section == "obs" and tokens[index + 1] != ";":
            section = None
        elif token in ("RECT", "POLYGON") and current_layer == layer_name:
            end = tokens.index(";", index)
            values = tokens[index + 1:end]
            if values[:1] == ["MASK"]:
                values = values[2:]
            values = [round(float(value) * dbu) for value in values]
            xs = values[0::2]
            ys = values[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if section == "pin" and supply and token == "RECT":
                pins.append(box)
            elif section == "pin" and not supply:
                obstructions.append(("signal pin " + token, box))
            elif section == "obs":
                obstructions.append((token, box))
            index = end
        index += 1
    return pins, obstructions


def check_abstract(arguments, dbu, track_width, spacing):
    print(f"strap tracks: reading {arguments.abstract}")
    pins, obstructions = read_abstract(arguments.abstract, arguments.layer, dbu)
    straps = [((box[0] + box[2]) // 2, box[1], box[3]) for box in pins if box[3] - box[1] > box[2] - box[0]]
    if not straps:
        print(f"strap tracks: FAIL no supply pin on {arguments.layer} in the abstract")
        return False
    keepouts = strap_keepouts(straps, track_width, spacing)
    offending = []
    for kind, box in obstructions:
        hits = [keepout for keepout in keepouts if overlaps(box, keepout)]
        if hits:
            offending.append((kind, box, len(hits)))
    covered = len([keepout for keepout in keepouts
                   if any(overlaps(box, keepout) for kind, box in obstructions)])
    print(f"strap tracks: abstract has {len(straps)} supply pin shapes and {len(obstructions)} "
          f"obstructions on {arguments.layer}")
    print(f"strap tracks: {len(offending)} obstructions cover {covered} of {len(keepouts)} strap keep-outs")
    for kind, box, count in offending[:arguments.list]:
        print(f"  {kind} ({box[0] / dbu:.3f} {box[1] / dbu:.3f}) ({box[2] / dbu:.3f} {box[3] / dbu:.3f}) "
              f"over {count} keep-outs")
    return not offending


def main():
    arguments = parse_arguments()
    database, block = read_database(arguments)
    tech = database.getTech()
    layer = tech.findLayer(arguments.layer) if tech is not None else None
    if layer is None:
        print(f"strap tracks: FAIL no layer {arguments.layer} in the technology")
        return 1

    # Spacing to a wire as wide as the track
    dbu = tech.getDbUnitsPerMicron()
    track_width = round(arguments.track_width * dbu)
    spacing = layer.findV55Spacing(track_width, track_width)

    passed = True
    if arguments.odb or arguments.def_file:
        if block is None:
            print("strap tracks: FAIL the layout could not be read")
            passed = False
        else:
            passed = check_layout(arguments, block, track_width, spacing) and passed
    if arguments.abstract:
        passed = check_abstract(arguments, dbu, track_width, spacing) and passed
    print("strap tracks: PASS" if passed else "strap tracks: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
