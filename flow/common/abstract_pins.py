#!/usr/bin/env python3
"""Moves a block's own pin wires from the obstructions of its LEF abstract into the pins,
writes its supply pins in pieces and adds its cuts beside the pins as obstructions.

The abstract draws every wire of the block as an obstruction, the short stubs of the
pins' own nets too. Where the level above ends a wire on such a pin, the stub behind it
lies inside the wire's end-of-line keep-out and counts as another net. A shape on the
pin's layer that overlaps the pin, and no other pin, on the pin's own track, can only be
the pin's own stub, so it becomes part of the pin, but only as far as the pin's own net
draws metal along the track. The writer merges shapes that lie closer than its bloat, so
one rectangle can hold the stub, the gap after it and another net's wire further along
(run eq_top-signoff-3: the level above landed a via in such a gap, on no metal, and LVS
found the pin open). The part past the net's own metal stays an obstruction.

The supply pins are written in pieces of SUPPLY_PIECE_UM along their length, the pitch at
which the block's own M5 straps take current off them. The level above draws a block's
current at the centre of each of its supply pin shapes, and one shape per strap put all
of it at the middle of the strap.

The abstract has no cut layers. The block's own cuts within CUT_REACH_UM of a signal pin
or of the edge are added as cut obstructions, from the list that abstract.tcl writes of
the cuts in a band along the edge. Without them the level above put its via on a pin
24 nm from the block's via under the pin (run eq_top-signoff-2, V4.S.1-2-3).

The writer's bloat also fills the gap between a pin's inner end and the metal beyond it,
so an obstruction touches the pin's end, and sign-off's routing check of the level above
finds the pin's net inside its own end-of-line keep-out (run eq_top-signoff-8, six M5
markers at adc_x_i[9]). The block's own routing check holds its real metal out of that
keep-out, so the part of the keep-out in front of each signal pin's inner end is cut out of
the obstructions of the pin's layer, unless the pin net's own metal runs on into it (a
jog, where the pin's end is no end of line). An obstruction that overlaps the pin stays
whole: cut back beside the pin, it faced the pin at 25 nm with a width that asks for
72 nm (three spacing markers in a trial on the same top).

Where pins lie on neighbouring tracks along an edge, the writer draws the pins and the
gaps between them as one obstruction as deep as the pins, which each wire of the level
above that lands on one of those pins overlaps. The top's router check found a spacing
marker there (closure-22). Such a strip is drawn again from the metal that lies in it,
from the list that abstract.tcl writes of every net's metal near the edge. So is such a
region that lies within the pins' depth without reaching the edge: the bloat of a wire
that ends just short of the pins' inner ends joins across their tracks into a sliver
inside the pins, which faced the ends of the level above's wires on those pins (run
eq_top-signoff-12, 12 M4 end-of-line markers at txw_sym[5] and scan_out[5])."""

import re
import sys

SUPPLY_PIECE_UM = 5.4
# A via of the level above on a pin or beside the edge reaches a cut width plus the cut
# spacing (24 + 34 nm on V4), and the first track inside the edge, which the abstract
# leaves open, adds one more cut width.
CUT_REACH_UM = 0.1
# End-of-line keep-outs (the technology LEF's LEF58_EOLKEEPOUT of M4 and M5: EXTENSION
# 0.048 backward, 0.02425 beside, 0.048 forward): (beside, forward). Only the part in front
# of the end is cut. The window is rounded out to the LEF's 0.001 um grid and reaches one
# grid step further forward, so that what stays does not touch it. M5's rule holds along
# the whole end, so the block's routing check keeps every other net out of the window. M4's
# holds at the corners only, so the metal of other nets inside the window is drawn again
# from the edge list, and a window deeper than that list's band is not cut.
EOL_KEEPOUT_UM = {"M4": (0.02425, 0.048), "M5": (0.02425, 0.048)}
CORNER_ONLY = {"M4"}
LEF_GRID_UM = 0.001
# A stub that only abuts the pin's inner end is taken like one that overlaps it: left
# an obstruction, it faced the end of the level above's wire on the pin (run
# eq_top-signoff-11, 47 M4 end-of-line markers at the partitions' east and west pins).
TOUCH_UM = 0.0005
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
BUCKET = 2.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def along_grown(box, amount):
    """The box lengthened by amount at both ends, along its longer side."""
    if box[3] - box[1] >= box[2] - box[0]:
        return (box[0], box[1] - amount, box[2], box[3] + amount)
    return (box[0] - amount, box[1], box[2] + amount, box[3])


def buckets(box):
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            yield bx, by


def near(box, other, reach):
    return (box[0] - reach < other[2] and other[0] - reach < box[2]
            and box[1] - reach < other[3] and other[1] - reach < box[3])


