# Top pin sides check

import os
import re
import sys
import tempfile

import openroad

results = []


def judge(name, passed, detail):
    results.append(passed)
    print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def evaluate(expression, values):
    """An integer expression of the RTL over known constants."""
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise ValueError(f"cannot evaluate '{expression}'")
    python = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(values[name.group(0)]), expression).replace("/", "//")
    return int(eval(python, {"__builtins__": {}}))


def top_ports():
    """Every bit of the top's ports, from its RTL and the package constants."""
    values = {}
    with open("rtl/tq_pkg.sv") as stream:
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", stream.read()):
            try:
                values[name] = evaluate(expression, values)
            except (KeyError, ValueError):
                pass
    with open("rtl/elbaite_tq.sv") as stream:
        header = re.search(r"module\s+elbaite_tq\b.*?\((.*?)\);", stream.read(), re.S)
    if header is None:
        raise RuntimeError("rtl/elbaite_tq.sv has no module header")
    ports = []
    for msb, name in re.findall(r"\b(?:input|output)\s+logic\s+(?:\[([^:\]]+):0\]\s*)?(\w+)", header.group(1)):
        ports += [f"{name}[{bit}]" for bit in range(evaluate(msb, values) + 1)] if msb else [name]
    if not ports:
        raise RuntimeError("rtl/elbaite_tq.sv declares no ports")
    return ports, values


# Sides of the spine's ends, by port name. A tile's chains stand on the end
# nearer the tile, and the top's own chains on the left end.
SIDES = [
    (r"core_clk|core_rst_n|hclk|hresetn", "left"),
    (r"insert_(valid|ready|data\[\d+\])", "left"),
    (r"time_tick|time_now\[\d+\]", "left"),
    (r"h(sel|addr\[\d+\]|trans\[\d+\]|write|size\[\d+\]|wdata\[\d+\]|ready|readyout|resp|rdata\[\d+\])", "left"),
    (r"scan_clk[0-3]|scan_mode|scan_en", "left"),
    (r"release_(valid|ready|data)\[\d+\]", "right"),
]


def expected_side(port, tiles, values):
    chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if chain:
        shard = int(chain.group(1)) // values["TILE_CHAINS"]
        return tiles[shard]["end"] if shard < values["SHARDS"] else "left"
    for pattern, side in SIDES:
        if re.fullmatch(pattern, port):
            return side
    return None


