# Top abstract for chip integration

import csv
import os
import sys

import odb

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
PAD_SIZE = 16.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def subtract(outer, holes):
    """Rectangles that cover outer less the holes, merged along y."""
    x0, y0, x1, y1 = outer
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    ys = sorted({y0, y1} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    bands = []
    for low, high in zip(ys, ys[1:]):
        covered = sorted((a, c) for a, b, c, d in holes if b <= low and d >= high)
        free = []
        at = x0
        for a, c in covered:
            if a > at:
                free.append((at, a))
            at = max(at, c)
        if at < x1:
            free.append((at, x1))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, free])
    return [(a, low, c, high) for low, high, free in bands for a, c in free]


def main():
    database_path = os.environ["HANDOFF_DB"]
    bumps_path = os.environ["HANDOFF_BUMPS"]
    target = os.environ["HANDOFF_LEF"]
    for path in (database_path, bumps_path):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if outline[:2] != (0, 0):
        raise RuntimeError(f"the die does not start at the origin: {outline}")

    def um(value):
        return f"{value / units:.3f}"

    def rect(box):
        return f"RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"

    # Leave out SYMMETRY, so that the block is placed R0 alone. The bump sites
    # and the mesh are not symmetric about either axis.
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "UNITS",
             f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {block.getName()}", "  CLASS BLOCK ;", f"  FOREIGN {block.getName()} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(die.xMax())} BY {um(die.yMax())} ;"]

    # Write the signal pins as placed
    pin_boxes = {name: [] for name in OBSTRUCTED_LAYERS}
    signal_pins = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getSigType() in SUPPLIES.values():
            continue
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(bterm.getIoType())
        if direction is None:
            raise RuntimeError(f"port {bterm.getName()} is {bterm.getIoType()}")
        use = "CLOCK" if bterm.getSigType() == "CLOCK" else "SIGNAL"
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        if not bterm.getBPins():
            raise RuntimeError(f"port {bterm.getName()} has no pin")
        for bpin in bterm.getBPins():
            lines.append("    PORT")
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in pin_boxes:
                    raise RuntimeError(f"port {bterm.getName()} has a shape on {layer}")
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                pin_boxes[layer].append(shape)
                lines += [f"      LAYER {layer} ;", f"        {rect(shape)}"]
            lines.append("    END")
        lines.append(f"  END {bterm.getName()}")
        signal_pins += 1

    # Collect the mesh straps of both supplies
    straps = {(net, layer): [] for net in SUPPLIES for layer in MESH_LAYERS}
    for net_name in SUPPLIES:
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no {net_name} net")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in MESH_LAYERS:
                    continue
                straps[(net_name, box.getTechLayer().getName())].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for key, boxes in straps.items():
        if not boxes:
            raise RuntimeError(f"{key[0]} has no strap on {key[1]}")

    # Write each supply's pins as the M9 straps under its bumps' pads
    half = round(PAD_SIZE / 2 * units)
    supply_boxes = []
    bump_count = {net: 0 for net in SUPPLIES}
    with open(bumps_path) as stream:
        bumps = list(csv.DictReader(stream, delimiter="\t"))
    if not bumps:
        raise RuntimeError(f"{bumps_path} lists no bump")
    for net_name, use in SUPPLIES.items():
        shapes = []
        for bump in bumps:
            if bump["net"] != net_name:
                continue
            x = round(float(bump["x_um"]) * units)
            y = round(float(bump["y_um"]) * units)
            pad = (x - half, y - half, x + half, y + half)
            under = []
            for box in straps[(net_name, SUPPLY_PIN_LAYER)]:
                piece = (max(box[0], pad[0]), max(box[1], pad[1]), min(box[2], pad[2]), min(box[3], pad[3]))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    under.append(piece)
            if not under:
                raise RuntimeError(f"no {net_name} strap under the bump at ({bump['x_um']}, {bump['y_um']})")
            shapes += under
            bump_count[net_name] += 1
        if not shapes:
            raise RuntimeError(f"{bumps_path} has no {net_name} bump")
        supply_boxes += shapes
        lines += [f"  PIN {net_name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_PIN_LAYER} ;"]
        lines += [f"        {rect(shape)}" for shape in shapes]
        lines += ["    END", f"  END {net_name}"]

    # Obstruct the routing layers over the whole die, leaving each pin and
    # one pitch around it free, so that a router can reach the pin from the
    # edge without meeting an obstruction.
    lines.append("  OBS")
    obstruction_count = 0
    for layer_name in OBSTRUCTED_LAYERS:
        pitch = tech.findLayer(layer_name).getPitch()
        holes = [(a - pitch, b - pitch, c + pitch, d + pitch) for a, b, c, d in pin_boxes[layer_name]]
        pieces = subtract(outline, holes)
        lines.append(f"    LAYER {layer_name} ;")
        lines += [f"      {rect(piece)}" for piece in pieces]
        obstruction_count += len(pieces)

    # Obstruct the mesh as drawn, less the supply pins
    for layer_name in MESH_LAYERS:
        lines.append(f"    LAYER {layer_name} ;")
        for net_name in SUPPLIES:
            for box in straps[(net_name, layer_name)]:
                holes = supply_boxes if layer_name == SUPPLY_PIN_LAYER else []
                pieces = subtract(box, holes)
                lines += [f"      {rect(piece)}" for piece in pieces]
                obstruction_count += len(pieces)
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]

    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {target}: {um(die.xMax())} x {um(die.yMax())} um, {signal_pins} signal pins, "
          f"{bump_count['VDD']} VDD and {bump_count['VSS']} VSS bumps ({len(supply_boxes)} pin shapes on {SUPPLY_PIN_LAYER}), "
          f"{obstruction_count} obstruction rectangles on M1 to M9")


try:
    main()
except Exception as error:
    print(f"handoff: abstract failed: {error}")
    sys.exit(1)
