#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Read the cells of one Liberty file, keeping only what simulation needs
def read_liberty(path, cells):
    group_re = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
    kinds = []
    targets = []
    cell = None
    pending = ""
    with open_text(path) as stream:
        for raw in stream:
            line = pending + raw.rstrip("\n")
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            text = line.strip()
            if not text or text.startswith("/*") or text.startswith("*"):
                continue

            # Open a group, and keep the ones that simulation reads
            match = group_re.match(text)
            if match:
                kind = match.group(1)
                args = [a.strip().strip('"') for a in match.group(2).split(",")]
                depth = len(kinds) + 1
                target = None
                if kind == "cell" and depth == 2:
                    cell = {"name": args[0], "pins": {}, "ff": None, "latch": None,
                            "statetable": None, "icg": None}
                    cells[args[0]] = cell
                    target = cell
                elif cell is not None and depth == 3:
                    if kind == "pin":
                        target = cell["pins"].setdefault(args[0], {})
                    elif kind in ("ff", "latch"):
                        target = {"state": args[0], "complement": args[1] if len(args) > 1 else None}
                        cell[kind] = target
                    elif kind == "statetable":
                        target = {"inputs": args[0].split(), "nodes": args[1].split()}
                        cell["statetable"] = target
                    elif kind in ("bus", "bundle"):
                        raise SystemExit(f"{path}: cell {cell['name']} has a {kind}, which is not supported")
                kinds.append(kind)
                targets.append(target)
                text = text[match.end():].strip()
                if not text:
                    continue

            # Store an attribute, then close groups
            closing = text.count("}")
            text = text.replace("}", "").strip()
            match = attribute_re.match(text)
            if match and targets and targets[-1] is not None:
                store_attribute(cell, targets[-1], len(kinds), match.group(1), match.group(2).strip().strip('"'))
            for _ in range(closing):
                if kinds:
                    if len(kinds) == 2:
                        cell = None
                    kinds.pop()
                    targets.pop()


def store_attribute(cell, target, depth, key, value):
    if depth == 2 and key == "clock_gating_integrated_cell":
        cell["icg"] = value
    elif depth == 3 and key in (
            "direction", "function", "state_function", "internal_node", "three_state",
            "clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
            "enable", "data_in", "table"):
        target[key] = value


