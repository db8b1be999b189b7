#!/usr/bin/env python3
"""Elbaite-TQ power sources"""

import re
import sys
import tomllib

MARKER = "# Bump feed points"
NETS = ("VDD", "VSS")


def feed_points(path):
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            sys.exit(f"power_sources: {path} gives no feed point for {net}")
    return sources


def block(sources):
    lines = [
        f"{MARKER}: the points on the M9 straps under each bump's pad. These",
        "# lines are written by flow/top/power_sources.py from the power grid",
        "# (make top-power-sources), so edit the generator rather than them.",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x}, {y}],' for layer, x, y in sources[net])
        lines.append("]")
    return lines


def main(fragment, configuration):
    sources = feed_points(fragment)
    with open(configuration) as stream:
        lines = stream.read().splitlines()

    # Drop the old block: from the marker to the end of the last net's list
    if any(line.startswith(MARKER) for line in lines):
        start = next(index for index, line in enumerate(lines) if line.startswith(MARKER))
        last = next(index for index, line in enumerate(lines) if line.startswith(f"sources.{NETS[-1]} = ["))
        end = next(index for index in range(last, len(lines)) if lines[index] == "]")
        del lines[start:end + 1]
        insert = start
    elif "[power]" in lines:
        header = lines.index("[power]")
        insert = next((index for index in range(header + 1, len(lines)) if re.match(r"\s*\[", lines[index])), len(lines))
        while insert > header + 1 and not lines[insert - 1].strip():
            insert -= 1
        lines.insert(insert, "")
        insert += 1
    else:
        lines.extend(["", "[power]"])
        insert = len(lines)

    lines[insert:insert] = block(sources)
    with open(configuration, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(sources[net])} for {net}" for net in NETS)
    print(f"power_sources: wrote {counts} into {configuration}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py BUMPS_TOML SIGNOFF_TOML")
    main(*sys.argv[1:])
