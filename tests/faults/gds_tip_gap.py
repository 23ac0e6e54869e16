#!/usr/bin/env python3
"""Deliberate test bug: two M3 wires of minimum width drawn tip to tip 26 nm apart
in the south-west corner of a streamed layout, between the die edge and the core.
Rule M1.S.4, which holds for M3, asks for 31 nm between two tips under 24 nm.

    python3 tests/faults/gds_tip_gap.py build/encap_slice/final.gds
"""

import sys

import klayout.db as db

M3 = 30


def main():
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(M3, 0))
    corner = db.DBox(0.3, 0.3, 0.318, 1.9)
    if not db.Region(top.begin_shapes_rec_touching(layout.layer(M3, 0), corner.enlarged(0.2).to_itype(layout.dbu))).is_empty():
        print(f"tip gap: {path} has M3 near {corner}")
        return 1

    lower = db.DBox(0.3, 0.3, 0.318, 1.087)
    upper = db.DBox(0.3, 1.113, 0.318, 1.9)
    shapes.insert(lower.to_itype(layout.dbu))
    shapes.insert(upper.to_itype(layout.dbu))
    layout.write(path)
    print(f"tip gap: M3 wires {lower} and {upper} um, 26 nm tip to tip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