# Parse a Liberty boolean expression into a nested tuple
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced parenthesis in {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def variables(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Every prime implicant of the on-set. An OR of all primes evaluates in
# four-state logic as exactly as a UDP table would, so the models add no X
# pessimism of their own (a mux with equal data and an X select gives the data).
def prime_implicants(minterms, width):
    current = {(m, 0) for m in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        by_mask = {}
        for value, mask in current:
            by_mask.setdefault(mask, []).append(value)
        for mask, values in by_mask.items():
            present = set(values)
            for value in values:
                for bit in range(width):
                    flag = 1 << bit
                    if mask & flag or value & flag:
                        continue
                    partner = value | flag
                    if partner in present:
                        merged.add((value, mask | flag))
                        used.add((value, mask))
                        used.add((partner, mask))
        primes |= current - used
        current = merged
    return sorted(primes, key=lambda p: (bin(p[1]).count("1"), p))


def complete_sum(tree, names):
    width = len(names)
    minterms = []
    for index in range(1 << width):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
        if evaluate(tree, values):
            minterms.append(index)
    if not minterms:
        return "1'b0"
    if len(minterms) == 1 << width:
        return "1'b1"
    terms = []
    for value, mask in prime_implicants(minterms, width):
        literals = []
        for bit, name in enumerate(names):
            if mask & (1 << bit):
                continue
            literals.append(name if value & (1 << bit) else f"~{name}")
        terms.append("(" + " & ".join(literals) + ")" if len(literals) > 1 else literals[0])
    return " | ".join(terms)


def verilog_expression(text, inputs):
    tree = parse_expression(text)
    names = variables(tree, [])
    order = [name for name in inputs if name in names] + [name for name in names if name not in inputs]
    if len(order) > 12:
        raise ValueError(f"{text!r} has {len(order)} inputs")
    return complete_sum(tree, order), order


def port_list(cell):
    outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    return outputs, inputs


# Clock edge of a flop: a 0 to 1 step loads the next state, and a step
# through X makes the state X unless the next state already equals it
def edge_block(state, clock, next_state, clear=None, preset=None, both="L"):
    lines = [f"  reg {state}_clock;", ""]
    sense = ["clock"]
    if clear:
        sense.append("clear")
    if preset:
        sense.append("preset")
    lines.append(f"  always @({' or '.join(sense)}) begin")
    guard = "if"
    if clear and preset:
        value = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(both, "1'bx")
        lines.append(f"    if (clear === 1'b1 && preset === 1'b1) {state} <= {value};")
        guard = "else if"
    if clear:
        lines.append(f"    {guard} (clear === 1'b1) {state} <= 1'b0;")
        guard = "else if"
    if preset:
        lines.append(f"    {guard} (preset === 1'b1) {state} <= 1'b1;")
        guard = "else if"
    active = [name for name, used in (("clear", clear), ("preset", preset)) if used]
    if active:
        unknown = " || ".join(f"{name} !== 1'b0" for name in active)
        lines.append(f"    {guard} ({unknown}) {state} <= 1'bx;")
        guard = "else if"
    lines.append(f"    {guard} ({state}_clock === 1'b0 && clock === 1'b1) {state} <= {next_state};")
    lines.append(f"    else if ({state}_clock !== 1'b1 && clock !== 1'b0 && {state}_clock !== clock && {state} !== {next_state}) {state} <= 1'bx;")
    lines.append(f"    {state}_clock = clock;")
    lines.append("  end")
    return lines


def latch_block(state, enable, data):
    return [
        "  always @(*) begin",
        f"    if ({enable} === 1'b1) {state} <= {data};",
        f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} <= 1'bx;",
        "  end",
    ]


# Statetable of a clock gate: rows give the latch value while open, and N while it holds
def statetable_block(cell, inputs):
    table = cell["statetable"]
    node = table["nodes"][0]
    rows = [row.strip() for row in table["table"].split(",") if row.strip()]
    hold_terms, high_terms = [], []
    for row in rows:
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3 or any(v not in ("-",) for v in fields[1]):
            raise ValueError(f"{cell['name']}: statetable row {row!r} is not supported")
        conditions = []
        for name, value in zip(table["inputs"], fields[0]):
            if value == "H":
                conditions.append(name)
            elif value == "L":
                conditions.append(f"!{name}")
            elif value != "-":
                raise ValueError(f"{cell['name']}: statetable value {value!r} is not supported")
        term = "(" + " * ".join(conditions) + ")" if conditions else "1"
        if fields[2][0] == "N":
            hold_terms.append(term)
        elif fields[2][0] == "H":
            high_terms.append(term)
        elif fields[2][0] != "L":
            raise ValueError(f"{cell['name']}: statetable output {fields[2][0]!r} is not supported")
    hold, _ = verilog_expression(" + ".join(hold_terms) or "0", inputs)
    high, _ = verilog_expression(" + ".join(high_terms) or "0", inputs)
    return node, [
        f"  reg {node};",
        f"  wire hold = {hold};",
        f"  wire value = {high};",
        "",
        "  always @(*) begin",
        f"    if (hold === 1'b0) {node} <= value;",
        f"    else if (hold !== 1'b1 && {node} !== value) {node} <= 1'bx;",
        "  end",
    ]


def cell_module(cell):
    outputs, inputs = port_list(cell)
    ports = outputs + inputs
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")
    states = []

    ff = cell["ff"]
    latch = cell["latch"]
    if ff:
        state, complement = ff["state"], ff["complement"]
        states += [state] + ([complement] if complement else [])
        lines.append(f"  reg {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        clock, _ = verilog_expression(ff["clocked_on"], inputs)
        next_state, _ = verilog_expression(ff["next_state"], inputs)
        lines.append(f"  wire clock = {clock};")
        lines.append(f"  wire next_state = {next_state};")
        clear = preset = None
        if "clear" in ff:
            clear, _ = verilog_expression(ff["clear"], inputs)
            lines.append(f"  wire clear = {clear};")
        if "preset" in ff:
            preset, _ = verilog_expression(ff["preset"], inputs)
            lines.append(f"  wire preset = {preset};")
        lines.append("")
        lines += edge_block(state, "clock", "next_state", clear, preset, ff.get("clear_preset_var1", "L"))
    elif latch:
        state, complement = latch["state"], latch["complement"]
        states += [state] + ([complement] if complement else [])
        if "clear" in latch or "preset" in latch:
            raise ValueError(f"{cell['name']}: latch with clear or preset is not supported")
        lines.append(f"  reg {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        enable, _ = verilog_expression(latch["enable"], inputs)
        data, _ = verilog_expression(latch["data_in"], inputs)
        lines.append(f"  wire enable = {enable};")
        lines.append(f"  wire data = {data};")
        lines.append("")
        lines += latch_block(state, "enable", "data")
    elif cell["statetable"]:
        node, block = statetable_block(cell, inputs)
        states.append(node)
        lines += block

    functions = {}
    for pin in outputs:
        attributes = cell["pins"][pin]
        text = attributes.get("function") or attributes.get("state_function")
        if text is None:
            raise ValueError(f"{cell['name']}: output {pin} has no function")
        if "three_state" in attributes:
            raise ValueError(f"{cell['name']}: three-state output {pin} is not supported")
        expression, order = verilog_expression(text, inputs + states)
        unknown = [name for name in order if name not in inputs and name not in states]
        if unknown:
            raise ValueError(f"{cell['name']}: {pin} depends on unknown {unknown}")
        lines.append(f"  assign {pin} = {expression};")
        functions[pin] = text
    lines.append("endmodule")

    summary = {"inputs": inputs, "outputs": functions}
    if ff:
        summary["kind"] = "flop"
        summary["clock"] = ff["clocked_on"]
        summary["next_state"] = ff["next_state"]
        summary["state"] = ff["state"]
    elif latch:
        summary["kind"] = "latch"
        summary["enable"] = latch["enable"]
        summary["data_in"] = latch["data_in"]
        summary["state"] = latch["state"]
    elif cell["statetable"]:
        summary["kind"] = "clock_gate"
    else:
        summary["kind"] = "logic"
    return "\n".join(lines), summary


# Cells that the LEF has and Liberty hasn't, with supply pins alone
def read_lef_physical(path, known):
    physical = {}
    name = None
    signal_pins = []
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, signal_pins, pin = words[1], [], None
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "SIGNAL":
                signal_pins.append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if name not in known:
                    physical[name] = signal_pins
                name = None
    return physical


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 cells from their Liberty files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(f"{options.platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{options.corner}_nldm_*"))
            if not found:
                raise SystemExit(f"no {group} {flavour} Liberty file at {options.corner} under {options.platform}")
            libraries.append(found[0])
    lefs = [path for flavour in ("L", "R", "SL") for path in sorted(glob.glob(f"{options.platform}/lef/asap7sc7p5t_28_{flavour}_1x_*.lef"))]
    if not lefs:
        raise SystemExit(f"no cell LEF under {options.platform}/lef")

    # Read the libraries
    cells = {}
    for path in libraries:
        print(f"cells: reading {os.path.basename(path)}", flush=True)
        read_liberty(path, cells)

    # Write one module per cell
    modules = []
    summary = {}
    failed = []
    for name in sorted(cells):
        try:
            text, entry = cell_module(cells[name])
        except ValueError as error:
            failed.append(str(error))
            continue
        modules.append(text)
        summary[name] = entry

    # Give physical cells empty modules
    physical = {}
    for path in lefs:
        physical.update(read_lef_physical(path, cells))
    for name, pins in sorted(physical.items()):
        if pins:
            failed.append(f"{name}: in the LEF with signal pins {pins} but in no Liberty file")
            continue
        modules.append(f"module {name} ();\nendmodule")
        summary[name] = {"kind": "physical", "inputs": [], "outputs": {}}

    os.makedirs(os.path.dirname(os.path.abspath(options.verilog)), exist_ok=True)
    with open(options.verilog, "w") as stream:
        stream.write("// ASAP7 cell models, written from the Liberty function attributes\n")
        stream.write("`timescale 1ns/1ps\n\n")
        stream.write("\n\n".join(modules) + "\n")
    with open(options.summary, "w") as stream:
        json.dump(summary, stream, indent=1, sort_keys=True)

    kinds = {}
    for entry in summary.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print("cells: wrote " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + f" to {options.verilog}")
    for message in failed:
        print(f"cells: no model for {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
