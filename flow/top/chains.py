"""Elbaite-TQ chain definitions"""

import json
import os
import re
import sys

import odb

TILE_MASTER = "tq_shard"


def plain(name):
    return name.replace("\\", "")


def fail(text):
    sys.exit(f"chains: {text}")


def upstream(net):
    """Walk from a net back through buffers, delay cells and inverters to the pin or port that drives it."""
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0]
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return driver
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def describe(pin):
    if pin is None:
        return "nothing"
    if isinstance(pin, odb.dbBTerm):
        return f"port {pin.getName()}"
    return f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}"


def is_pin(pin, inst_name, mterm):
    return isinstance(pin, odb.dbITerm) and pin.getInst().getName() == inst_name and pin.getMTerm().getName() == mterm


def check_own(block, chain):
    """Trace one of the top's own chains in the database, from its scan input to its scan output."""
    flops = chain["flops"]
    for position, name in enumerate(flops):
        inst = block.findInst(name)
        if inst is None:
            fail(f"chain {chain['index']}: no flop {name}")
        source = upstream(inst.findITerm("SI").getNet())
        if position == 0:
            if not isinstance(source, odb.dbBTerm) or source.getName() != chain["scan_in"]:
                fail(f"chain {chain['index']}: {plain(name)} takes its scan input from {describe(source)}")
        elif not is_pin(source, flops[position - 1], "QN"):
            fail(f"chain {chain['index']}: {plain(name)} takes its scan input from {describe(source)}")
    port = block.findBTerm(chain["scan_out"])
    driver = upstream(port.getNet()) if port is not None else None
    if not is_pin(driver, flops[-1], "QN"):
        fail(f"chain {chain['index']}: {chain['scan_out']} is driven by {describe(driver)}")


def tile_entries(block, tile_chains):
    """The chains that pass through each tile, traced from port to tile pin and back."""
    lengths = {chain["index"]: chain["length"] for chain in tile_chains["chains"]}
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                   key=lambda inst: int(re.search(r"\[(\d+)\\?\]", inst.getName())[1]))
    entries = []
    for inst in tiles:
        for inner, length in sorted(lengths.items()):
            source = upstream(inst.findITerm(f"scan_in[{inner}]").getNet())
            if not isinstance(source, odb.dbBTerm):
                fail(f"{plain(inst.getName())}/scan_in[{inner}] is driven by {describe(source)}")
            outputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")]
            sink = next((bterm for bterm in outputs if is_pin(upstream(bterm.getNet()), inst.getName(), f"scan_out[{inner}]")), None)
            if sink is None:
                fail(f"{plain(inst.getName())}/scan_out[{inner}] reaches no port")
            index = int(re.search(r"\[(\d+)\]", source.getName())[1])
            if sink.getName() != f"scan_out[{index}]":
                fail(f"{plain(inst.getName())} chain {inner} enters at {source.getName()} and leaves at {sink.getName()}")
            entries.append({"index": index, "scan_in": source.getName(), "scan_out": sink.getName(),
                            "block": plain(inst.getName()), "block_chain": inner, "length": length})
    return entries


def main():
    build = os.environ["TOP_BUILD"]
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(build, "final", "6_final.odb"))
    block = database.getChip().getBlock()

    with open(os.path.join(build, "reports", "5_2_own_chains.json")) as stream:
        own = json.load(stream)["chains"]
    tile_path = os.environ["TOP_TILE_CHAINS"]
    if not os.path.exists(tile_path):
        fail(f"no tile chain definitions {tile_path}")
    with open(tile_path) as stream:
        tile_chains = json.load(stream)

    for chain in own:
        check_own(block, chain)
    print(f"top: traced {len(own)} own chains on the final database")
    entries = tile_entries(block, tile_chains)
    print(f"top: traced {len(entries)} tile chains from their ports to the tiles")

    chains = sorted(entries + [dict(chain, flops=[plain(name) for name in chain["flops"]]) for chain in own],
                    key=lambda chain: chain["index"])
    indices = [chain["index"] for chain in chains]
    if indices != list(range(len(chains))):
        fail(f"chain indices are not 0 to {len(chains) - 1}")
    path = os.path.join(build, "views", "elbaite_tq.chains.json")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        json.dump({"design": "elbaite_tq", "chains": chains}, stream, indent=1)
        stream.write("\n")
    print(f"top: wrote {len(chains)} chain definitions to {path}")


main()
