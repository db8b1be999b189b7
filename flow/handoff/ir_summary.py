#!/usr/bin/env python3
"""IR drop, power and activity of both modes and levels"""

import csv
import json
import os
import re
import sys

SUPPLY = 0.7
BUDGET_PCT = 3.0
WORKLOAD_SCALE = 1.25
TILES = 8


def require(path):
    if not os.path.isfile(path):
        sys.exit(f"ir_summary: {path} is missing")
    return path


def signoff_figures(report_path):
    """Power and each rail's drop of a sign-off run, which must have passed both checks."""
    with open(require(report_path)) as stream:
        report = json.load(stream)
    checks = report["checks"]
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            sys.exit(f"ir_summary: {report_path} has no passed {name} check")
    rails = {}
    for item in checks["ir"]["items"]:
        found = re.match(r"^drop/(\w+)$", item["name"])
        figures = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", item["text"])
        if not found or not figures:
            sys.exit(f"ir_summary: unreadable ir item in {report_path}: {item}")
        rails[found.group(1)] = {"pct": float(figures.group(1)), "mv": float(figures.group(3)),
                                 "where": f"{figures.group(4)} ({figures.group(5)}, {figures.group(6)})"}
    if sorted(rails) != ["VDD", "VSS"]:
        sys.exit(f"ir_summary: {report_path} gives rails {sorted(rails)}")
    power = checks["power"]["figures"]
    return {"power_mw": power["power_mw"]["value"], "macro_mw": power["macro_power_mw"]["value"], "rails": rails}


def shift_figures(folder):
    """Power and drops of the project's own shift-mode run, which must have passed."""
    log = require(os.path.join(folder, "shift_ir.log"))
    with open(log) as stream:
        text = stream.read()
    if not re.search(r"^shift_ir: 6 passed, 0 failed$", text, re.M):
        sys.exit(f"ir_summary: {log} does not end in 6 passed, 0 failed")
    values = {}
    with open(require(os.path.join(folder, "summary.txt"))) as stream:
        for line in stream:
            key, value = line.split()
            values[key] = float(value)
    rails = {}
    for rail in ("VDD", "VSS"):
        found = re.search(rf"^shift_ir: PASS ir {rail}: ([0-9.]+) mV, ([0-9.]+)% of [0-9.]+ V \(limit [0-9.]+%\), worst at (\S+) \(M\d+ at ([0-9.]+), ([0-9.]+) um\)", text, re.M)
        if not found:
            sys.exit(f"ir_summary: {log} has no passed drop line for {rail}")
        rails[rail] = {"pct": float(found.group(2)), "mv": float(found.group(1)),
                       "where": f"{found.group(3)} ({float(found.group(4)):.3f}, {float(found.group(5)):.3f})"}
    return {"power_mw": values["power_mw"], "rails": rails}


def cell_power(table, cell):
    total = 0.0
    with open(require(table)) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == cell:
                total += float(row["total_w"]) * 1e3
    return total


def toggles(path):
    with open(require(path)) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if len(rows) != 1:
        sys.exit(f"ir_summary: {path} holds {len(rows)} rows")
    return rows[0]