def read_own(path):
    """{(pin, layer): [box, ...]} of each signal pin net's own metal, from abstract.tcl."""
    own = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                sys.exit(f"abstract: unparsed line in {path}: {line!r}")
            own.setdefault((words[0], words[1]), []).append(tuple(float(value) for value in words[2:]))
    if not own:
        sys.exit(f"abstract: {path} lists no pin metal")
    return own


def own_span(pin, boxes, vertical):
    """The stretch along the pin's track, from the pin on, that the pin's net covers with
    its own metal across the track's whole width: (low, high), or None."""
    across = (0, 2) if vertical else (1, 3)
    along = (1, 3) if vertical else (0, 2)
    spans = sorted((box[along[0]], box[along[1]]) for box in boxes
                   if box[across[0]] <= pin[across[0]] + 1e-4 and box[across[1]] >= pin[across[1]] - 1e-4)
    low, high = pin[along[0]], pin[along[1]]
    grown = True
    while grown:
        grown = False
        for start, stop in spans:
            if start <= high + 1e-4 and stop >= low - 1e-4 and (start < low - 1e-4 or stop > high + 1e-4):
                low, high = min(low, start), max(high, stop)
                grown = True
    return low, high


def split_along(box, span, vertical):
    """The part of box inside span along the track, and the parts outside it."""
    low_index, high_index = (1, 3) if vertical else (0, 2)
    inside_low, inside_high = max(box[low_index], span[0]), min(box[high_index], span[1])

    def part(low, high):
        piece = list(box)
        piece[low_index], piece[high_index] = low, high
        return tuple(piece)

    inside = part(inside_low, inside_high) if inside_high - inside_low > 1e-4 else None
    outside = []
    if inside is None:
        return None, [box]
    if inside_low - box[low_index] > 1e-4:
        outside.append(part(box[low_index], inside_low))
    if box[high_index] - inside_high > 1e-4:
        outside.append(part(inside_high, box[high_index]))
    return inside, outside


