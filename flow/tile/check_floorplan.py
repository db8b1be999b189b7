# Tile floorplan and scan check

import os
import re
import sys

import odb
import openroad

# Targets from the specification
UTILIZATION = 0.58
MIN_NOTCH_UM = (40.0, 56.0)
TOP_LAYER = "M6"
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
SUPPLY_PIN_LAYER = "M6"
PHASE_LIMIT = 0.30
SLVT_LIMIT = 0.35
CHAIN_LIMIT = 320
CHAIN_BALANCE = 0.10
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

results = []


def judge(name, passed, detail):
    results.append(passed)
    print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def settings():
    """The flow's settings, as the stages read them."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    path = os.environ.get("TILE_SETTINGS", "flow/tile/settings.tcl")
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing")
    design.evalTclString(f"source {path}")

    def value(name):
        return design.evalTclString(f"set {name}").split()

    pins = {}
    for edge in ("spine", "notch_vertical", "notch_horizontal"):
        pins[edge] = value(f"tile_pins({edge})")
    return {
        "utilization": float(value("tile_target_utilization")[0]),
        "top_layer": value("tile_top_layer")[0],
        "signal_layers": value("tile_signal_layers")[0],
        "phase_limit": float(value("tile_phase_limit")[0]),
        "pin_layers": dict(zip(*[iter(value("tile_pin_layers"))] * 2)),
        "pins": pins,
    }


def edge_of(port):
    """Which edge the specification puts a port on."""
    base = re.sub(r"\[\d+\]$", "", port)
    if base == "mem_rdata":
        return "notch_vertical"
    if base in ("mem_wdata", "mem_addr", "mem_ce", "mem_we"):
        return "notch_horizontal"
    return "spine"


def overlaps(box, rect):
    return box.xMin() < rect[2] and rect[0] < box.xMax() and box.yMin() < rect[3] and rect[1] < box.yMax()


def inside(box, rect):
    return rect[0] <= box.xMin() and rect[1] <= box.yMin() and box.xMax() <= rect[2] and box.yMax() <= rect[3]


def net_port(net):
    """The port behind a net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        if net.getFirstOutput() is None:
            return None
        inputs = [iterm for iterm in net.getFirstOutput().getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def flop_phase(flop):
    """The scan clock port behind the mux that clocks a flop; buffers and inverters on either side are passed through."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or net.getFirstOutput() is None:
            return None
        inputs = [iterm for iterm in net.getFirstOutput().getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) == 1:
            net = inputs[0].getNet()
            continue
        for iterm in inputs:
            found = re.fullmatch(r"scan_clk(\d)", net_port(iterm.getNet()) or "")
            if found:
                return int(found.group(1))
        return None
    return None


def reaches_scan_out(net, depth=0):
    """Whether a net drives a scan output, directly or through buffers."""
    if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
        return True
    if depth >= 8:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or not re.match(r"BUF", iterm.getInst().getMaster().getName()):
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None and reaches_scan_out(output.getNet(), depth + 1):
                return True
    return False


def main():
    path = os.environ.get("TILE_CHECK_DB", "")
    if not os.path.exists(path):
        raise RuntimeError(f"database '{path}' is missing")
    flow = settings()
    print(f"check: reading {path}", flush=True)
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Outline and notch
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    corners = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()), (die.xMin(), die.yMax())]
    inner = [point for point in points if die.xMin() < point[0] < die.xMax() and die.yMin() < point[1] < die.yMax()]
    outer = [corner for corner in corners if corner not in points]
    if len(points) != 6 or len(inner) != 1 or len(outer) != 1:
        judge("outline", False, f"the die is not an L ({len(points)} vertices)")
        return
    (inner_x, inner_y), (outer_x, outer_y) = inner[0], outer[0]
    notch = (min(inner_x, outer_x), min(inner_y, outer_y), max(inner_x, outer_x), max(inner_y, outer_y))
    spine_y = outer_y
    notch_width, notch_height = (notch[2] - notch[0]) / units, (notch[3] - notch[1]) / units
    l_area = (width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])) / units**2
    quarter = (notch[2] - notch[0]) * (notch[3] - notch[1]) / (width * height)
    judge("outline", abs(quarter - 0.25) < 0.005 and notch_width >= MIN_NOTCH_UM[0] and notch_height >= MIN_NOTCH_UM[1],
          f"{width / units:.3f} x {height / units:.3f} um, notch {notch_width:.3f} x {notch_height:.3f} um "
          f"({100 * quarter:.1f}% of the box, at least {MIN_NOTCH_UM[0]:g} x {MIN_NOTCH_UM[1]:g} um), L {l_area:.0f} um2")

    # Utilization of the L
    instances = list(block.getInsts())
    cells = [inst for inst in instances if inst.getMaster().getType().startswith("CORE")
             and inst.getMaster().getType() != "CORE_WELLTAP" and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / units**2
    utilization = cell_area / l_area
    final = os.environ.get("TILE_CHECK_FINAL") == "1"
    judge("utilization_setting", abs(flow["utilization"] - UTILIZATION) < 1e-6,
          f"the flow sizes the outline for {100 * flow['utilization']:g}%, the target is {100 * UTILIZATION:g}%")
    if final:
        judge("utilization", abs(utilization - UTILIZATION) <= 0.02,
              f"{len(cells)} cells, {cell_area:.0f} um2, {100 * utilization:.1f}% of the L (target {100 * UTILIZATION:g}% within 2 points)")
    else:
        judge("utilization", utilization <= UTILIZATION,
              f"{len(cells)} cells, {cell_area:.0f} um2, {100 * utilization:.1f}% of the L before the clock tree and routing "
              f"(must not exceed the final target of {100 * UTILIZATION:g}%)")

    # Keep-outs: nothing of the tile in the notch
    notch_rect = notch
    die_rect = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    stray = [inst.getName() for inst in instances if inst.isPlaced() and
             (overlaps(inst.getBBox(), notch_rect) or not inside(inst.getBBox(), die_rect))]
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    judge("keepout_cells", not stray and not unplaced,
          f"{len(stray)} cells in the notch or outside the die, {len(unplaced)} unplaced" + (f", as {(stray + unplaced)[0]}" if stray + unplaced else ""))
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch_rect) or not inside(row.getBBox(), die_rect)]
    judge("keepout_rows", not rows and block.getRows(), f"{len(block.getRows())} rows, {len(rows)} reach into the notch or out of the die")
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            shapes += sum(1 for box in wire.getWires() if overlaps(box, notch_rect))
    judge("keepout_supply", shapes == 0, f"{shapes} supply shapes in the notch")

    # Pin sides
    wrong, missing, layers = [], [], set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            missing.append(bterm.getName())
            continue
        edge = edge_of(bterm.getName())
        for box in boxes:
            layers.add(box.getTechLayer().getName())
            if edge == "notch_vertical":
                good = box.xMin() == inner_x or box.xMax() == inner_x
                good = good and notch[1] <= box.yMin() and box.yMax() <= notch[3]
            elif edge == "notch_horizontal":
                good = box.yMin() == inner_y or box.yMax() == inner_y
                good = good and notch[0] <= box.xMin() and box.xMax() <= notch[2]
            else:
                good = box.yMin() == spine_y or box.yMax() == spine_y
                good = good and not (notch[0] < (box.xMin() + box.xMax()) / 2 < notch[2])
            good = good and not overlaps(box, notch_rect)
            if not good:
                wrong.append(f"{bterm.getName()} ({box.xMin() / units:g}, {box.yMin() / units:g})")
    judge("pin_sides", not wrong and not missing,
          f"{len(wrong)} pins off their edge, {len(missing)} ports without a pin" + (f", as {(wrong + missing)[0]}" if wrong + missing else ""))
    misplaced = [f"{port} in {edge}" for edge, ports in flow["pins"].items() for port in ports if edge_of(port) != edge]
    judge("pin_settings", not misplaced, f"the flow's pin lists put {len(misplaced)} groups on another edge" + (f", as {misplaced[0]}" if misplaced else ""))

    # Routing layers
    top = LAYER_ORDER.index(TOP_LAYER)
    above = sorted(layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    judge("layer_setting", flow["top_layer"] == TOP_LAYER and flow["signal_layers"].split("-")[-1] == TOP_LAYER,
          f"the flow routes signals on {flow['signal_layers']} with top layer {flow['top_layer']}, the target is {TOP_LAYER}")
    wired = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                wired.append(net.getName())
                break
    judge("signal_layers", not above and not wired,
          f"pins on {', '.join(sorted(layers))}; {len(wired)} nets wired above {TOP_LAYER}")
    supply_layers, supply_pins = set(), set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            # Landing pads that fill a via stack to minimum area are part of the via
            supply_layers |= {box.getTechLayer().getName() for box in wire.getWires()
                              if not box.isVia() and box.getWireShapeType() != "DRCFILL"}
        for bterm in net.getBTerms():
            supply_pins |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    judge("supply_layers", supply_layers and supply_layers <= SUPPLY_LAYERS and supply_pins == {SUPPLY_PIN_LAYER},
          f"grid on {', '.join(sorted(supply_layers)) or 'nothing'}, supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}")

    # Scan flops and shift phases
    flops = [inst for inst in instances if re.match(r"(DFF|SDF|DHL|ASYNC)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    judge("scan_flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan" + (f", as {plain[0]}" if plain else ""))
    counts, lost = [0, 0, 0, 0], []
    for flop in flops:
        phase = flop_phase(flop)
        if phase is None:
            lost.append(flop.getName())
        else:
            counts[phase] += 1
    shares = [count / max(1, len(flops)) for count in counts]
    judge("phase_setting", abs(flow["phase_limit"] - PHASE_LIMIT) < 1e-6, f"the flow allows {100 * flow['phase_limit']:g}% a phase, the target is {100 * PHASE_LIMIT:g}%")
    judge("phases", not lost and max(shares) <= PHASE_LIMIT,
          "flops by phase " + ", ".join(f"{count} ({100 * share:.1f}%)" for count, share in zip(counts, shares)) +
          (f"; {len(lost)} behind no shift-clock mux, as {lost[0]}" if lost else ""))

    # Chains, once stitched
    tied = [flop for flop in flops if flop.getMaster().getName().startswith("SDFH")
            and (flop.findITerm("SI").getNet() is None or flop.findITerm("SI").getNet().getName() == "scan_tie_low")]
    if tied and len(tied) == len(flops):
        if os.environ.get("TILE_CHECK_CHAINS") == "1":
            judge("chains", False, f"the chains are not stitched: {len(tied)} scan inputs are tied low")
        else:
            print(f"check: NOT JUDGED chains: not stitched yet, {len(tied)} scan inputs are tied low", flush=True)
    else:
        lengths, faults, seen = [], [], set()
        for port in sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")), key=lambda bterm: bterm.getName()):
            net, length, last_phase = port.getNet(), 0, None
            while net is not None:
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("SI", "D")
                         and re.match(r"(SDFH|DLL)", iterm.getInst().getMaster().getName())]
                if not loads:
                    # Pass the buffers and inverters that repair put on the chain
                    repeaters = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()
                                 and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName())]
                    if len(repeaters) != 1:
                        break
                    outputs = [iterm for iterm in repeaters[0].getITerms() if iterm.isOutputSignal()]
                    net = outputs[0].getNet() if outputs else None
                    continue
                cell = loads[0].getInst()
                if cell.getName() in seen:
                    faults.append(f"{cell.getName()} is reached twice")
                    break
                seen.add(cell.getName())
                if cell.getMaster().getName().startswith("SDFH"):
                    length += 1
                    phase = flop_phase(cell)
                    if last_phase is not None and phase != last_phase:
                        faults.append(f"{port.getName()} changes phase at {cell.getName()} without a lockup latch")
                    last_phase = phase
                    net = cell.findITerm("QN").getNet()
                else:
                    net = cell.findITerm("Q").getNet()
                    last_phase = None
            if net is None or not reaches_scan_out(net):
                faults.append(f"{port.getName()} does not end on a scan output")
            lengths.append(length)
        missed = len(flops) - sum(lengths)
        balanced = lengths and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths)
        judge("chains", lengths and not faults and not missed and max(lengths) <= CHAIN_LIMIT and balanced,
              f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops (at most {CHAIN_LIMIT}, "
              f"within {100 * CHAIN_BALANCE:g}%), {missed} flops on no chain" + (f"; {faults[0]}" if faults else ""))

    # Threshold flavours
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    judge("slvt", slvt <= SLVT_LIMIT * len(cells), f"{slvt} of {len(cells)} cells are SLVT ({100 * slvt / max(1, len(cells)):.1f}%, at most {100 * SLVT_LIMIT:g}%)")


try:
    main()
except Exception as error:
    print(f"check: FAIL could not run: {error}", flush=True)
    results.append(False)
failed = results.count(False)
print(f"{results.count(True)} passed, {failed} failed", flush=True)
sys.exit(1 if failed or not results else 0)
