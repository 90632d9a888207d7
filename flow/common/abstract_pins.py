#!/usr/bin/env python3
"""Moves a block's own pin wires from the obstructions of its LEF abstract into the pins,
and writes its supply pins in pieces.

The abstract draws every wire of the block as an obstruction, the short stubs of the
pins' own nets too. Where the level above ends a wire on such a pin, the stub behind it
lies inside the wire's end-of-line keep-out and counts as another net. A shape on the
pin's layer that overlaps the pin, and no other pin, on the pin's own track, can only be
the pin's own stub, so it becomes part of the pin.

The supply pins are written in pieces of SUPPLY_PIECE_UM along their length, the pitch at
which the block's own M5 straps take current off them. The level above draws a block's
current at the centre of each of its supply pin shapes, and one shape per strap put all
of it at the middle of the strap."""

import re
import sys

SUPPLY_PIECE_UM = 5.4
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
BUCKET = 2.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def buckets(box):
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            yield bx, by


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Pin shapes (line index of the RECT, layer, box) and obstruction shapes by layer
    pins = []
    obstructions = {}
    section = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            section, pin = "pin", stripped.split()[1]
        elif stripped == "OBS":
            section = "obs"
        elif section == "obs" and stripped == "END":
            section = None
        elif section == "pin" and stripped == f"END {pin}":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if not match:
            continue
        box = tuple(float(value) for value in match.groups()[1:])
        if section == "pin":
            pins.append((index, pin, layer, box))
        elif section == "obs":
            obstructions.setdefault(layer, []).append((index, box))

    index_of = {}
    for layer, shapes in obstructions.items():
        grid = {}
        for number, (_, box) in enumerate(shapes):
            for key in buckets(box):
                grid.setdefault(key, []).append(number)
        index_of[layer] = grid

    # Obstruction shapes that overlap exactly one signal pin on its layer. The
    # obstructions of the lower layers and of the block's edges are merged regions that
    # cover several pins, and they stay.
    owners = {}
    for line_index, name, layer, box in pins:
        if layer not in obstructions or name in ("VDD", "VSS"):
            continue
        shapes = obstructions[layer]
        for key in buckets(box):
            for number in index_of[layer].get(key, ()):
                if overlaps(box, shapes[number][1]):
                    owners.setdefault((layer, number), set()).add(line_index)
    # Only a straight stub on the pin's own track is taken: its extent across the pin's
    # direction is the pin's. A jog or a merged region beside the pin may hold other nets'
    # metal, and a top wire that the router lets onto it shorted them (run eq_top-signoff-2).
    pin_boxes = {line_index: box for line_index, name, layer, box in pins}
    moved = {}
    for (layer, number), lines_of_pins in sorted(owners.items()):
        if len(lines_of_pins) != 1:
            continue
        line_index = next(iter(lines_of_pins))
        pin = pin_boxes[line_index]
        shape = obstructions[layer][number][1]
        vertical = pin[3] - pin[1] >= pin[2] - pin[0]
        across_pin = (pin[0], pin[2]) if vertical else (pin[1], pin[3])
        across_shape = (shape[0], shape[2]) if vertical else (shape[1], shape[3])
        if all(abs(a - b) < 1e-4 for a, b in zip(across_pin, across_shape)):
            moved.setdefault(line_index, []).append(obstructions[layer][number])
    removed = {shape_line for shapes in moved.values() for shape_line, _ in shapes}
    supply = {line_index: (layer, box) for line_index, name, layer, box in pins if name in ("VDD", "VSS")}
    output = []
    pieces = 0
    for index, line in enumerate(lines):
        if index in removed:
            continue
        if index in supply:
            indent = RECT.match(line).group(1)
            x_low, y_low, x_high, y_high = supply[index][1]
            horizontal = x_high - x_low >= y_high - y_low
            start, end = (x_low, x_high) if horizontal else (y_low, y_high)
            while start < end - 1e-6:
                stop = min(start + SUPPLY_PIECE_UM, end)
                box = (start, y_low, stop, y_high) if horizontal else (x_low, start, x_high, stop)
                output.append(indent + "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;")
                pieces += 1
                start = stop
            continue
        output.append(line)
        for shape_line, _ in moved.get(index, ()):
            indent = RECT.match(line).group(1)
            output.append(indent + lines[shape_line].strip())
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract: {len(removed)} obstruction shapes moved into {len(moved)} pin shapes, "
          f"{len(supply)} supply shapes written as {pieces} pieces")


if __name__ == "__main__":
    main()