def glob(pattern):
    """The pin placer's name pattern: * and ? are wildcards, brackets are literal."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


# Tcl for the pin stage's commands. The stage runs as written, but reads a
# stand-in floorplan (or the placed database) and records its constraints.
STUBS = r"""
rename source ::check::real_source
rename read_db ::check::real_read_db
proc source {path} {
    uplevel #0 [list ::check::real_source $path]
    if {[file tail $path] ne "settings.tcl"} return
    proc ::read_views {corners} {}
    proc ::read_db {path} { ::check::open_design }
    proc ::place_pins {args} {}
    proc ::write_db {path} {}
    proc ::status {text} { puts "check: pin stage: $text" }
    proc ::set_io_pin_constraint {args} { lappend ::check::constraints $args }
}
proc ::check::open_design {} {
    if {$::check::database ne ""} {
        ::check::real_read_db $::check::database
        return
    }

    # Stand in for the floorplan with eight tiles in two rows, which is all that the pin stage reads
    read_lef $::tech_lef
    set db [ord::get_db]
    set tech [$db getTech]
    set master [odb::dbMaster_create [odb::dbLib_create $db stand_in $tech] $::tile_master]
    $master setWidth [ord::microns_to_dbu 95.04]
    $master setHeight [ord::microns_to_dbu 133.92]
    $master setType BLOCK
    $master setFrozen
    set block [odb::dbBlock_create [odb::dbChip_create $db $tech] elbaite_tq]
    $block setDieArea [odb::Rect x 0 0 [ord::microns_to_dbu 400] [ord::microns_to_dbu 302]]
    # Place shard k in column k mod 4 from the left, the first four in the upper row
    for {set shard 0} {$shard < $::shards} {incr shard} {
        set inst [odb::dbInst_create $block $master "g_shard\\\[$shard\\\].u_shard"]
        $inst setLocation [ord::microns_to_dbu [expr {($shard % 4) * 100}]] [ord::microns_to_dbu [expr {$shard < 4 ? 168 : 0}]]
        $inst setPlacementStatus FIRM
    }
    foreach net {VDD VSS} { odb::dbNet_create $block $net }
}
proc ::check::table {} {
    set lines {}
    foreach arguments $::check::constraints {
        set options [expr {[llength $arguments] % 2 ? {} : $arguments}]
        set region [expr {[dict exists $options -region] ? [dict get $options -region] : ""}]
        set names [expr {[dict exists $options -pin_names] ? [join [dict get $options -pin_names]] : ""}]
        lappend lines [join [list [join [lsort [dict keys $options]] ,] $region $names $arguments] \t]
    }
    join $lines \n
}
"""


def main(scratch):
    ports, values = top_ports()
    print(f"check: {len(ports)} port bits in rtl/elbaite_tq.sv", flush=True)
    os.environ.setdefault("TOP_ROOT", os.getcwd())
    os.environ.setdefault("TOP_BUILD", scratch)
    os.environ.setdefault("TOP_TILE_LEF", "")
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    database = os.environ.get("TOP_CHECK_DB", "")
    if database and not os.path.exists(database):
        raise RuntimeError(f"database '{database}' is missing")
    pins = os.environ.get("TOP_PINS", "flow/top/pins.tcl")
    if not os.path.exists(pins):
        raise RuntimeError(f"{pins} is missing")

    # Run the pin stage on the stand-in or the database
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString("namespace eval ::check { variable constraints {} }")
    design.evalTclString(f"set ::check::database {{{database}}}")
    design.evalTclString(STUBS)
    print(f"check: running {pins} on {database or 'a stand-in floorplan'}", flush=True)
    design.evalTclString(f"source {pins}")
    constraints = [line.split("\t") for line in design.evalTclString("::check::table").split("\n") if line]

    # Tiles, the spine between the rows, and the end nearer each tile
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tiles = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"g_shard\\?\[(\d+)\\?\]\.u_shard", inst.getName())
        if found and inst.getMaster().getName() == "tq_shard":
            box = inst.getBBox()
            middle = (box.xMin() + box.xMax()) / 2
            tiles[int(found.group(1))] = {"box": box, "end": "left" if middle < (die.xMin() + die.xMax()) / 2 else "right"}
    if len(tiles) != values["SHARDS"]:
        raise RuntimeError(f"found {len(tiles)} tiles, expected {values['SHARDS']}")
    spine_low = max(tile["box"].yMax() for tile in tiles.values() if tile["box"].yMax() < (die.yMin() + die.yMax()) / 2)
    spine_high = min(tile["box"].yMin() for tile in tiles.values() if tile["box"].yMin() > (die.yMin() + die.yMax()) / 2)
    print(f"check: spine from y {spine_low / units:.3f} to {spine_high / units:.3f} um", flush=True)

    # Regions the pin stage gives each port
    regions, faults = [], []
    for keys, region_text, names, text in constraints:
        region = re.fullmatch(r"(left|right|top|bottom):(\*|([\d.]+)-([\d.]+))", region_text)
        if keys != "-pin_names,-region" or region is None:
            faults.append(f"unparsed constraint '{text}'")
            continue
        side = region.group(1)
        if region.group(2) == "*" or float(region.group(3)) * units < spine_low or float(region.group(4)) * units > spine_high:
            side = f"{side} beside the tiles"
        regions.append((side, [glob(name) for name in names.split()]))
    wrong, loose = [], []
    for port in ports:
        sides = {side for side, patterns in regions if any(pattern.fullmatch(port) for pattern in patterns)}
        want = expected_side(port, tiles, values)
        if not sides:
            loose.append(port)
        elif sides != {want}:
            wrong.append(f"{port} on {' and '.join(sorted(sides))}, wants {want or 'no side'}")
    judge("pin_settings", not faults and not wrong and not loose,
          f"{len(constraints)} constraints, {len(wrong)} ports on another side, {len(loose)} ports in none"
          + (f", as {(faults + wrong + loose)[0]}" if faults + wrong + loose else ""))

    # Pins of the placed design
    if not database:
        print("check: NOT JUDGED pin_sides: no placed database (TOP_CHECK_DB)", flush=True)
        return
    wrong, missing, seen = [], [], set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        seen.add(name)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            missing.append(name)
            continue
        want = expected_side(name, tiles, values)
        for box in boxes:
            side = "left" if box.xMin() <= die.xMin() else "right" if box.xMax() >= die.xMax() else "not on a side edge"
            if box.yMin() < spine_low or box.yMax() > spine_high:
                side += " beside the tiles"
            if side != want:
                wrong.append(f"{name} ({box.xMin() / units:g}, {box.yMin() / units:g}) {side}, wants {want or 'no side'}")
    missing += [port for port in ports if port not in seen]
    judge("pin_sides", not wrong and not missing,
          f"{len(seen)} pins, {len(wrong)} off their end of the spine, {len(missing)} ports without a pin"
          + (f", as {(wrong + missing)[0]}" if wrong + missing else ""))


try:
    with tempfile.TemporaryDirectory(prefix="check_pins_") as scratch:
        main(scratch)
except Exception as error:
    print(f"check: FAIL could not run: {error}", flush=True)
    results.append(False)
failed = results.count(False)
print(f"{results.count(True)} passed, {failed} failed", flush=True)
sys.exit(1 if failed or not results else 0)
