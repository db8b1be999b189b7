# Hold buffer share of the tile

import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

HOLD_LIMIT = 0.08

# repair_timing -hold names every buffer it inserts holdN, in either mode's pass
HOLD_NAME = re.compile(r"hold\d+")


def main(check):
    (database,) = common.arguments(1, "hold_buffers.py DATABASE")
    block = common.open_block(check, database)

    cells = common.standard_cells(block)
    if not cells:
        raise RuntimeError(f"{database} holds no standard cell")
    total = common.area_um2(cells, block)

    buffers = [inst for inst in cells if HOLD_NAME.fullmatch(inst.getName())]
    strays = [inst.getName() for inst in buffers if common.repeater_kind(inst.getMaster().getName()) != "buffer"]
    if strays:
        raise RuntimeError(f"{len(strays)} cells named like hold buffers are no buffers, as {strays[0]}")
    area = common.area_um2(buffers, block)
    masters = collections.Counter(inst.getMaster().getName() for inst in buffers)
    check.say(f"{len(cells)} standard cells of {total:.1f} um2, fill, decap and taps left out")
    if masters:
        check.say("hold buffers by master: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    else:
        check.say("no hold buffer found, as in a layout before hold repair")

    share = area / total
    check.judge("hold_buffers", share < HOLD_LIMIT,
                f"{len(buffers)} hold buffers of {area:.1f} um2, {100 * share:.2f}% of the cell area (under {100 * HOLD_LIMIT:g}%)")


common.Check("hold_buffers").run(main)
