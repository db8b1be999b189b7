# Tile abstract with the L outline

import os
import sys

import odb
import openroad

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_PIN_LAYER = "M6"


def main():
    source = os.environ["TILE_ABSTRACT_DB"]
    target = os.environ["TILE_ABSTRACT_LEF"]
    if not os.path.exists(source):
        raise RuntimeError(f"{source} is missing")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(source)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    def um(value):
        return f"{value / units:.3f}"

    def rect(box):
        return f"RECT {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())} ;"

    # Read the L from the die polygon: the bounding box less the notch at the lower left
    die = block.getDieArea()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(set(points)) != 6:
        raise RuntimeError(f"the die is not an L ({len(set(points))} vertices)")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if (xs[1], ys[0]) not in points or (0, ys[1]) not in points or (xs[1], ys[1]) not in points:
        raise RuntimeError("the notch is not at the lower left")
    notch_x, notch_y = xs[1], ys[1]
    body = [odb.Rect(notch_x, 0, die.xMax(), notch_y), odb.Rect(0, notch_y, die.xMax(), die.yMax())]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "UNITS",
             f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {block.getName()}", "  CLASS BLOCK ;", f"  FOREIGN {block.getName()} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(die.xMax())} BY {um(die.yMax())} ;", "  SYMMETRY X Y ;"]

    # Write the signal pins as placed
    signal_pins = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(bterm.getIoType(), "INOUT")
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;"]
        bpins = bterm.getBPins()
        if not bpins:
            raise RuntimeError(f"port {bterm.getName()} has no pin")
        for bpin in bpins:
            lines.append("    PORT")
            for box in bpin.getBoxes():
                lines += [f"      LAYER {box.getTechLayer().getName()} ;", f"        {rect(box)}"]
            lines.append("    END")
        lines.append(f"  END {bterm.getName()}")
        signal_pins += 1

    # Write the supply pins from the grid's straps on the pin layer
    for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no {net_name} net")
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == SUPPLY_PIN_LAYER:
                    boxes.append(box)
        if not boxes:
            raise RuntimeError(f"{net_name} has no strap on {SUPPLY_PIN_LAYER}")
        lines += [f"  PIN {net_name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_PIN_LAYER} ;"]
        lines += [f"        {rect(box)}" for box in boxes]
        lines += ["    END", f"  END {net_name}"]

    # Obstruct the L on every routing layer, and leave the notch free for the
    # top. The kit's technology has no overlap layer, so SIZE stays the
    # bounding box.
    lines.append("  OBS")
    for layer in ROUTING_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in body]
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]

    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"tile: wrote {target}, {signal_pins} signal pins, L of {um(die.xMax())} x {um(die.yMax())} um "
          f"less a notch of {um(notch_x)} x {um(notch_y)} um")


try:
    main()
except Exception as error:
    print(f"tile: abstract failed: {error}")
    sys.exit(1)
