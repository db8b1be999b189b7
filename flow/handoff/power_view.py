#!/usr/bin/env python3
"""Liberty copy without timing groups, for activity sessions"""

import re
import sys

# OpenSTA takes a macro output with arcs as the end of a timing path and
# never as a source of activity, so the annotated activity of every pin that
# a tile or SRAM output drives is lost. Without arcs the outputs keep their own.
GROUP = re.compile(r"\btiming\s*\(\s*\)\s*\{")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_view.py LIBERTY TARGET")
    source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    kept = []
    at = 0
    groups = 0
    while True:
        found = GROUP.search(text, at)
        if not found:
            break
        kept.append(text[at:found.start()])
        depth = 1
        at = found.end()
        while depth:
            opening = text.find("{", at)
            closing = text.find("}", at)
            if closing < 0:
                sys.exit(f"power_view: unbalanced timing group in {source}")
            if 0 <= opening < closing:
                depth += 1
                at = opening + 1
            else:
                depth -= 1
                at = closing + 1
        groups += 1
    kept.append(text[at:])
    if not groups:
        sys.exit(f"power_view: {source} has no timing group")
    with open(target, "w") as stream:
        stream.write("".join(kept))
    print(f"handoff: wrote {target} without the {groups} timing groups of {source}")


main()
