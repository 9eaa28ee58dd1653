# ============================================================================
# bad_trunk.py
# Routed database with one clock trunk drawn on M3 and one with an M5 jog
# ============================================================================

# Run as: openroad -python -exit tests/cases/bad_trunk.py ROUTED.odb BAD.odb
# The first trunk net found gets a 10 um wire on M3 in place of its own. The
# second gets a 10 um wire on M6 and a 0.5 um jog on M5 at least 5 um from
# each of its pins, shorter than the 2.0 um that the report allowed before
# it judged by pin windows. The trunk report must fail on both.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()


def is_trunk(net):
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        return False
    if any(iterm.getMTerm().getName() == "CLK" and
           iterm.getInst().getMaster().getName().startswith(("DFF", "SDF"))
           for iterm in net.getITerms()):
        return False
    return not any(iterm.getInst().getMaster().getType() == "BLOCK" for iterm in net.getITerms())


def redraw(net, paths):
    """Replace a net's wire by paths of (layer name, (x0, y0), (x1, y1))."""
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, start, end in paths:
        encoder.newPath(tech.findLayer(layer), "ROUTED")
        encoder.addPoint(*start)
        encoder.addPoint(*end)
    encoder.end()


def clear_of_pins(net, x, y, distance):
    return all(abs(x - (box.xMin() + box.xMax()) // 2) > distance + box.dx() // 2 or
               abs(y - (box.yMin() + box.yMax()) // 2) > distance + box.dy() // 2
               for box in [iterm.getBBox() for iterm in net.getITerms()])


trunks = [net for net in block.getNets() if is_trunk(net)]
if len(trunks) < 2:
    sys.exit("fewer than two routed trunk nets found")

x = block.getCoreArea().xMin() + 20000
y = block.getCoreArea().yMin() + 20000
redraw(trunks[0], [("M3", (x, y), (x, y + 10 * micron))])
print(f"trunk net {trunks[0].getName()} redrawn on M3")

net = trunks[1]
box = net.getFirstOutput().getBBox()
for step in range(1, 200):
    jx = box.xMin() + step * micron
    jy = box.yMin()
    if clear_of_pins(net, jx, jy, 5 * micron):
        break
else:
    sys.exit("no place for the jog found")
redraw(net, [("M6", (jx - 10 * micron, jy), (jx, jy)), ("M5", (jx, jy), (jx, jy + micron // 2))])
print(f"trunk net {net.getName()} redrawn on M6 with a 0.5 um M5 jog at ({jx / micron:.2f} {jy / micron:.2f})")

odb.write_db(database, sys.argv[2])