def limit(path):
    with open(require(path)) as stream:
        found = re.findall(r"^\s*ir_drop_pct\s*=\s*([0-9.]+)", stream.read(), re.M)
    if len(found) != 1:
        sys.exit(f"ir_summary: {path} gives no single ir_drop_pct")
    return float(found[0])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    env = os.environ
    top_func = signoff_figures(os.path.join(env["HANDOFF_TOP_SIGNOFF"], "report.json"))
    tile_func = signoff_figures(os.path.join(env["HANDOFF_TILE_SIGNOFF"], "report.json"))
    top_shift = shift_figures(env["HANDOFF_TOP_SHIFT_IR"])
    tile_shift = shift_figures(env["HANDOFF_TILE_SHIFT_IR"])
    limits = {"top": limit(env["HANDOFF_TOP_LIMITS"]), "tile": limit(env["HANDOFF_TILE_LIMITS"])}

    # Split the top's power into its own cells, the tiles and the SRAMs
    split = {}
    sram_shift = cell_power(os.path.join(env["HANDOFF_TOP_SHIFT_IR"], "instances.tsv"), "fakeram7_64x256")
    tiles_shift = cell_power(os.path.join(env["HANDOFF_TOP_SHIFT_IR"], "instances.tsv"), "tq_shard")
    if abs(tiles_shift - TILES * tile_shift["power_mw"]) > 0.01:
        sys.exit(f"ir_summary: the top's shift run counts {tiles_shift:.3f} mW of tiles, not {TILES} x {tile_shift['power_mw']:.3f}")
    split["func"] = {"tiles": TILES * tile_func["power_mw"], "srams": top_func["macro_mw"] - TILES * tile_func["power_mw"]}
    split["func"]["own"] = top_func["power_mw"] - top_func["macro_mw"]
    split["shift"] = {"tiles": tiles_shift, "srams": sram_shift, "own": top_shift["power_mw"] - tiles_shift - sram_shift}

    lines = ["IR drop and power", "=================", "",
             f"Static drop at {SUPPLY} V (TT), with each run's own activity. The tiles' drop is",
             "measured on the tile with its M6 pins as ideal supplies, the top's with the",
             "tiles as sinks of their own run's power and the bump feed points as ideal",
             "supplies.", ""]
    rows = []
    for mode, top, tile in (("func", top_func, tile_func), ("shift", top_shift, tile_shift)):
        for level, figures in (("top", top), ("tile", tile)):
            for rail in ("VDD", "VSS"):
                drop = figures["rails"][rail]
                rows.append([mode, level, rail, f"{drop['mv']:.2f}", f"{drop['pct']:.3f}", f"{limits[level]:.1f}", drop["where"]])
    lines += table(["mode", "level", "rail", "drop_mv", "drop_pct", "limit_pct", "worst node (um)"], rows) + [""]

    lines += ["Power at TT, in mW. Each tile copy counts with its own run's power, and", "each SRAM in functional mode with 3 mW.", ""]
    rows = []
    for mode, top, tile in (("func", top_func, tile_func), ("shift", top_shift, tile_shift)):
        parts = split[mode]
        rows.append([mode, f"{top['power_mw']:.2f}", f"{parts['own']:.2f}", f"{parts['srams']:.2f}", f"{parts['tiles']:.2f}", f"{tile['power_mw']:.3f}"])
    lines += table(["mode", "top total", "top cells", "8 SRAMs", "8 tiles", "one tile"], rows) + [""]

    lines += [f"Share of the {BUDGET_PCT:.0f}% budget at {WORKLOAD_SCALE} times the workload, worst rail of each level.", ""]
    rows = []
    for mode, top, tile in (("func", top_func, tile_func), ("shift", top_shift, tile_shift)):
        top_pct = max(drop["pct"] for drop in top["rails"].values()) * WORKLOAD_SCALE
        tile_pct = max(drop["pct"] for drop in tile["rails"].values()) * WORKLOAD_SCALE
        rows.append([mode, f"{top_pct:.3f}", f"{tile_pct:.3f}", f"{top_pct + tile_pct:.3f}", f"{BUDGET_PCT - top_pct - tile_pct:.3f}"])
    lines += table(["mode", "top_pct", "tile_pct", "block_pct", "left_pct"], rows) + [""]

    lines += ["Toggle rates of the activity, in transitions per cycle of the fastest", "register clock.", ""]
    rows = []
    for key in ("TOP_FUNC", "TILE_FUNC", "TOP_SHIFT", "TILE_SHIFT"):
        row = toggles(env[f"HANDOFF_TOGGLES_{key}"])
        rows.append([row["mode"], row["design"], row["clock_ns"], row["annotated_pct"], row["registers"], row["register_toggle"],
                     row["register_toggle_max"], row["registers_moved_pct"], row["other_toggle"]])
    lines += table(["mode", "design", "clock_ns", "annotated_pct", "registers", "register_mean", "register_max",
                    "registers_toggled_pct", "other_mean"], rows)

    target = env["HANDOFF_IR_SUMMARY"]
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {target}")
    print("\n".join(lines))


main()
