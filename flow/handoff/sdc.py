#!/usr/bin/env python3
"""Ports-only constraints of one mode and corner"""

import re
import sys

REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max |-min )?(-?[0-9.]+) (.+)$")
DROPPED = (re.compile(r"^source /opt/signoff/sdc\.tcl\s*$"),
           re.compile(r"^set_driving_cell\s"),
           re.compile(r"\[get_lib_cells\s"))


def read_latencies(path):
    """Early and late arrival of each clock at its reference register."""
    latencies = {}
    with open(path) as stream:
        for line in stream:
            clock, early, late, _ = line.rstrip("\n").split("\t")
            latencies[clock] = (float(early), float(late))
    if not latencies:
        sys.exit(f"sdc: {path} gives no clock arrival")
    return latencies


def shifted(command, side, value, latency):
    """The delay against the clock port. A delay against a reference pin takes
    that pin's late arrival in setup checks and its early one in hold checks."""
    early, late = latency
    arrival = late if side == "-max" else early
    return value + arrival if command == "set_input_delay" else value - arrival


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: sdc.py MODE_SDC LATENCY_TSV MODE CORNER TARGET")
    source, latency_path, mode, corner, target = sys.argv[1:]
    latencies = read_latencies(latency_path)
    with open(source) as stream:
        lines = stream.read().splitlines()

    # Turn each delay against a register's mean arrival into one against the clock port
    references = {}
    kept = []
    used = set()
    for number, line in enumerate(lines, 1):
        if any(pattern.search(line) for pattern in DROPPED):
            continue
        found = REFERENCE.match(line)
        if found:
            variable, clock = found.groups()
            if clock not in latencies:
                sys.exit(f"sdc: {source} line {number}: no arrival of {clock} in {latency_path}")
            references[variable] = clock
            continue
        found = DELAY.match(line)
        if found and found.group(2) in references:
            command, variable, side, value, rest = found.groups()
            clock = references[variable]
            for bound in ([side.strip()] if side else ["-max", "-min"]):
                delay = shifted(command, bound, float(value), latencies[clock])
                kept.append(f"{command} -clock {clock} {bound} {delay:.1f} {rest}")
            used.add(clock)
            continue
        if any(f"${variable}" in line for variable in references) or "at_mean_arrival" in line or "set_driving_cell" in line:
            sys.exit(f"sdc: {source} line {number} is in a form this script can't turn into ports only: {line}")
        kept.append(line)

    # Drop the comments that lost the lines they stood over
    changed = True
    while changed:
        changed = False
        for index, line in enumerate(kept):
            following = kept[index + 1] if index + 1 < len(kept) else ""
            if line.startswith("#") and index > 0 and following.strip() == "":
                del kept[index]
                changed = True
                break
    text = "\n".join(kept)
    text = re.sub(r"\n{3,}", "\n\n", text).strip("\n")

    title, _, body = text.partition("\n")
    arrivals = ", ".join(f"{clock} {latencies[clock][0]:.1f} to {latencies[clock][1]:.1f} ps" for clock in sorted(used))
    header = [f"{title}, ports only, {corner} corner", "",
              "# Port delays count from the clock edge at its port. Each includes the",
              "# early or late arrival at the register that the block's budgets count",
              f"# from ({arrivals}), so that the budgets",
              "# are the ones the block was signed off with."]
    with open(target, "w") as stream:
        stream.write("\n".join(header) + "\n" + body + "\n")
    print(f"handoff: wrote {target} from {source}, {mode} mode at {corner}, arrivals {arrivals}")


main()
