# Scan chains against the final layouts

import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

CHAIN_LIMIT = 320
CHAIN_BALANCE = 0.10
OWN_KEYS = {"index": int, "scan_in": str, "scan_out": str, "phase": int, "clock": str, "length": int, "flops": list}
BLOCK_KEYS = {"index": int, "scan_in": str, "scan_out": str, "block": str, "block_chain": int, "length": int}
SHARD = re.compile(r"g_shard\\?\[(\d+)\\?\]")


def read_definitions(check, path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    check.say(f"reading {path}")
    with open(path) as stream:
        try:
            text = json.load(stream)
        except json.JSONDecodeError as error:
            raise RuntimeError(f"{path} is not JSON: {error}")
    if not isinstance(text, dict) or not isinstance(text.get("design"), str) or not isinstance(text.get("chains"), list):
        raise RuntimeError(f"{path} has no design name and chain list")
    for number, chain in enumerate(text["chains"]):
        keys = BLOCK_KEYS if isinstance(chain, dict) and "block" in chain else OWN_KEYS
        if not isinstance(chain, dict) or set(chain) != set(keys):
            raise RuntimeError(f"{path}: entry {number} has keys {sorted(chain) if isinstance(chain, dict) else chain}, "
                               f"not {sorted(keys)}")
        for key, kind in keys.items():
            if not isinstance(chain[key], kind) or (kind is int and isinstance(chain[key], bool)):
                raise RuntimeError(f"{path}: entry {number} has {key} = {chain[key]!r}")
    return text


def find_inst(block, name):
    return block.findInst(name) or block.findInst(common.escaped(common.plain(name)))


# A net left with a port's name after the port moved to another net becomes a
# second driver of that port in any netlist written from the layout
def name_clashes(block, ports):
    faults = []
    for port in ports:
        bterm = block.findBTerm(port)
        net = block.findNet(port)
        if bterm is not None and net is not None and (bterm.getNet() is None or net.getId() != bterm.getNet().getId()):
            drivers = [common.describe(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
            faults.append(f"the net {port} is not on its port" + (f" and is driven by {drivers[0]}" if drivers else "")
                          + ", so a written netlist drives the port twice")
    return faults


# Faults and inverter count of a chain that the level stitched itself
def check_own_chain(block, chain, owner):
    faults, inverters = [], 0
    if chain["phase"] not in (0, 1, 2, 3) or chain["clock"] != f"scan_clk{chain['phase']}":
        faults.append(f"phase {chain['phase']} with clock {chain['clock']}")
    if chain["length"] != len(chain["flops"]):
        faults.append(f"length {chain['length']} for {len(chain['flops'])} flops listed")
    for port in (chain["scan_in"], chain["scan_out"]):
        if block.findBTerm(port) is None:
            faults.append(f"no port {port}")
    if faults:
        return faults, inverters
    faults += name_clashes(block, (chain["scan_in"], chain["scan_out"]))

    # Walk the chain from scan_in, one listed flop at a time
    previous = None
    for name in chain["flops"]:
        flop = find_inst(block, name)
        if flop is None:
            faults.append(f"{name} is not in the layout")
            break
        if not common.SCAN_FLOP.match(flop.getMaster().getName()):
            faults.append(f"{name} is a {flop.getMaster().getName()}, not a scan flop")
            break
        if flop.getName() in owner:
            faults.append(f"{name} is listed in chain {owner[flop.getName()]} too")
        owner.setdefault(flop.getName(), chain["index"])
        reached = common.port_reached(chain["scan_in"]) if previous is None else common.pin_reached(previous, "QN")
        source = chain["scan_in"] if previous is None else f"{previous.getName()}/QN"
        found, count, text = common.trace_back(flop.findITerm("SI").getNet(), reached)
        inverters += count
        if not found:
            faults.append(f"SI of {name} is driven by {text}, not by {source}")
            break
        if count % 2:
            faults.append(f"SI of {name} takes {source} through {count} {'inverter' if count == 1 else 'inverters'}")
            break
        phase, text = common.shift_phase(flop)
        if phase != chain["phase"]:
            faults.append(f"{name} is clocked by phase {phase} through {text}, the chain by {chain['phase']}")
            break
        previous = flop

    # Close the chain on scan_out
    if not faults and previous is not None:
        found, count, text = common.trace_back(block.findBTerm(chain["scan_out"]).getNet(), common.pin_reached(previous, "QN"))
        inverters += count
        if not found or count % 2:
            faults.append(f"{chain['scan_out']} is driven by {text or f'{count} inverters'}, not by {previous.getName()}/QN")
    return faults, inverters


# Faults of a chain that runs through a hardened block
def check_block_chain(block, chain, inner):
    inst = find_inst(block, chain["block"])
    if inst is None:
        return [f"no instance {chain['block']}"]
    definitions = inner.get(inst.getMaster().getName())
    if definitions is None:
        return [f"{chain['block']} is a {inst.getMaster().getName()}, whose chains are not given"]
    own = {entry["index"]: entry for entry in definitions["chains"]}
    if chain["block_chain"] not in own:
        return [f"{inst.getMaster().getName()} has no chain {chain['block_chain']}"]
    faults = []
    if chain["length"] != own[chain["block_chain"]]["length"]:
        faults.append(f"length {chain['length']}, the block's chain has {own[chain['block_chain']]['length']}")
    shard = SHARD.search(inst.getName())
    expected = int(shard.group(1)) * len(own) + chain["block_chain"] if shard else None
    if expected is not None and chain["index"] != expected:
        faults.append(f"index {chain['index']}, where shard {shard.group(1)} chain {chain['block_chain']} is {expected}")
    scan_in = inst.findITerm(f"scan_in[{chain['block_chain']}]")
    scan_out = inst.findITerm(f"scan_out[{chain['block_chain']}]")
    port = block.findBTerm(chain["scan_out"])
    if scan_in is None or scan_out is None or port is None or block.findBTerm(chain["scan_in"]) is None:
        return faults + ["a scan port or block pin is missing"]
    faults += name_clashes(block, (chain["scan_in"], chain["scan_out"]))
    found, count, text = common.trace_back(scan_in.getNet(), common.port_reached(chain["scan_in"]))
    if not found or count % 2:
        faults.append(f"{chain['block']}/scan_in[{chain['block_chain']}] is driven by {text or f'{count} inverters'}, "
                      f"not by {chain['scan_in']}")
    found, count, text = common.trace_back(port.getNet(), common.pin_reached(inst, f"scan_out[{chain['block_chain']}]"))
    if not found or count % 2:
        faults.append(f"{chain['scan_out']} is driven by {text or f'{count} inverters'}, "
                      f"not by {chain['block']}/scan_out[{chain['block_chain']}]")
    return faults


def main(check):
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        raise RuntimeError("usage: chains.py DATABASE CHAINS.json [DATABASE CHAINS.json ...]")
    levels = []
    for database, definitions in zip(paths[0::2], paths[1::2]):
        block = common.open_block(check, database)
        text = read_definitions(check, definitions)
        if text["design"] != block.getName():
            raise RuntimeError(f"{definitions} is for {text['design']}, {database} holds {block.getName()}")
        levels.append((block, text))
    inner = {text["design"]: text for _, text in levels}

    lengths = []
    for block, text in levels:
        design = text["design"]
        owner, indices, through = {}, {}, {}

        # Chains that the level stitched
        for chain in text["chains"]:
            if chain["index"] in indices:
                check.judge(f"{design} chain {chain['index']}", False, "index listed twice")
            indices[chain["index"]] = chain
            if "block" in chain:
                through.setdefault(chain["block"], []).append(chain)
                continue
            faults, inverters = check_own_chain(block, chain, owner)
            lengths.append((chain["length"], f"{design} chain {chain['index']}"))
            figure = (f"{chain['length']} flops, phase {chain['phase']}, {chain['scan_in']} to {chain['scan_out']}"
                      + (f", {inverters} {'inverter' if inverters == 1 else 'inverters'} between stages" if inverters else ""))
            check.judge(f"{design} chain {chain['index']}", not faults,
                        figure + (f"; {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "") if faults else ""))

        # Chains through each hardened block, one line a block instance
        blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() in inner]
        for inst in sorted(blocks, key=lambda inst: inst.getName()):
            chains = [chain for name, entries in through.items() if common.plain(name) == common.plain(inst.getName())
                      for chain in entries]
            faults = [fault for chain in chains for fault in check_block_chain(block, chain, inner)]
            expected = {entry["index"] for entry in inner[inst.getMaster().getName()]["chains"]}
            listed = sorted(chain["block_chain"] for chain in chains)
            missing = sorted(expected - set(listed))
            if missing:
                faults.append(f"block chains {', '.join(map(str, missing))} are not listed")
            if len(listed) != len(set(listed)):
                faults.append("a block chain is listed twice")
            check.judge(f"{design} {common.plain(inst.getName())}", not faults,
                        f"{len(chains)} chains of {len(expected)} pass through, indices "
                        f"{min((chain['index'] for chain in chains), default='-')} to {max((chain['index'] for chain in chains), default='-')}"
                        + (f"; {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "") if faults else ""))
        for name in through:
            if any(common.plain(name) == common.plain(inst.getName()) for inst in blocks):
                continue
            inst = find_inst(block, name)
            reason = "is not in the layout" if inst is None else f"is a {inst.getMaster().getName()}, whose chains are not given"
            check.judge(f"{design} {common.plain(name)}", False, f"{len(through[name])} chains pass through it, but it {reason}")

        # Every scan flop in exactly one chain
        flops = [inst for inst in block.getInsts() if common.SCAN_FLOP.match(inst.getMaster().getName())]
        missed = [inst.getName() for inst in flops if inst.getName() not in owner]
        check.judge(f"{design} coverage", flops and not missed,
                    f"{len(owner)} of {len(flops)} scan flops are on a chain" + (f", {len(missed)} on none, as {missed[0]}" if missed else ""))

    # Lengths and balance over both levels
    if not lengths:
        raise RuntimeError("no chain is listed")
    longest, shortest = max(lengths), min(lengths)
    check.judge("length", longest[0] <= CHAIN_LIMIT, f"longest {longest[0]} flops ({longest[1]}), at most {CHAIN_LIMIT}")
    check.judge("balance", shortest[0] >= (1 - CHAIN_BALANCE) * longest[0],
                f"shortest {shortest[0]} flops ({shortest[1]}), {100 * shortest[0] / longest[0]:.1f}% of the longest, "
                f"at least {100 * (1 - CHAIN_BALANCE):g}%")


common.Check("chains").run(main)
