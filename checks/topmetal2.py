#!/usr/bin/env python3
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL topmetal2: {message}")
    sys.exit(2)


def drawing_layer():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    path = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        properties = ElementTree.parse(path).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    for entry in properties:
        if (entry.findtext("name") or "").strip() == "TopMetal2.drawing":
            match = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
            if not match:
                fail(f"unreadable source for TopMetal2.drawing in {path}")
            return int(match.group(1)), int(match.group(2))
    fail(f"no TopMetal2.drawing layer in {path}")


def read_metal(gds, top_name, layer, datatype):
    if not os.path.isfile(gds):
        fail(f"no file {gds}")

    # only the drawing layer is read, which keeps a full block small in memory
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(gds, options)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {gds}, name one")
        top = tops[0]

    return layout, top


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: topmetal2.py GDS [TOPCELL]")
    layer, datatype = drawing_layer()
    layout, top = read_metal(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None, layer, datatype)
    dbu = layout.dbu

    # the region reads the layout's shapes on demand, so the layout must outlive it
    metal = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    shapes = metal.count()

    # opening by half the width keeps the parts wider than 5 um
    half = round(WIDTH_UM / 2 / dbu)
    metal.merge()
    wide = metal.sized(-half).sized(half)

    # the projection floor is inclusive, so it sits one unit above the 50 um run
    space = round(SPACE_UM / dbu)
    min_run = round(RUN_UM / dbu) + 1

    # Wide parts are checked among themselves and then against the metal edges
    # that no wide part covers. One separation check of the metal against its
    # wide parts finds nothing between two plain wide lines, because each wide
    # edge lies on a metal edge, which shields it.
    pairs = wide.space_check(space, metrics=db.Metrics.Projection, min_projection=min_run)
    narrow_edges = metal.edges() - wide.edges()
    pairs += wide.edges().separation_check(narrow_edges, space, metrics=db.Metrics.Projection,
                                           min_projection=min_run)

    print(f"topmetal2 layer {layer}/{datatype} shapes {shapes} merged {metal.count()} "
          f"wide {wide.count()} violations {pairs.count()}")
    for pair in sorted(pairs.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
        box = pair.bbox()
        length = max(pair.first.length(), pair.second.length()) * dbu
        print(f"violation space {pair.distance() * dbu:.3f} run {length:.3f} "
              f"box {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
    if pairs.count():
        sys.exit(1)


if __name__ == "__main__":
    main()
