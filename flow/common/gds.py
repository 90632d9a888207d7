#!/usr/bin/env python3
"""GDS of a routed level: its DEF merged in KLayout with the cells' own layouts, cells kept as instances."""

import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(tech_file):
    """The LEF/DEF layer map of a KLayout technology file: {LEF layer: (GDS layer, datatype)}."""
    text = ElementTree.parse(tech_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    if not layers:
        sys.exit(f"gds: no LEF/DEF layer map in {tech_file}")
    return layers


def main():
    routed_def = os.environ["ROUTED_DEF"]
    gds_out = os.environ["GDS_OUT"]
    cell_layouts = os.environ["GDS_FILES"].split()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF and layout paths are made absolute. Relative ones, or those of the technology
    # file, would count from the DEF's folder, and a DEF from elsewhere would lose its vias
    # or blocks with only a warning.
    config.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split()]
    config.read_lef_with_def = False
    layers = lefdef_layer_map(os.environ["KLAYOUT_TECH"])
    config.layer_map = db.LayerMap.from_string(
        "\n".join(f"{name} : {number}/{datatype}" for name, (number, datatype) in layers.items()))
    config.macro_layout_files = [os.path.abspath(path) for path in cell_layouts]
    # Cells come from their own layouts (the LEF's FOREIGN names), never from LEF geometry.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(routed_def, options)
    top = layout.top_cell()

    # The DEF's pin shapes are metal, but the layer map streams them to the pin datatype
    # alone. Where a wire covers the pin that is enough; a port that nothing inside uses
    # (the top's low AXI address bits) has no wire, and its LEF pin would then lie on no
    # metal of the GDS. Each part of a pin shape that no wire of the top cell covers is
    # drawn on its layer's drawing datatype too.
    drawn_pins = 0
    for name, (number, datatype) in layers.items():
        if not name.endswith(".PIN") or name[:-4] not in layers:
            continue
        pin_index = layout.find_layer(number, datatype)
        if pin_index is None:
            continue
        pin_shapes = db.Region(top.shapes(pin_index))
        if pin_shapes.is_empty():
            continue
        metal = layout.layer(*layers[name[:-4]])
        bare = pin_shapes - db.Region(top.shapes(metal))
        drawn_pins += bare.count()
        top.shapes(metal).insert(bare)

    # Checks
    # Macros that have no layout in the kit (GDS_EMPTY_CELLS, such as fakeram_*) stay empty
    # cells, which sign-off fills from the kit by name.
    allowed_empty = os.environ.get("GDS_EMPTY_CELLS", "").split()
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
    kept_empty = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
    empty = [name for name in empty if name not in kept_empty]
    if kept_empty:
        print(f"gds: {len(kept_empty)} cells left empty by GDS_EMPTY_CELLS: {' '.join(kept_empty)}")
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout, such as {' '.join(empty[:5])}")
    # A merge that lost the routing's vias or wires would still write a file.
    counts = {}
    for name in os.environ.get("GDS_LAYERS", "M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5").split():
        counts[name] = 0
        index = layout.find_layer(*layers[name])
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            counts[name] += 1
            shapes.next()
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        sys.exit(f"gds: no shapes on {' '.join(missing)}")

    layout.write(gds_out)
    children = sum(1 for _ in top.each_inst())
    print(f"gds: {gds_out} written, top cell {top.name}, {children} instances of "
          f"{len(list(top.each_child_cell()))} cells")
    print("gds: shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"gds: pin shapes drawn in metal, {drawn_pins} parts of them on no wire")


if __name__ == "__main__":
    main()
