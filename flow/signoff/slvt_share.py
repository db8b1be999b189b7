# SLVT share at each level

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

SLVT_LIMIT = 0.35


def measure(check, database):
    block = common.open_block(check, database)

    # Hardened blocks and SRAMs are macros, so a top counts its own cells only
    cells = common.standard_cells(block)
    if not cells:
        raise RuntimeError(f"{database} holds no standard cell")
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    flavours = {suffix: sum(1 for inst in cells if inst.getMaster().getName().endswith(f"_{suffix}")) for suffix in ("L", "R")}
    share = slvt / len(cells)
    check.judge(f"{block.getName()} slvt", share <= SLVT_LIMIT,
                f"{slvt} of {len(cells)} cells are SLVT ({100 * share:.1f}%, at most {100 * SLVT_LIMIT:g}%); "
                f"LVT {flavours['L']}, RVT {flavours['R']}")


def main(check):
    check.each(sys.argv[1:], lambda database: measure(check, database))


common.Check("slvt_share").run(main)
