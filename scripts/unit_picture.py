# Placement picture of a level's DEF with its units in colours (klayout -b -r)

import os
import re

import pya

# Units by level, drawn in this order. A unit takes the cells whose instance name
# matches "cells", or whose master matches "masters". "fill" units are drawn as
# placed, "outline" units as a frame with the instance name, "mark" units as a square
# frame around each cell, since a single gate would be lost among the others. A cell
# that matches nothing is drawn in grey as one of the other cells.
LEVELS = {
    "eq_channel": {
        "units": [
            ("input register", "u_chan_input", "#9c755f", "fill", r"u_chan_input\.", None),
            ("echo canceller", "u_echo_canceller", "#f28e2b", "fill", r"u_echo_canceller\.", None),
            ("butterfly FIR", "u_butterfly_fir", "#4e79a7", "fill", r"u_butterfly_fir\.", None),
            ("error unit", "u_error_unit", "#e15759", "fill", r"u_error_unit\.", None),
            ("tap update", "u_tap_update", "#59a14f", "fill", r"u_tap_update\.", None),
            ("adaptation control", "u_adapt_control", "#b07aa1", "fill", r"u_adapt_control\.", None),
            ("window FIFO", "u_tx_window_fifo", "#edc948", "fill", r"u_tx_window_fifo\.", None),
            ("registers", "u_chan_regs", "#76b7b2", "fill", r"u_chan_regs\.", None),
            ("regional clock gates", "u_*_gate", "#000000", "mark", r"u_\w+_gate\.", None),
        ],
        "edges": {
            "south": "south: ADC inputs, clk_rx",
            "north": "north: soft-symbol outputs",
            "east": "east: window, clk_tx, registers, scan",
        },
    },
    "eq_top": {
        "units": [
            ("partitions", "eq_channel", "#404040", "outline", None, r"eq_channel$"),
            ("history SRAMs", "fakeram_256x64", "#4e79a7", "fill", None, r"fakeram"),
            ("transmit history logic", "u_tx_history", "#f28e2b", "fill", r"g_channel\[\d\]\.u_tx_history\.", None),
            ("register bridges", "u_reg_bridge", "#b07aa1", "fill", r"g_channel\[\d\]\.u_reg_bridge\.", None),
            ("AXI4-Lite, registers", "u_axi_lite_slave, u_top_regs", "#e15759", "fill",
             r"u_(axi_lite_slave|top_regs)\.", None),
            ("ADC port registers", "adcN_*", "#59a14f", "fill", r"adc_", None),
            ("soft-symbol port registers", "softN_*", "#edc948", "fill", r"soft_", None),
            ("transmit-symbol port registers", "txsN_*", "#9c755f", "fill", r"txs_", None),
            ("port buffers", "input*, output*", "#76b7b2", "fill", r"(input|output)\d+$", None),
            ("clock muxes, divider, channel gates", "", "#000000", "mark",
             r"(u_clock_div2|u_tx_clock_mux|u_cfg_clock_mux|g_rx_root\[\d\]\.u_rx_clock_mux"
             r"|g_channel\[\d\]\.u_tx_gate)\.", None),
        ],
        "edges": {
            "south": "south: ADC inputs, clk_rx0 to clk_rx3",
            "north": "north: soft-symbol outputs",
            "east": "east: clk_tx, transmit symbols, AXI4-Lite",
            "west": "west: scan",
        },
    },
}
OTHER_COLOUR = "#d0d0d0"
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Sizes in pixels. A character of the text font takes about 0.8 of its size across.
TEXT_PX = 15
MARGIN_PX = 3 * TEXT_PX
LINE_PX = 2 * TEXT_PX
CHARACTER = 0.8


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """The design name, die box in um and the placed components of a DEF."""
    design = None
    scale = 1000.0
    die = None
    components = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                break
        statement = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                components.append(component(statement, scale))
                statement = []
    if design is None or die is None:
        raise RuntimeError(f"unit picture: {path} has no DESIGN or DIEAREA")
    return design, die, [entry for entry in components if entry]


def component(words, scale):
    name = words[1].replace("\\", "")
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return name, master, float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5]
    return None


def colour(text):
    return int(text[1:], 16)


