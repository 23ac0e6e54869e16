#!/usr/bin/env python3
"""Deliberate test bug: one port shape of a layer in a streamed layout made twice
its minimum width across the routing direction, as the top's clock port once was
on M6 (64 nm, which rule M6.W.3 forbids).

    python3 tests/faults/gds_even_width.py build/encap_slice/final.gds M6
"""

import sys

import klayout.db as db

# Layer number, minimum width in nm and routing direction of the stream's metal
METALS = {"M4": (40, 24, "horizontal"), "M5": (50, 24, "vertical"), "M6": (60, 32, "horizontal"), "M7": (70, 32, "vertical")}
PORT_DATATYPE = 251


def main():
    path, metal = sys.argv[1], sys.argv[2]
    number, minimum, direction = METALS[metal]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(number, PORT_DATATYPE))
    boxes = [shape for shape in shapes.each() if shape.is_box()]
    if not boxes:
        print(f"even width: {path} has no {metal} port shape in {top.name}")
        return 1

    shape = boxes[0]
    box = shape.box
    extra = round(minimum / 1000 / layout.dbu) // 2
    if direction == "horizontal":
        wider = db.Box(box.left, box.bottom - extra, box.right, box.top + extra)
    else:
        wider = db.Box(box.left - extra, box.bottom, box.right + extra, box.top)
    shapes.replace(shape, wider)
    layout.write(path)
    print(f"even width: {metal} port shape at {box.center().to_dtype(layout.dbu)} um made {wider.to_dtype(layout.dbu)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
