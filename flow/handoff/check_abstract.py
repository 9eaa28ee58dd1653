# ============================================================================
# check_abstract.py
# LEF abstract against the routed database
# ============================================================================

# Run as: openroad -python -exit flow/handoff/check_abstract.py FINAL.odb ABSTRACT.lef
# Each obstruction must cover every shape of its layer in one rectangle,
# as write_abstract_lef -bloat_occupied_layers draws it.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(1, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from lef import read_lef  # noqa: E402
from trunk_report import wire_shapes  # noqa: E402

SUPPLY_LAYER = "M9"
ROUNDING_UM = 0.0005


def same(first, second):
    return all(abs(a - b) < ROUNDING_UM for a, b in zip(first, second))


def contains(outer, inner):
    return outer[0] <= inner[0] + ROUNDING_UM and outer[1] <= inner[1] + ROUNDING_UM and \
        outer[2] >= inner[2] - ROUNDING_UM and outer[3] >= inner[3] - ROUNDING_UM


def grow(extent, layer, rect):
    old = extent.get(layer)
    extent[layer] = rect if old is None else \
        (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))


def main(odb_path, lef_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def um(box):
        return (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)

    lef = read_lef(lef_path)
    results = []

    def judge(passed, text):
        results.append(("pass" if passed else "FAIL") + "  " + text)

    # ========================================================================
    # Outline
    # ========================================================================

    die = um(block.getDieArea())
    size = (die[2] - die[0], die[3] - die[1])
    judge(lef.get("name") == block.getName(), f"macro name {lef.get('name')}")
    judge("size" in lef and same(lef["size"], size),
          f"size {lef.get('size')} against the die {size[0]:.3f} x {size[1]:.3f} um")

    # ========================================================================
    # Signal pins
    # ========================================================================

    signals = 0
    wrong = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals += 1
        name = bterm.getName()
        pin = lef["pins"].get(name)
        if pin is None:
            judge(False, f"{name} missing")
            wrong += 1
            continue
        shapes = [(box.getTechLayer().getName(), um(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        drawn = [(layer, rect) for layer, rects in pin["rects"].items() for rect in rects]
        matched = len(shapes) == len(drawn) and all(
            any(layer == other and same(rect, rect_other) for other, rect_other in drawn) for layer, rect in shapes)
        direction = bterm.getIoType()
        if not matched or pin["direction"] != direction:
            judge(False, f"{name}: {pin['direction']} {drawn} against {direction} {shapes}")
            wrong += 1
    judge(wrong == 0, f"{signals - wrong} of {signals} signal pins on the database's layer and place")
    extra = [name for name, pin in lef["pins"].items()
             if pin["use"] == "SIGNAL" and block.findBTerm(name) is None]
    judge(not extra, f"{len(extra)} signal pins that the database lacks {' '.join(extra)}".rstrip())

    # ========================================================================
    # Supply pins
    # ========================================================================

    extent = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    grow(extent, box.getTechLayer().getName(), um(box))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        straps = [um(box) for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER] if net else []
        pin = lef["pins"].get(name)
        if pin is None:
            judge(False, f"{name} missing")
            continue
        layers = sorted(pin["rects"])
        found = all(any(same(strap, rect) for rect in pin["rects"].get(SUPPLY_LAYER, [])) for strap in straps)
        judge(pin["use"] == use and layers == [SUPPLY_LAYER] and straps and found
              and len(pin["rects"][SUPPLY_LAYER]) == len(straps),
              f"{name} {pin['use']} on {' '.join(layers)}, {len(pin['rects'].get(SUPPLY_LAYER, []))} rectangles "
              f"for {len(straps)} {SUPPLY_LAYER} straps")

    # ========================================================================
    # Obstructions
    # ========================================================================

    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            if not shape.isVia() and shape.getTechLayer() is not None:
                grow(extent, shape.getTechLayer().getName(),
                     (shape.xMin() / micron, shape.yMin() / micron, shape.xMax() / micron, shape.yMax() / micron))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grow(extent, box.getTechLayer().getName(), um(box))
    # A cell counts over its whole outline on each routing layer it draws on
    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            boxes += list(master.getObstructions())
            master_layers[master.getName()] = {box.getTechLayer().getName() for box in boxes
                                               if box.getTechLayer() is not None
                                               and box.getTechLayer().getType() == "ROUTING"}
        for layer in master_layers[master.getName()]:
            grow(extent, layer, um(inst.getBBox()))

    for layer in sorted(extent, key=lambda name: database.getTech().findLayer(name).getRoutingLevel()):
        if database.getTech().findLayer(layer).getType() != "ROUTING":
            continue
        covered = any(contains(rect, extent[layer]) for rect in lef["obs"].get(layer, []))
        judge(covered, f"obstruction on {layer} over its shapes "
              f"{tuple(round(value, 3) for value in extent[layer])}")

    failures = sum(1 for line in results if line.startswith("FAIL"))
    results.append(f"{'FAIL' if failures else 'pass'}  {failures} of {len(results)} checks of "
                   f"{os.path.basename(lef_path)} failed")
    print("\n".join(results))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
