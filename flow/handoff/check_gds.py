# ============================================================================
# check_gds.py
# Merged GDS against the block's abstract
# ============================================================================

# Run as: $PYTHON_EXE flow/handoff/check_gds.py FINAL.gds ABSTRACT.lef PATTERN
# A child cell without shapes fails unless its name matches PATTERN, the
# flow's GDS_ALLOW_EMPTY; those are reported as merged from the abstract only.

import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import read_lef  # noqa: E402


def main(gds_path, lef_path, pattern):
    layout = kdb.Layout()
    layout.read(gds_path)
    macro = read_lef(lef_path)
    results = []

    def judge(passed, text):
        results.append(("pass" if passed else "FAIL") + "  " + text)

    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [macro["name"]], f"top cell {' '.join(tops)}")
    top = layout.cell(macro["name"]) if macro["name"] in tops else layout.top_cells()[0]

    box = top.dbbox()
    width, height = macro["size"]
    judge(box.left >= 0 and box.bottom >= 0 and box.right <= width + 0.001 and box.top <= height + 0.001,
          f"layout {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} within the "
          f"{width:.3f} x {height:.3f} um outline")

    # ========================================================================
    # Child cells
    # ========================================================================

    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    allowed = re.compile(pattern) if pattern else None
    drawn = 0
    for name, count in sorted(placed.items()):
        cell = layout.cell(name)
        empty = cell.bbox().empty()
        if not empty:
            drawn += 1
        elif allowed and allowed.fullmatch(name):
            results.append(f"note  {name}: {count} instances merged from the abstract only, no layout")
        else:
            judge(False, f"{name}: {count} instances without layout")
    judge(drawn > 0, f"{drawn} of {len(placed)} child cells with layout, "
          f"{sum(placed.values())} placements with vias")
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    results.append(f"note  {len(layers)} layers: {' '.join(f'{number}/{kind}' for number, kind in layers)}")

    failures = sum(1 for line in results if line.startswith("FAIL"))
    judged = sum(1 for line in results if not line.startswith("note"))
    results.append(f"{'FAIL' if failures else 'pass'}  {failures} of {judged} checks of "
                   f"{os.path.basename(gds_path)} failed")
    print("\n".join(results))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else ""))
