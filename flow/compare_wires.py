# ============================================================================
# compare_wires.py
# Wires of two routed databases, net by net
# ============================================================================

# Run as: openroad -python -exit flow/compare_wires.py BEFORE.odb AFTER.odb REPORT.txt
# Written for the post-route repair (make eco-wires): BEFORE is the filled
# database that the repair read, AFTER the final one. A net's wire is the set
# of its segments and vias (layer or via name and box); two wires are equal
# when the sets are. The report counts the nets kept, rerouted, new and
# removed, and fails when the wire of any trunk net of BEFORE (flow/
# trunk_report.py's definition) differs in AFTER or is missing there.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_report import is_trunk, wire_shapes  # noqa: E402


def signature(wire):
    """The sorted shapes of a wire, vias by name."""
    shapes = []
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            name = "via " + via.getName()
        else:
            name = shape.getTechLayer().getName()
        shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return tuple(sorted(shapes))


def read(path):
    """Signature of each routed signal net, and the names of the trunk nets."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    wires = {}
    trunks = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if is_trunk(net):
            trunks.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            wires[net.getName()] = signature(wire)
    return wires, trunks


def main(before_path, after_path, report_path):
    before, trunks = read(before_path)
    after, _ = read(after_path)
    kept = [name for name in before if after.get(name) == before[name]]
    changed = [name for name in before if name in after and after[name] != before[name]]
    removed = [name for name in before if name not in after]
    new = [name for name in after if name not in before]
    trunk_changed = sorted(name for name in trunks if after.get(name) != before.get(name))
    lines = [
        f"before: {before_path}",
        f"after:  {after_path}",
        f"routed nets before {len(before)}, after {len(after)}",
        f"wires kept {len(kept)}, rerouted {len(changed)}, new nets routed {len(new)}, "
        f"nets without a wire after {len(removed)}",
        f"trunk nets {len(trunks)}: unchanged {len(trunks) - len(trunk_changed)}, changed {len(trunk_changed)}",
    ]
    lines += [f"rerouted  {name}" for name in sorted(changed)]
    lines += [f"new       {name}" for name in sorted(new)]
    lines += [f"removed   {name}" for name in sorted(removed)]
    lines += [f"trunk     {name}" for name in trunk_changed]
    if not trunks:
        lines.append("FAIL  no trunk net in the database before")
    elif trunk_changed:
        lines.append(f"FAIL  trunk wires changed: {len(trunk_changed)} of {len(trunks)}")
    else:
        lines.append(f"PASS  every trunk wire unchanged ({len(trunks)} nets)")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + lines[-1:]))
    sys.exit(0 if lines[-1].startswith("PASS") else 1)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
