# Tile utilization of the L

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

UTILIZATION = 0.58
TOLERANCE = 0.02


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def main(check):
    (database,) = common.arguments(1, "utilization.py DATABASE")
    block = common.open_block(check, database)
    units = block.getDbUnitsPerMicron()

    # Take the L from the die polygon
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    if len(points) != 6:
        raise RuntimeError(f"the die is not an L ({len(points)} vertices)")
    l_area = polygon_area(points) / units**2
    die = block.getDieArea()
    box_area = die.dx() * die.dy() / units**2
    check.say(f"L of {l_area:.1f} um2 in a {die.dx() / units:.3f} x {die.dy() / units:.3f} um box, "
              f"notch {100 * (1 - l_area / box_area):.1f}% of the box")

    # Count every cell but fill, decap and taps
    cells = common.standard_cells(block)
    physical = [inst for inst in block.getInsts() if common.is_physical(inst.getMaster())]
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        raise RuntimeError(f"{len(unplaced)} cells are not placed, as {unplaced[0]}")
    area = common.area_um2(cells, block)
    check.say(f"{len(physical)} fill, decap and tap cells of {common.area_um2(physical, block):.1f} um2 left out")

    utilization = area / l_area
    check.judge("utilization", abs(utilization - UTILIZATION) <= TOLERANCE,
                f"{len(cells)} cells, {area:.1f} um2, {100 * utilization:.1f}% of the L "
                f"(target {100 * UTILIZATION:g}% within {100 * TOLERANCE:g} points)")


common.Check("utilization").run(main)
