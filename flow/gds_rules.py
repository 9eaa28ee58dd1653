"""Kit rules that the flow's KLayout deck does not measure in full, over the whole die.

Usage: python gds_rules.py GDS TOP REPORT

Reads every metal shape of the GDS flat (drawn and pin shapes, merged) and
measures two families of the ASAP7 kit's rules on the whole die:

- Mn.W.3 (M4 to M7): the width of a shape across its layer's direction may
  not be an even multiple of the layer's minimum width. The deck measures
  it only on pieces shorter than the layer's maximum width along the
  direction, so it misses a long wire or a deep pin of such a width.
- Mn.S.1 to Mn.S.6 (M2 and M3): the gap between two facing edges, by their
  lengths: 18 nm when both are over 36 nm (S.1), 25 nm when one is (S.2),
  27 nm when both are 24 to 36 nm (S.3), 31 nm when both are 24 nm or less
  (S.4) and when one is 24 to 36 nm and the other under 24 nm (S.5); and
  20 nm corner to corner (S.6). The kit states its M1 rules for M2 and M3
  too (ASAP7 design rule manual, M1 to M3 design rules). The deck keeps a
  marker only if it touches no edge of another length class, so neither a gap between
  two wire ends nor one between two wires' whole sides, whose markers touch
  the wires' other edges at their corners, is reported there.

Edges face each other where they are parallel and overlap along their
direction, and their gap is the distance across (the deck's projection
metric); parallel edges that do not overlap are held to the corner rule,
their gap measured corner to corner. Gaps count across shapes and inside
one. M1 is the cells' layer and is not measured here. The report
lists each rule with its count and places (um) and ends with PASS or FAIL;
the exit status is 1 on any marker, 2 when the GDS or its top cell can't be
read.
"""

import sys

import klayout.db as db

# Kit layer numbers of the metals (drawn and pin datatypes)
METALS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DATATYPES = (0, 251)

# Mn.W.3: minimum width (nm), maximum width (nm), direction of the layer
WIDTH_RULES = {
    "M4": (24, 480, "horizontal"),
    "M5": (24, 480, "vertical"),
    "M6": (32, 640, "horizontal"),
    "M7": (32, 640, "vertical"),
}

# Mn.S.1 to Mn.S.4-5 on M2 and M3 (nm)
SHORT, LONG = 24, 36
GAP_RULES = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4-5": 31}
LARGEST_GAP = max(GAP_RULES.values())
CORNER_GAP = 20  # Mn.S.6, corner to corner
PLACES_SHOWN = 20


def gap_rule(first, second):
    """The rule that holds a gap between edges of these lengths (nm)."""
    longer = (first > LONG) + (second > LONG)
    if longer == 2:
        return "S.1"
    if longer == 1:
        return "S.2"
    if min(first, second) < SHORT or max(first, second) <= SHORT:
        return "S.4-5"
    return "S.3"


def metal(layout, top, number):
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    # The stream gives shapes net properties, and shapes with unlike
    # properties would stay apart when merged
    region.remove_properties()
    region.merge()
    return region


def even_widths(region, units, minimum, maximum, direction):
    """Places where a shape's width across the direction is an even multiple of the minimum."""
    found = []
    pairs = region.width_check(round((maximum + 1) / units), False, db.Region.Projection)
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if direction == "vertical":
            if first.dx() != 0 or second.dx() != 0:
                continue
            width = abs(first.p1.x - second.p1.x) * units
        else:
            if first.dy() != 0 or second.dy() != 0:
                continue
            width = abs(first.p1.y - second.p1.y) * units
        steps = round(width / minimum)
        if abs(width - steps * minimum) < 0.5 and steps % 2 == 0:
            found.append((pair.bbox(), width))
    return found


def facing(first, second):
    """Whether two parallel edges overlap along their direction."""
    if first.dy() == 0 and second.dy() == 0:
        low, high = sorted((first.p1.x, first.p2.x)), sorted((second.p1.x, second.p2.x))
    elif first.dx() == 0 and second.dx() == 0:
        low, high = sorted((first.p1.y, first.p2.y)), sorted((second.p1.y, second.p2.y))
    else:
        return False
    return min(low[1], high[1]) > max(low[0], high[0])


def short_gaps(region, units):
    """Gaps between facing edges that are under the figure their lengths call for, and corner gaps under S.6."""
    found = []
    pairs = region.space_check(round(LARGEST_GAP / units), True, db.Region.Projection)
    for pair in pairs.each():
        lengths = (pair.first.length() * units, pair.second.length() * units)
        rule = gap_rule(*lengths)
        gap = pair.distance() * units
        if gap < GAP_RULES[rule] - 0.5 * units:
            found.append((rule, pair.bbox(), gap, lengths))
    # A corner gap shows as two pairs of edges, one each way: counted once
    corners = {}
    pairs = region.space_check(round(CORNER_GAP / units), True, db.Region.Euclidian)
    for pair in pairs.each():
        if not facing(pair.first, pair.second):
            ends = min(((one, other) for one in (pair.first.p1, pair.first.p2) for other in (pair.second.p1, pair.second.p2)),
                       key=lambda points: points[0].distance(points[1]))
            key = tuple(sorted((point.x, point.y) for point in ends))
            lengths = (pair.first.length() * units, pair.second.length() * units)
            corners.setdefault(key, ("S.6", pair.bbox(), pair.distance() * units, lengths))
    return found + list(corners.values())


def main(gds, top_name, report_path):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"gds_rules: cannot read {gds}: {error}", file=sys.stderr)
        return 2
    top = layout.cell(top_name)
    if top is None:
        print(f"gds_rules: {gds} has no cell {top_name}", file=sys.stderr)
        return 2
    units = layout.dbu * 1000.0  # nm per database unit
    um = layout.dbu
    lines, total = [f"gds_rules: {gds}, cell {top_name}, whole die {top.dbbox()}"], 0

    def listing(rule, items, text):
        nonlocal total
        total += len(items)
        lines.append(f"{rule}: {len(items)}")
        for item in items[:PLACES_SHOWN]:
            lines.append("    " + text(item))
        if len(items) > PLACES_SHOWN:
            lines.append(f"    ... {len(items) - PLACES_SHOWN} more")

    for name, (minimum, maximum, direction) in WIDTH_RULES.items():
        region = metal(layout, top, METALS[name])
        lines.append(f"{name}: {region.count()} merged shapes")
        found = even_widths(region, units, minimum, maximum, direction)
        listing(f"{name}.W.3 ({direction} layer, width across it an even multiple of {minimum} nm)", found,
                lambda item: f"width {item[1]:.0f} nm at ({item[0].center().x * um:.3f}, {item[0].center().y * um:.3f})")

    for name in ("M2", "M3"):
        region = metal(layout, top, METALS[name])
        lines.append(f"{name}: {region.count()} merged shapes")
        found = short_gaps(region, units)
        for rule, figure in list(GAP_RULES.items()) + [("S.6", CORNER_GAP)]:
            items = [item for item in found if item[0] == rule]
            listing(f"{name}.{rule} (gap under {figure} nm)", items,
                    lambda item: f"gap {item[2]:.1f} nm between edges of {item[3][0]:.0f} and {item[3][1]:.0f} nm "
                                 f"at ({item[1].center().x * um:.3f}, {item[1].center().y * um:.3f})")

    lines.append(f"{total} markers: {'PASS' if total == 0 else 'FAIL'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
