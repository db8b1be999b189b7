#!/usr/bin/env python3
# Scan chain check and shift testbench setup

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist  # noqa: E402


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def port_bit(text):
    match = re.fullmatch(r"(\S+?)\[(\d+)\]", text)
    if match:
        return (match.group(1), int(match.group(2)))
    return (text, None)


def escaped(name):
    return "\\" + name + " "


def read_chains(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"shift: cannot read chain definitions {path}: {error}")
    if "chains" not in data or not data["chains"]:
        raise SystemExit(f"shift: {path} holds no chains")
    return data


class Checker:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.problems = []

    def problem(self, text):
        self.problems.append(text)
        if len(self.problems) <= 40:
            print(f"shift: {text}", flush=True)

    def describe(self, found):
        kind = found["kind"]
        if kind == "flop":
            return f"flop {found['instance']} ({found['cell']}) pin {found['pin']}"
        if kind == "port":
            return f"port {netlist.bit_name(found['port'])}"
        if kind == "block":
            return f"pin {netlist.bit_name(found['pin'])} of {found['instance']} ({found['cell']})"
        if kind == "logic":
            return f"{found['cell']} {found['instance']}"
        if kind == "multiply driven":
            return f"net {netlist.bit_name(found['net'])}, which has {len(found['drivers'])} drivers"
        if kind == "undriven":
            return f"undriven net {netlist.bit_name(found['net'])}"
        if kind == "constant":
            return f"constant {found['value']}"
        return kind

    # Check one level's own chains against its netlist
    def own_chains(self, design, chains, label):
        module = self.modules[design]
        drivers = netlist.Drivers(self.modules, module, self.cells)
        listed = {}
        for chain in chains:
            if "flops" not in chain:
                continue
            index = chain["index"]
            flops = [unescape(name) for name in chain["flops"]]
            if len(flops) != chain["length"]:
                self.problem(f"{label} chain {index}: length {chain['length']} but {len(flops)} flops listed")
            previous = None
            for position, name in enumerate(flops):
                where = f"{label} chain {index} flop {position} ({name})"
                if name in listed:
                    self.problem(f"{where}: also in chain {listed[name]}")
                listed[name] = index
                if name not in module.instances:
                    self.problem(f"{where}: no such instance in {design}")
                    previous = None
                    continue
                cell, pins = module.instances[name]
                model = self.cells.get(cell, {})
                if model.get("kind") != "flop" or "SI" not in model.get("inputs", []):
                    self.problem(f"{where}: is a {cell}, not a scan flop")
                    previous = None
                    continue
                if not pins.get("SI"):
                    self.problem(f"{where}: SI is not connected")
                    previous = None
                    continue
                found = drivers.trace(pins["SI"][0])
                if position == 0:
                    expected = port_bit(chain["scan_in"])
                    if found["kind"] != "port" or found["port"] != expected:
                        self.problem(f"{where}: SI comes from {self.describe(found)}, not port {chain['scan_in']}")
                    elif found["inversions"] % 2:
                        self.problem(f"{where}: SI takes port {chain['scan_in']} through {found['inversions']} inverters")
                elif previous is not None:
                    if found["kind"] != "flop" or found["instance"] != previous:
                        self.problem(f"{where}: SI comes from {self.describe(found)}, not flop {previous}")
                    elif found["inversions"] % 2:
                        self.problem(f"{where}: SI takes {previous} through {found['inversions']} inverters")
                for latch in found["latches"]:
                    self.problem(f"{where}: lockup latch {latch} before it")
                if pins.get("SE"):
                    enable = drivers.trace(pins["SE"][0])
                    if enable["kind"] != "port" or enable["port"][0] != "scan_en" or enable["inversions"] % 2:
                        self.problem(f"{where}: SE comes from {self.describe(enable)}, not port scan_en")
                else:
                    self.problem(f"{where}: SE is not connected")
                previous = name

            # The chain ends on its scan_out port
            out_bit = port_bit(chain["scan_out"])
            if out_bit[0] not in module.ports:
                self.problem(f"{label} chain {index}: no port {chain['scan_out']}")
                continue
            found = drivers.trace(out_bit)
            if previous is not None and (found["kind"] != "flop" or found["instance"] != previous):
                self.problem(f"{label} chain {index}: {chain['scan_out']} comes from {self.describe(found)}, not its last flop {flops[-1]}")
            elif found["inversions"] % 2:
                self.problem(f"{label} chain {index}: {chain['scan_out']} takes its last flop through {found['inversions']} inverters")

        # Every scan flop is in a chain, and no flop is left without scan
        unlisted = []
        plain = []
        for name, (cell, _) in module.instances.items():
            model = self.cells.get(cell, {})
            if model.get("kind") != "flop":
                continue
            if "SI" not in model["inputs"]:
                plain.append(f"{name} ({cell})")
            elif name not in listed:
                unlisted.append(name)
        if unlisted:
            self.problem(f"{label}: {len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
        if plain:
            self.problem(f"{label}: {len(plain)} flops have no scan input, first {plain[0]}")
        return drivers

    # Check the chains that pass through a hardened block
    def block_chains(self, design, chains, block_chains, drivers):
        module = self.modules[design]
        for chain in chains:
            if "block" not in chain:
                continue
            index = chain["index"]
            instance = unescape(chain["block"])
            where = f"{design} chain {index} (chain {chain['block_chain']} of {instance})"
            if instance not in module.instances:
                self.problem(f"{where}: no instance {instance}")
                continue
            cell, pins = module.instances[instance]
            if cell not in block_chains:
                self.problem(f"{where}: {instance} is a {cell}, for which no chain file was given")
                continue
            inner = {c["index"]: c for c in block_chains[cell]["chains"]}.get(chain["block_chain"])
            if inner is None:
                self.problem(f"{where}: {cell} has no chain {chain['block_chain']}")
                continue
            if inner["length"] != chain["length"]:
                self.problem(f"{where}: length {chain['length']}, but {cell} defines {inner['length']}")
            in_pin = port_bit(inner["scan_in"])
            out_pin = port_bit(inner["scan_out"])
            connection = pins.get(in_pin[0], [])
            ports = drivers.pin_bits(cell, in_pin[0], connection) if connection else []
            bits = [bit for bit, port in zip(connection, ports) if port == in_pin]
            if not bits:
                self.problem(f"{where}: {inner['scan_in']} of {instance} is not connected")
            else:
                found = drivers.trace(bits[0])
                if found["kind"] != "port" or found["port"] != port_bit(chain["scan_in"]) or found["inversions"] % 2:
                    self.problem(f"{where}: {inner['scan_in']} comes from {self.describe(found)}, not port {chain['scan_in']}")
            found = drivers.trace(port_bit(chain["scan_out"]))
            if found["kind"] != "block" or found["instance"] != instance or found["pin"] != out_pin or found["inversions"] % 2:
                self.problem(f"{where}: {chain['scan_out']} comes from {self.describe(found)}, not {inner['scan_out']} of {instance}")


# Every cell below the top has a model
def check_cells(modules, top, cells, extra_models):
    missing = {}
    used = {}
    stack = [top]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for instance, (cell, _) in modules[name].instances.items():
            used[cell] = used.get(cell, 0) + 1
            if cell in modules:
                stack.append(cell)
            elif cell not in cells and cell not in extra_models:
                missing.setdefault(cell, instance)
    return used, missing


def write_setup(out, design, module, chains, flop_lists, phases, hold_low, scan_controls, flop_pin):
    # Chain table
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    inputs = [(name, module.ports[name]) for name in module.port_order if module.ports[name][0] == "input"]
    scan_in_ports = {port_bit(chain["scan_in"])[0] for chain in chains}
    scan_out_ports = {port_bit(chain["scan_out"])[0] for chain in chains}
    functional = [(name, spec) for name, spec in inputs
                  if name not in scan_in_ports and name not in hold_low and name not in scan_controls
                  and not re.fullmatch(r"scan_clk\d", name)]
    functional_width = sum(1 if spec[1] is None else abs(spec[1] - spec[2]) + 1 for _, spec in functional)

    with open(os.path.join(out, "shift_chains.svh"), "w") as stream:
        stream.write(f"localparam int CHAINS = {count};\n")
        stream.write(f"localparam int MAX_LENGTH = {longest};\n")
        stream.write(f"localparam int FUNCTIONAL_WIDTH = {max(functional_width, 1)};\n")
        stream.write(f"localparam string DESIGN = \"{design}\";\n\n")
        stream.write("integer chain_index [0:CHAINS-1];\n")
        stream.write("integer chain_length [0:CHAINS-1];\n")
        stream.write("integer chain_phase [0:CHAINS-1];\n\n")
        stream.write("initial begin\n")
        for slot, chain in enumerate(chains):
            stream.write(f"  chain_index[{slot}] = {chain['index']}; chain_length[{slot}] = {chain['length']}; chain_phase[{slot}] = {phases[slot]};\n")
        stream.write("end\n")

    # Design under test, with every functional input held at a random value
    lines = []
    for name in sorted(scan_in_ports | scan_out_ports):
        spec = module.ports.get(name)
        if spec is None:
            raise SystemExit(f"shift: {design} has no port {name}")
        width = "" if spec[1] is None else f"[{spec[1]}:{spec[2]}] "
        lines.append(f"wire {width}port_{name};")
    for slot, chain in enumerate(chains):
        name, bit = port_bit(chain["scan_in"])
        lines.append(f"assign port_{name}{'' if bit is None else f'[{bit}]'} = chain_in[{slot}];")
        name, bit = port_bit(chain["scan_out"])
        lines.append(f"assign chain_out[{slot}] = port_{name}{'' if bit is None else f'[{bit}]'};")
    for name in sorted(scan_in_ports):
        spec = module.ports[name]
        used = {port_bit(chain["scan_in"])[1] for chain in chains if port_bit(chain["scan_in"])[0] == name}
        if spec[1] is not None:
            for bit in range(min(spec[1], spec[2]), max(spec[1], spec[2]) + 1):
                if bit not in used:
                    lines.append(f"assign port_{name}[{bit}] = 1'b0;")
    connections = []
    offset = 0
    for name, spec in inputs:
        if name in scan_in_ports:
            connections.append(f".{name}(port_{name})")
        elif re.fullmatch(r"scan_clk(\d)", name):
            connections.append(f".{name}(scan_clk[{name[-1]}])")
        elif name in scan_controls:
            connections.append(f".{name}({name})")
        elif name in hold_low:
            connections.append(f".{name}(1'b0)")
        else:
            width = 1 if spec[1] is None else abs(spec[1] - spec[2]) + 1
            connections.append(f".{name}(functional_inputs[{offset + width - 1}:{offset}])")
            offset += width
    for name in module.port_order:
        if module.ports[name][0] == "output" and name in scan_out_ports:
            connections.append(f".{name}(port_{name})")
    lines.append(f"{design} dut (")
    lines.append("  " + ",\n  ".join(connections))
    lines.append(");")
    with open(os.path.join(out, "shift_dut.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Every listed flop, read inside the netlist
    total = 0
    with open(os.path.join(out, "shift_flops.svh"), "w") as stream:
        stream.write("task automatic check_flops(input string step);\n")
        stream.write("  flop_errors_step = 0;\n")
        for slot, (prefix, flops) in enumerate(flop_lists):
            for position, name in enumerate(flops):
                path = "dut." + "".join(escaped(part) + "." for part in prefix) + escaped(name) + "." + flop_pin
                stream.write(f"  check_flop({path}, {slot}, {position}, \"{prefix_text(prefix)}{name}\", step);\n")
                total += 1
        stream.write("  report_flops(step);\n")
        stream.write("endtask\n")
    return total, functional_width


def prefix_text(prefix):
    return "".join(part + "/" for part in prefix)


def main():
    parser = argparse.ArgumentParser(description="Check scan chains against a netlist and write the shift testbench's tables")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; repeat for blocks")
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[], help="DESIGN=CHAINS.json of a hardened block")
    parser.add_argument("--cells", required=True, help="cell summary written with the models")
    parser.add_argument("--model", action="append", default=[], help="module that has a model of its own (a macro)")
    parser.add_argument("--hold-low", action="append", default=[], help="input held at 0 (functional clocks)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-going", action="store_true",
                        help="write the tables despite problems in the definitions, so that the simulation shows their effect")
    options = parser.parse_args()

    # Read the inputs
    for path in options.netlist + [options.chains, options.cells] + [b.split("=", 1)[-1] for b in options.block]:
        if not os.path.isfile(path):
            raise SystemExit(f"shift: missing file {path}")
    print(f"shift: reading {', '.join(options.netlist)}", flush=True)
    try:
        modules = netlist.read_netlist(options.netlist)
    except netlist.NetlistError as error:
        raise SystemExit(f"shift: cannot read the netlist: {error}")
    with open(options.cells) as stream:
        cells = json.load(stream)
    if options.design not in modules:
        raise SystemExit(f"shift: no module {options.design} in {', '.join(options.netlist)}")
    definitions = read_chains(options.chains)
    if definitions.get("design") != options.design:
        raise SystemExit(f"shift: {options.chains} is for {definitions.get('design')}, not {options.design}")
    block_chains = {}
    for entry in options.block:
        name, path = entry.split("=", 1)
        block_chains[name] = read_chains(path)
        if name not in modules:
            raise SystemExit(f"shift: no netlist of block {name} was given")

    # Check that every cell has a model
    used, missing = check_cells(modules, options.design, cells, set(options.model))
    print(f"shift: {sum(used.values())} instances of {len(used)} cells and blocks", flush=True)
    if missing:
        for cell, instance in sorted(missing.items()):
            print(f"shift: no model for {cell} (instance {instance})")
        raise SystemExit("shift: cells without models")

    # Check the chain definitions against the netlists
    checker = Checker(modules, cells)
    chains = sorted(definitions["chains"], key=lambda c: c["index"])
    drivers = checker.own_chains(options.design, chains, options.design)
    checked_blocks = set()
    for chain in chains:
        if "block" in chain:
            cell = modules[options.design].instances.get(unescape(chain["block"]), (None,))[0]
            if cell in block_chains and cell not in checked_blocks:
                checked_blocks.add(cell)
                print(f"shift: checking the chains of block {cell}", flush=True)
                checker.own_chains(cell, sorted(block_chains[cell]["chains"], key=lambda c: c["index"]), cell)
    checker.block_chains(options.design, chains, block_chains, drivers)
    own = sum(1 for c in chains if "flops" in c)
    through = len(chains) - own
    print(f"shift: {len(chains)} chains in {options.chains} ({own} own, {through} through blocks)", flush=True)
    if checker.problems and not options.keep_going:
        raise SystemExit(f"shift: {len(checker.problems)} problems in the chain definitions")

    # Flops and phase of each chain
    flop_lists = []
    phases = []
    for chain in chains:
        if "flops" in chain:
            flop_lists.append(([], [unescape(name) for name in chain["flops"]]))
            phases.append(int(chain["phase"]))
        else:
            instance = unescape(chain["block"])
            cell = modules[options.design].instances[instance][0]
            inner = {c["index"]: c for c in block_chains[cell]["chains"]}[chain["block_chain"]]
            flop_lists.append(([instance], [unescape(name) for name in inner["flops"]]))
            phases.append(int(inner["phase"]))

    # Write the testbench tables
    os.makedirs(options.out, exist_ok=True)
    flop_pins = {pin for model in cells.values() if model.get("kind") == "flop" and "SI" in model["inputs"]
                 for pin, function in model["outputs"].items() if function == model["state"]}
    if len(flop_pins) != 1:
        raise SystemExit(f"shift: scan flops do not share one state output ({sorted(flop_pins)})")
    total, functional = write_setup(options.out, options.design, modules[options.design], chains, flop_lists,
                                    phases, set(options.hold_low), {"scan_mode", "scan_en"}, flop_pins.pop())
    print(f"shift: {total} flops to read, {functional} functional input bits held at random values", flush=True)
    print(f"shift: wrote the testbench tables to {options.out}")
    if checker.problems:
        print(f"shift: {len(checker.problems)} problems in the chain definitions")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