class Picture:
    def __init__(self, um_per_px):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.scale = um_per_px
        self.layers = []

    def layer(self, fill, frame, width=1, solid=True):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame, width, solid))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

    def text(self, layer, text, x, y, px=TEXT_PX, angle=0, anchor="left"):
        label = pya.DText(text, pya.DTrans(angle // 90, False, x, y))
        label.size = px * self.scale
        label.halign = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter}[anchor]
        label.valign = pya.VAlign.VAlignBottom
        self.cell.shapes(layer).insert(label)

    def save(self, path, box, width, height):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line_width, solid in self.layers:
            properties = pya.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = 0 if solid else 1
            properties.transparent = not solid
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.set_config("cell-box-visible", "false")
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def main():
    def_path = os.environ["PICTURE_DEF"]
    png_path = os.environ["PICTURE_PNG"]
    run = os.environ.get("PICTURE_RUN", "")
    width_px = int(os.environ.get("PICTURE_WIDTH", "1400"))
    sizes = macro_sizes(os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split())

    design, die, components = read_def(def_path)
    if design not in LEVELS:
        raise RuntimeError(f"unit picture: no units are defined for {design}")
    level = LEVELS[design]
    units = level["units"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # Cells by unit
    members = [[] for _ in units]
    others = []
    unknown = set()
    for name, master, x, y, orientation in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed = (name, x, y, x + width, y + height)
        for index, (_, _, _, _, cells, masters) in enumerate(units):
            if (cells and re.match(cells, name)) or (masters and re.match(masters, master)):
                members[index].append(placed)
                break
        else:
            others.append(placed)
    if unknown:
        raise RuntimeError(f"unit picture: no LEF size for {', '.join(sorted(unknown))}")
    empty = [label for (label, *_), placed in zip(units, members) if not placed]
    if empty:
        raise RuntimeError(f"unit picture: no cells found for {', '.join(empty)}")

    # Legend below the die, in two columns
    title = f"{design}, {os.path.basename(def_path)}" + (f", run {run}" if run else "") + ", drawn by scripts/unit_picture.py"
    entries = [f"other cells (buffers, clock tree, remapped), {len(others):,}"]
    entries += [f"{label} ({names}), {len(placed):,}" if names else f"{label}, {len(placed):,}"
                for (label, names, *_), placed in zip(units, members)]
    rows = (len(entries) + 1) // 2
    scale = die_width / (width_px - 2 * MARGIN_PX)
    height_px = int(die_height / scale + 2 * MARGIN_PX + (rows + 2) * LINE_PX)
    picture = Picture(scale)
    margin = MARGIN_PX * scale
    line = LINE_PX * scale
    text_layer = picture.layer(colour("#ffffff"), colour("#ffffff"))
    frame_layer = picture.layer(colour("#000000"), colour("#000000"), width=1, solid=False)

    # Cells
    other_layer = picture.layer(colour(OTHER_COLOUR), colour(OTHER_COLOUR))
    for _, x0, y0, x1, y1 in others:
        picture.box(other_layer, x0, y0, x1, y1)
    swatches = [other_layer]
    for (label, names, hue, style, _, _), placed in zip(units, members):
        if style == "fill":
            layer = picture.layer(colour(hue), colour(hue))
            for _, x0, y0, x1, y1 in placed:
                picture.box(layer, x0, y0, x1, y1)
        elif style == "outline":
            layer = picture.layer(colour(hue), colour(hue), width=3, solid=False)
            for name, x0, y0, x1, y1 in placed:
                picture.box(layer, x0, y0, x1, y1)
                picture.text(text_layer, name, (x0 + x1) / 2, (y0 + y1) / 2, px=2 * TEXT_PX, anchor="centre")
        else:
            layer = picture.layer(colour(hue), colour(hue), width=2, solid=False)
            half = 0.6 * TEXT_PX * scale
            for _, x0, y0, x1, y1 in placed:
                picture.box(layer, (x0 + x1) / 2 - half, (y0 + y1) / 2 - half, (x0 + x1) / 2 + half, (y0 + y1) / 2 + half)
        swatches.append(layer)
    picture.box(frame_layer, die[0], die[1], die[2], die[3])

    # Edges
    edges = level["edges"]
    gap = 0.5 * TEXT_PX * scale
    if "south" in edges:
        picture.text(text_layer, edges["south"], (die[0] + die[2]) / 2, die[1] - gap - TEXT_PX * scale, anchor="centre")
    if "north" in edges:
        picture.text(text_layer, edges["north"], (die[0] + die[2]) / 2, die[3] + gap, anchor="centre")
    if "east" in edges:
        picture.text(text_layer, edges["east"], die[2] + gap + TEXT_PX * scale, (die[1] + die[3]) / 2, angle=90,
                     anchor="centre")
    if "west" in edges:
        picture.text(text_layer, edges["west"], die[0] - gap, (die[1] + die[3]) / 2, angle=90, anchor="centre")

    # Legend
    swatch = TEXT_PX * scale
    column_width = (max(len(text) for text in entries[:rows]) * CHARACTER + 4) * TEXT_PX * scale
    top = die[1] - margin - line
    positions = [(die[0] + (index // rows) * column_width, top - (index % rows) * line) for index in range(len(entries))]
    title_at = (die[0], top - rows * line - 0.5 * line)
    picture.text(text_layer, title, *title_at)
    for (x, y), text, layer in zip(positions, entries, swatches):
        picture.box(layer, x, y, x + swatch, y + swatch)
        picture.text(text_layer, text, x + 1.6 * swatch, y)

    left = die[0] - margin
    bottom = die[3] + margin - height_px * scale
    box = pya.DBox(left, bottom, left + width_px * scale, die[3] + margin)
    picture.save(png_path, box, width_px, height_px)
    print(f"unit picture: {png_path} written, {width_px} x {height_px} px")


main()