def subtract(box, window):
    """The parts of box outside window, as up to four boxes."""
    if not overlaps(box, window):
        return [box]
    x_low, y_low, x_high, y_high = box
    parts = []
    if window[1] > y_low:
        parts.append((x_low, y_low, x_high, window[1]))
    if window[3] < y_high:
        parts.append((x_low, window[3], x_high, y_high))
    middle_low, middle_high = max(y_low, window[1]), min(y_high, window[3])
    if window[0] > x_low:
        parts.append((x_low, middle_low, window[0], middle_high))
    if window[2] < x_high:
        parts.append((window[2], middle_low, x_high, middle_high))
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def keepout_window(pin, layer, width, height):
    """The end-of-line keep-out in front of the inner end of a pin shape, or None."""
    if layer not in EOL_KEEPOUT_UM:
        return None
    beside, forward = EOL_KEEPOUT_UM[layer]
    forward += LEF_GRID_UM

    def out_low(value):
        return round(((value + 1e-9) // LEF_GRID_UM) * LEF_GRID_UM, 4)

    def out_high(value):
        return round(-((-value + 1e-9) // LEF_GRID_UM) * LEF_GRID_UM, 4)

    x_low, y_low, x_high, y_high = pin
    if y_high - y_low >= x_high - x_low:
        across = (out_low(x_low - beside), out_high(x_high + beside))
        if y_low < height - y_high:
            return (across[0], y_high, across[1], out_high(y_high + forward))
        return (across[0], out_low(y_low - forward), across[1], y_low)
    across = (out_low(y_low - beside), out_high(y_high + beside))
    if x_low < width - x_high:
        return (x_high, across[0], out_high(x_high + forward), across[1])
    return (out_low(x_low - forward), across[0], x_low, across[1])


def read_edge_metal(path):
    """The band's depth and [(kind, layer, box)] of every net's metal near the edge, from
    abstract.tcl; kind is 'net', or 'pin:NAME' for a signal pin's own net."""
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 2 or header[0] != "band":
            sys.exit(f"abstract: {path} does not begin with the band line")
        metal = []
        for line in handle:
            words = line.split()
            if len(words) != 6:
                sys.exit(f"abstract: unparsed line in {path}: {line!r}")
            metal.append((words[0], words[1], tuple(float(value) for value in words[2:])))
    return float(header[1]), metal


def edge_depth(box, width, height):
    """The edge that a box touches and how deep it reaches from it, or None."""
    touching = [(box[0], box[2]), (box[1], box[3]), (width - box[2], width - box[0]),
                (height - box[3], height - box[1])]
    for side, (near_side, far_side) in enumerate(touching):
        if abs(near_side) < 1e-4:
            return side, far_side
    return None


def edge_band(box, width, height):
    """The edge that a box lies nearest and how deep its far side reaches from it."""
    far_sides = [box[2], box[3], width - box[0], height - box[1]]
    side = min(range(4), key=lambda index: far_sides[index])
    return side, far_sides[side]


def read_cuts(path):
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 2 or header[0] != "band":
            sys.exit(f"abstract: {path} does not begin with the band line")
        cuts = []
        for line in handle:
            layer, *values = line.split()
            cuts.append((layer, tuple(float(value) for value in values)))
    return float(header[1]), cuts


def main():
    source, cut_list, own_list, edge_list, target = sys.argv[1:6]
    with open(source) as handle:
        lines = handle.read().split("\n")
    band, cuts = read_cuts(cut_list)
    own = read_own(own_list)
    band_metal, edge_metal = read_edge_metal(edge_list)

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

    size = next(line.split() for line in lines if line.strip().startswith("SIZE "))
    width, height = float(size[1]), float(size[3])
    index_of = {}
    for layer, shapes in obstructions.items():
        grid = {}
        for number, (_, box) in enumerate(shapes):
            for key in buckets(box):
                grid.setdefault(key, []).append(number)
        index_of[layer] = grid

    # Obstruction shapes that overlap exactly one signal pin on its layer. The
    # obstructions of the lower layers and of the block's edges are merged regions that
    # cover several pins: they stay here, and the strips along an edge are drawn again
    # further down.
    owners = {}
    for line_index, name, layer, box in pins:
        if layer not in obstructions or name in ("VDD", "VSS"):
            continue
        shapes = obstructions[layer]
        reach = along_grown(box, TOUCH_UM)
        for key in buckets(reach):
            for number in index_of[layer].get(key, ()):
                if overlaps(reach, shapes[number][1]):
                    owners.setdefault((layer, number), set()).add(line_index)
    # Only a straight stub on the pin's own track is taken: its extent across the pin's
    # direction is the pin's. A jog or a merged region beside the pin may hold other nets'
    # metal, and a top wire that the router lets onto it shorted them (run eq_top-signoff-2).
    pin_of = {line_index: (name, layer, box) for line_index, name, layer, box in pins}
    moved = {}
    kept = {}
    clipped = 0
    for (layer, number), lines_of_pins in sorted(owners.items()):
        if len(lines_of_pins) != 1:
            continue
        line_index = next(iter(lines_of_pins))
        name, _, pin = pin_of[line_index]
        shape_line, shape = obstructions[layer][number]
        vertical = pin[3] - pin[1] >= pin[2] - pin[0]
        across_pin = (pin[0], pin[2]) if vertical else (pin[1], pin[3])
        across_shape = (shape[0], shape[2]) if vertical else (shape[1], shape[3])
        if not all(abs(a - b) < 1e-4 for a, b in zip(across_pin, across_shape)):
            continue
        if (name, layer) not in own:
            sys.exit(f"abstract: no metal of pin {name} on {layer} in {own_list}")
        inside, outside = split_along(shape, own_span(pin, own[(name, layer)], vertical), vertical)
        if inside is None:
            continue
        moved.setdefault(line_index, []).append(inside)
        kept[shape_line] = outside
        clipped += bool(outside)

    # End-of-line keep-outs in front of the pins' inner ends, cut out of the obstructions
    windows = {}
    jogs = []
    for line_index, name, layer, box in pins:
        if name in ("VDD", "VSS") or layer not in EOL_KEEPOUT_UM:
            continue
        whole = box
        for piece in moved.get(line_index, ()):
            whole = (min(whole[0], piece[0]), min(whole[1], piece[1]),
                     max(whole[2], piece[2]), max(whole[3], piece[3]))
        window = keepout_window(whole, layer, width, height)
        if any(overlaps(window, metal) for metal in own.get((name, layer), ())):
            jogs.append(name)
            continue
        if layer in CORNER_ONLY and min(window[2], window[3], width - window[0], height - window[1]) > band_metal:
            continue
        windows.setdefault(layer, []).append((window, [box] + moved.get(line_index, []), name))
    moved_shapes = len(kept)

    # Strips along an edge, no deeper than the pins in them, that cover several pins and
    # the gaps between them, drawn again from the metal that lies in them: other nets' metal
    # as it is, and a pin net's own metal where its pin does not already draw it.
    pin_boxes = {}
    for line_index, name, layer, box in pins:
        pin_boxes.setdefault((name, layer), []).append(box)
    strips = 0
    strip_pieces = 0
    for (layer, number), lines_of_pins in sorted(owners.items()):
        if len(lines_of_pins) < 2:
            continue
        shape_line, shape = obstructions[layer][number]
        side, depth = edge_band(shape, width, height)
        pin_depths = [edge_depth(pin_of[index][2], width, height) for index in lines_of_pins]
        if any(found is None or found[0] != side for found in pin_depths):
            continue
        if depth > max(found[1] for found in pin_depths) + 1e-4:
            continue
        if depth > band_metal:
            sys.exit(f"abstract: the strip {shape} reaches deeper than the {band_metal} um band of the edge metal")
        pieces = []
        for kind, metal_layer, metal in edge_metal:
            if metal_layer != layer or not overlaps(metal, shape):
                continue
            inside = (max(metal[0], shape[0]), max(metal[1], shape[1]),
                      min(metal[2], shape[2]), min(metal[3], shape[3]))
            parts = [inside]
            if kind.startswith("pin:"):
                for pin_box in pin_boxes.get((kind[4:], layer), ()):
                    parts = [part for piece in parts for part in subtract(piece, pin_box)]
            pieces += [part for part in parts if part not in pieces]
        kept[shape_line] = pieces
        strips += 1
        strip_pieces += len(pieces)
    carved = 0
    for layer, shapes in obstructions.items():
        for shape_line, shape in shapes:
            boxes = kept.get(shape_line, [shape])
            for window, pin_shapes, pin_name in windows.get(layer, ()):
                if any(overlaps(box, pin_shape) for box in boxes for pin_shape in pin_shapes):
                    continue
                cut = [part for box in boxes for part in subtract(box, window)]
                if layer in CORNER_ONLY and cut != boxes:
                    for kind, metal_layer, metal in edge_metal:
                        if metal_layer != layer or kind == f"pin:{pin_name}":
                            continue
                        for box in boxes:
                            if overlaps(box, metal) and overlaps(window, metal):
                                piece = (max(box[0], metal[0], window[0]), max(box[1], metal[1], window[1]),
                                         min(box[2], metal[2], window[2]), min(box[3], metal[3], window[3]))
                                if piece not in cut:
                                    cut.append(piece)
                boxes = cut
            if boxes != kept.get(shape_line, [shape]):
                kept[shape_line] = boxes
                carved += 1
    removed = set(kept)

    # Cuts beside the signal pins, stubs included, and beside the edge
    signal_shapes = [box for line_index, name, layer, box in pins if name not in ("VDD", "VSS")]
    signal_shapes += [box for shapes in moved.values() for box in shapes]
    for box in signal_shapes:
        if min(box[2], box[3], width - box[0], height - box[1]) > band - CUT_REACH_UM:
            sys.exit(f"abstract: a pin shape at {box} lies deeper than the {band} um band of the cut list")
    pin_grid = {}
    for number, box in enumerate(signal_shapes):
        reach = (box[0] - CUT_REACH_UM, box[1] - CUT_REACH_UM, box[2] + CUT_REACH_UM, box[3] + CUT_REACH_UM)
        for key in buckets(reach):
            pin_grid.setdefault(key, []).append(number)
    kept_cuts = {}
    for layer, box in cuts:
        beside_edge = min(box[0], box[1], width - box[2], height - box[3]) < CUT_REACH_UM
        beside_pin = any(near(box, signal_shapes[number], CUT_REACH_UM)
                         for key in buckets(box) for number in pin_grid.get(key, ()))
        if beside_edge or beside_pin:
            kept_cuts.setdefault(layer, set()).add(box)
    obstruction_start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    obstruction_end = next(index for index in range(obstruction_start, len(lines)) if lines[index].strip() == "END")
    supply = {line_index: (layer, box) for line_index, name, layer, box in pins if name in ("VDD", "VSS")}
    output = []
    pieces = 0
    for index, line in enumerate(lines):
        if index in removed:
            indent = RECT.match(line).group(1)
            for box in kept[index]:
                output.append(indent + "RECT  " + " ".join(f"{value:.4f}" for value in box) + " ;")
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
        if index == obstruction_end:
            for layer, boxes in sorted(kept_cuts.items()):
                output.append(f"    LAYER {layer} ;")
                for box in sorted(boxes):
                    output.append("     RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;")
        output.append(line)
        for box in moved.get(index, ()):
            indent = RECT.match(line).group(1)
            output.append(indent + "RECT  " + " ".join(f"{value:.4f}" for value in box) + " ;")
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract: {moved_shapes} obstruction shapes moved into {len(moved)} pin shapes, "
          f"{clipped} of them cut back to the pin net's own metal, "
          f"{strips} edge strips over several pins drawn again as {strip_pieces} shapes of metal in them, "
          f"{carved} obstruction shapes cut by the end-of-line keep-outs of "
          f"{sum(len(found) for found in windows.values())} pins ({len(jogs)} pins end in a jog of their own net: {' '.join(jogs) or 'none'}), "
          f"{len(supply)} supply shapes written as {pieces} pieces, "
          f"{sum(len(boxes) for boxes in kept_cuts.values())} of {len(cuts)} edge-band cuts kept as obstructions")


if __name__ == "__main__":
    main()
