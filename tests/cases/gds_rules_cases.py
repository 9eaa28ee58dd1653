"""Broken and clean layouts for flow/gds_rules.py.

Usage: python gds_rules_cases.py BAD_GDS GOOD_GDS

Each writes one cell, "cases", in nanometre units (database unit 0.25 nm,
as the flow streams ASAP7). Each shape of the broken layout breaks one rule
that tests/cases/gds_rules.expected lists; the clean layout holds the
nearest shapes that meet the same rules.
"""

import sys

import klayout.db as db

DBU = 0.00025  # um


def box(cell, layout, layer, left, bottom, right, top, datatype=0, net=None):
    """A rectangle in nm, with a net name as its property if one is given, as the flow streams wires."""
    index = layout.layer(layer, datatype)
    scale = 0.001 / DBU
    shape = db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale))
    if net is None:
        cell.shapes(index).insert(shape)
    else:
        cell.shapes(index).insert(shape, layout.properties_id({1: net}))


def layout_of(shapes, path):
    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("cases")
    for shape in shapes:
        box(cell, layout, *shape)
    layout.write(path)


# (layer, left, bottom, right, top[, datatype]) in nm, each case 5 um apart
BAD = [
    (70, 0, 0, 64, 320, 251),                  # M7 pin 64 nm wide, 320 deep: M7.W.3
    (70, 5000, 0, 5064, 5000),                 # M7 wire 64 nm wide, 5 um long: M7.W.3
    (70, 8000, 0, 8032, 5000, 0, "a"),         # M7 wire drawn as two halves with unlike
    (70, 8032, 0, 8064, 5000, 0, "b"),         # properties, 64 nm wide merged: M7.W.3
    (60, 10000, 0, 15000, 64),                 # M6 wire 64 nm high: M6.W.3
    (50, 15000, 0, 15096, 2000),               # M5 wire 96 nm wide: M5.W.3
    (40, 20000, 0, 25000, 48),                 # M4 wire 48 nm high: M4.W.3
    (20, 25000, 0, 26000, 18),                 # M2 wire ends 25 nm apart: M2.S.4-5
    (20, 26025, 0, 27000, 18),
    (30, 30000, 0, 30018, 1000),               # M3 wire end 20 nm from a side: M3.S.2
    (30, 29000, 1020, 31000, 1038),
    (20, 35000, 0, 36000, 18),                 # M2 sides 15 nm apart: M2.S.1
    (20, 35000, 33, 36000, 51),
    (30, 40000, 0, 40030, 1000),               # M3 ends of 30 nm, 26 nm apart: M3.S.3
    (30, 40000, 1026, 40030, 2000),
    (20, 45000, 0, 46000, 18),                 # M2 corners 14 nm apart: M2.S.6
    (20, 46010, 28, 47000, 46),
    (30, 55000, 0, 55018, 200),                # M3 wire end of 18 nm facing a pad end
    (30, 54995, 229, 55023, 319),              # of 28 nm 29 nm away: M3.S.4-5 (S.5)
    (30, 60000, 0, 60018, 200),                # M3 wire end of 18 nm facing a pad end
    (30, 59992, 230, 60026, 320),              # of 34 nm 30 nm away: M3.S.4-5 (S.5)
    (30, 65000, 0, 65018, 200),                # M3 wire ends of 18 nm, 29 nm apart:
    (30, 65000, 229, 65018, 429),              # M3.S.4-5 (S.4)
]

GOOD = [
    (70, 0, 0, 32, 320, 251),                  # M7 pin one track wide
    (70, 5000, 0, 5032, 5000),                 # M7 wire at the minimum width
    (70, 6000, 0, 6096, 2000),                 # M7 wire three times the minimum width
    (70, 7000, 0, 7544, 5000),                 # M7 strap of 0.544 um (17 times)
    (60, 10000, 0, 15000, 32),                 # M6 wire at the minimum width
    (60, 10000, 200, 15000, 488),              # M6 strap of 0.288 um (9 times)
    (50, 15000, 0, 15120, 2000),               # M5 strap of 0.120 um (5 times)
    (40, 20000, 0, 25000, 72),                 # M4 wire three times the minimum width
    (20, 25000, 0, 26000, 18),                 # M2 wire ends 31 nm apart
    (20, 26031, 0, 27000, 18),
    (30, 30000, 0, 30018, 1000),               # M3 wire end 25 nm from a side
    (30, 29000, 1025, 31000, 1043),
    (20, 35000, 0, 36000, 18),                 # M2 sides 18 nm apart
    (20, 35000, 36, 36000, 54),
    (30, 40000, 0, 40030, 1000),               # M3 ends of 30 nm, 27 nm apart
    (30, 40000, 1027, 40030, 2000),
    (20, 45000, 0, 46000, 18),                 # M2 corners 20.5 nm apart
    (20, 46014, 33, 47000, 51),
    (30, 50000, 0, 50018, 1000),               # M3 ends on neighbouring tracks,
    (30, 50036, 1020, 50054, 2000),            # 27 nm corner to corner
    (30, 55000, 0, 55018, 200),                # M3 wire end of 18 nm facing a pad end
    (30, 54995, 231, 55023, 321),              # of 28 nm 31 nm away
    (30, 60000, 0, 60018, 200),                # M3 wire end of 18 nm facing a pad end
    (30, 59992, 231, 60026, 321),              # of 34 nm 31 nm away
    (30, 65000, 0, 65030, 200),                # M3 wire ends of 30 nm and 24 nm,
    (30, 65003, 227, 65027, 427),              # 27 nm apart (S.3)
]

if __name__ == "__main__":
    layout_of(BAD, sys.argv[1])
    layout_of(GOOD, sys.argv[2])
