# Static IR drop map of the top, both rails side by side

import csv
import os

import pya

BIN = 2.0
GAP = 30.0
COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027]


def read_drops(path, reference):
    """Worst drop in mV in each bin of the die."""
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    bins = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(float(row["Voltage"]) - reference) * 1e3
            key = (int(x // BIN), int(y // BIN))
            bins[key] = max(bins.get(key, 0.0), drop)
    if not bins:
        raise RuntimeError(f"{path} holds no node")
    return bins


def main():
    supply = float(supply_volts)
    with open(die_outline) as stream:
        found = stream.readline().split()
    if len(found) != 5 or found[0] != "die":
        raise RuntimeError(f"{die_outline} does not begin with the die size")
    width = float(found[1])
    height = float(found[3])
    rails = {"VDD": read_drops(vdd_csv, supply), "VSS": read_drops(vss_csv, 0.0)}
    scale = max(max(bins.values()) for bins in rails.values())

    view = pya.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")

    def layer(number, colour, filled=True):
        found = layout.layer(number, 0)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
        return found

    levels = [layer(number + 1, colour) for number, colour in enumerate(COLOURS)]
    outline = layer(20, 0x000000, filled=False)
    bodies = layer(21, 0x808080, filled=False)
    labels = layer(22, 0x000000, filled=False)

    # Draw each rail's bins, the die and the tiles' L bodies
    bodies_boxes = []
    with open(tile_bodies) as stream:
        for line in stream:
            values = [float(value) for value in line.split()]
            if len(values) != 4:
                raise RuntimeError(f"unreadable line in {tile_bodies}: {line.strip()}")
            bodies_boxes.append(values)
    for offset, (rail, bins) in zip((0.0, width + GAP), rails.items()):
        for (column, row), drop in bins.items():
            level = min(len(levels) - 1, int(drop / scale * len(levels))) if scale > 0 else 0
            cell.shapes(levels[level]).insert(pya.DBox(offset + column * BIN, row * BIN,
                                                       offset + (column + 1) * BIN, (row + 1) * BIN))
        cell.shapes(outline).insert(pya.DPath([pya.DPoint(offset, 0), pya.DPoint(offset + width, 0),
                                               pya.DPoint(offset + width, height), pya.DPoint(offset, height),
                                               pya.DPoint(offset, 0)], 0.8))
        for x0, y0, x1, y1 in bodies_boxes:
            cell.shapes(bodies).insert(pya.DBox(offset + x0, y0, offset + x1, y1))
        worst = max(bins.values())
        cell.shapes(labels).insert(pya.DText(f"{rail} {title}: worst {worst:.2f} mV, {worst / supply / 10:.3f} %",
                                             offset, height + 8))

    # Draw the colour scale under the maps
    step = (2 * width + GAP) / len(levels)
    for number, found in enumerate(levels):
        cell.shapes(found).insert(pya.DBox(number * step, -28, (number + 1) * step - 4, -18))
        cell.shapes(labels).insert(pya.DText(f"{number * scale / len(levels):.2f} mV", number * step, -40))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "9")
    view.set_config("text-font", "0")
    view.select_cell(cell.cell_index(), index)
    view.max_hier()
    view.zoom_box(pya.DBox(-10, -55, 2 * width + GAP + 10, height + 25))
    view.save_image(output, 1400, 640)
    print(f"handoff: wrote {output}, worst VDD {max(rails['VDD'].values()):.2f} mV, VSS {max(rails['VSS'].values()):.2f} mV")


main()
