#!/usr/bin/env python3
"""Port list of a netlist module"""

import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ports.py NETLIST MODULE PORTS_TSV")
    netlist, module, target = sys.argv[1:]
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = DECLARATION.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports.append((name, direction))
                continue
            step = -1 if int(high) >= int(low) else 1
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(high), int(low) + step, step)]
    if not inside:
        sys.exit(f"ports: {netlist} has no module {module}")
    if not ports:
        sys.exit(f"ports: module {module} of {netlist} declares no port")
    with open(target, "w") as stream:
        stream.write("port\tdirection\n")
        stream.writelines(f"{name}\t{direction}\n" for name, direction in ports)
    inputs = sum(1 for _, direction in ports if direction == "input")
    print(f"handoff: {module} has {len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs) in {netlist}")


main()
