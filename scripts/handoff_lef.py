#!/usr/bin/env python3
# ============================================================
# handoff_lef.py
# Chip-level LEF obstructions from the block's GDS
# ============================================================

"""Rewrites the OBS section of an abstract written by write_abstract_lef.

Metal1 to Metal5 carry the block's routing and are blocked over the
whole outline. TopMetal1 and TopMetal2 carry only the supply grid, so
they are blocked exactly where the GDS has metal that is not a pin, and
the chip can route or strap over the rest.
"""

import re
import sys

import klayout.db as db

FULL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPPER_LAYERS = {"TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN = 0, 2


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"handoff_lef: no SIZE in {path}")
    head, obs = text.split("\n  OBS\n", 1) if "\n  OBS\n" in text else (None, None)
    if head is None:
        sys.exit(f"handoff_lef: no OBS section in {path}")
    tail = obs[obs.index("\n  END\n") + len("\n  END\n"):]
    return head, tail, float(size.group(1)), float(size.group(2))


def pin_boxes(head, layer, dbu):
    """Pin rectangles of one layer, in database units."""
    region = db.Region()
    current = None
    for line in head.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            region.insert(db.Box(x1, y1, x2, y2))
    return region


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_lef.py ABSTRACT.lef BLOCK.gds OUT.lef")
    abstract, gds, output = sys.argv[1:]
    head, tail, width, height = read_lef(abstract)

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    lines = ["  OBS"]
    for layer in FULL_LAYERS:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:g} {height:g} ;"]

    # Metal on the upper layers that no pin of the abstract covers
    for layer, number in UPPER_LAYERS.items():
        metal = db.Region()
        for datatype in (DRAWING, PIN):
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        blocked = (metal.merged() - pin_boxes(head, layer, dbu)).merged()
        if blocked.is_empty():
            continue
        lines.append(f"    LAYER {layer} ;")
        for polygon in blocked.each():
            if polygon.is_box():
                box = polygon.bbox()
                lines.append(f"     RECT  {box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g} ;")
            else:
                points = " ".join(f"{point.x * dbu:g} {point.y * dbu:g}" for point in polygon.each_point_hull())
                lines.append(f"     POLYGON  {points} ;")
    lines.append("  END")

    with open(output, "w") as out:
        out.write(head + "\n" + "\n".join(lines) + "\n" + tail)
    print(f"handoff_lef: {output} written")


if __name__ == "__main__":
    main()
