# ============================================================================
# check_pin_order.py
# Pin order against the abstract and the edge plan
# ============================================================================

# Run as: python3 flow/handoff/check_pin_order.py PINS.txt ABSTRACT.lef

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import read_lef  # noqa: E402

ROUNDING_UM = 0.0005

# Edge, layer and order of each group, west to east on the south edge
SOUTH_GROUPS = ["req_", "tag_", "dfi_", "dp_"]
EDGES = [
    (r"(req|tag|dfi|dp)_.*", "south", {"M5"}),
    (r"clk_(core|safe)", "north", {"M7"}),
    (r"rst_(core|safe)_n|scan_en|test_mode|scan_(in|out)\[\d+\]", "north", {"M5"}),
    (r"fault_.*", "east", {"M4"}),
]


def main(pins_path, lef_path):
    macro = read_lef(lef_path)
    rows = []
    for line in open(pins_path):
        if line.startswith("#") or not line.strip():
            continue
        order, name, direction, side, layer, x, y = line.split()
        rows.append((int(order), name, direction, side, layer, float(x), float(y)))
    results = []

    def judge(passed, text):
        results.append(("pass" if passed else "FAIL") + "  " + text)

    # ========================================================================
    # Against the abstract
    # ========================================================================

    signals = {name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    listed = [row[1] for row in rows]
    judge(sorted(listed) == sorted(signals) and len(set(listed)) == len(listed),
          f"{len(listed)} pins listed once each for {len(signals)} signal pins of the abstract")
    disagree = []
    for order, name, direction, side, layer, x, y in rows:
        pin = macro["pins"].get(name)
        rects = pin["rects"].get(layer, []) if pin else []
        if not any(abs((rect[0] + rect[2]) / 2 - x) < ROUNDING_UM and abs((rect[1] + rect[3]) / 2 - y) < ROUNDING_UM
                   for rect in rects):
            disagree.append(name)
    judge(not disagree, f"{len(rows) - len(disagree)} of {len(rows)} pins on the abstract's layer and place "
          f"{' '.join(disagree[:8])}".rstrip())

    # ========================================================================
    # Edges and order
    # ========================================================================

    misplaced = []
    for order, name, direction, side, layer, x, y in rows:
        rule = next(((edge, layers) for pattern, edge, layers in EDGES if re.fullmatch(pattern, name)), None)
        if rule is None or side != rule[0] or layer not in rule[1]:
            misplaced.append(f"{name}:{side}/{layer}")
    judge(not misplaced, f"every pin on its edge and layer {' '.join(misplaced[:8])}".rstrip())

    south = [row for row in rows if row[3] == "south"]
    sequence = []
    for row in south:
        group = next((prefix for prefix in SOUTH_GROUPS if row[1].startswith(prefix)), "other")
        if not sequence or sequence[-1] != group:
            sequence.append(group)
    judge(sequence == SOUTH_GROUPS, f"south groups west to east: {' '.join(sequence)}")
    west_to_east = all(first[5] < second[5] for first, second in zip(south, south[1:]))
    judge(west_to_east and [row[0] for row in rows] == list(range(1, len(rows) + 1)),
          "listed in order from 1, south pins west to east")

    failures = sum(1 for line in results if line.startswith("FAIL"))
    results.append(f"{'FAIL' if failures else 'pass'}  {failures} of {len(results)} checks of "
                   f"{os.path.basename(pins_path)} failed")
    print("\n".join(results))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
