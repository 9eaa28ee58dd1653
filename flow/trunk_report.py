# ============================================================================
# trunk_report.py
# Clock trunk wire by layer and clock, and trunk wire below M6 by pin window
# ============================================================================

# Run as: openroad -python -exit flow/trunk_report.py ROUTED.odb REPORT.txt WINDOW_UM
# A trunk net is a clock net that reaches no register or SRAM clock pin:
# the root net and every net of the tree above its last buffer level. Its
# wires must lie on M6 and M7. Below M6 only pin access is allowed: a wire
# segment or via below M6 passes when it lies inside the window of one of
# its net's pins, the pin's box grown by WINDOW_UM on each side (the
# specification derives the figure from the trunk cells' pin shapes and the
# via stack to M6; the trunk repair reads the same figure). Any other
# segment or via below M6 fails the report, however short.

import sys
from collections import defaultdict

import odb

TRUNK_LAYERS = {"M6", "M7"}


def is_sink(iterm):
    """A register or SRAM clock pin. Clock-gate inputs are not sinks, as in
    the global router, so the nets that feed only clock gates are trunks."""
    master = iterm.getInst().getMaster()
    if master.getType() == "BLOCK":
        return True
    return master.getName().startswith(("DFF", "SDF", "DHL", "DLL")) and \
        iterm.getMTerm().getName() == "CLK"


def is_trunk(net):
    """A clock net that reaches no register or SRAM clock pin."""
    return net.getSigType() == "CLOCK" and not any(is_sink(iterm) for iterm in net.getITerms())


def clock_of(net):
    """The clock port a net is reached from, traced up through the drivers'
    clock inputs (A of a buffer or inverter, CLK of a clock gate)."""
    for _ in range(64):
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return "?"
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            return "?"
        net = source.getNet()
    return "?"


def wire_shapes(wire):
    """Yield each shape of a routed wire (dbShape), wire segments and vias."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def low_shapes(wire, micron):
    """Yield (name, box, length in um) of each wire segment and via below
    M6; a via is named by its via and has no length."""
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            if via.getBottomLayer().getRoutingLevel() >= 6:
                continue
            yield via.getName(), shape.getBox(), 0.0
            continue
        layer = shape.getTechLayer()
        if layer is None or layer.getRoutingLevel() >= 6:
            continue
        yield layer.getName(), shape.getBox(), max(shape.getDX(), shape.getDY()) / micron


def layer_lengths(wire, micron):
    """Wire length (um) by layer, vias left out."""
    lengths = defaultdict(float)
    for shape in wire_shapes(wire):
        if shape.isVia() or shape.getTechLayer() is None:
            continue
        lengths[shape.getTechLayer().getName()] += max(shape.getDX(), shape.getDY()) / micron
    return lengths


def inside(box, windows):
    return any(box.xMin() >= w[0] and box.yMin() >= w[1] and box.xMax() <= w[2] and box.yMax() <= w[3]
               for w in windows)


def main(odb_path, report_path, window_um):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    margin = round(window_um * micron)

    by_clock = defaultdict(lambda: defaultdict(float))
    low_in = 0.0
    low_out = 0.0
    lines = []
    failures = 0
    trunks = 0
    for net in block.getNets():
        if not is_trunk(net):
            continue
        wire = net.getWire()
        if wire is None:
            lines.append(f"FAIL  {net.getName()}: not routed")
            failures += 1
            continue
        trunks += 1
        clock = clock_of(net)
        lengths = layer_lengths(wire, micron)
        for layer, length in lengths.items():
            by_clock[clock][layer] += length
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        windows = [(p.xMin() - margin, p.yMin() - margin, p.xMax() + margin, p.yMax() + margin) for p in pins]
        net_in = 0.0
        net_out = 0.0
        outside = []
        for name, box, length in low_shapes(wire, micron):
            if inside(box, windows):
                net_in += length
            else:
                net_out += length
                outside.append(f"{name} {length:.2f} um at ({box.xMin() / micron:.2f} {box.yMin() / micron:.2f})")
        low_in += net_in
        low_out += net_out
        status = "FAIL" if outside else "pass"
        if outside:
            failures += 1
        summary = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        line = (f"{status}  {net.getName()} ({clock}): {summary}; below M6 {net_in:.2f} um in pin windows, "
                f"{len(outside)} shapes ({net_out:.2f} um) outside")
        if outside:
            line += ": " + ", ".join(outside[:6]) + (" ..." if len(outside) > 6 else "")
        lines.append(line)

    total = sum(sum(layers.values()) for layers in by_clock.values())
    with open(report_path, "w") as report:
        report.write(f"Clock trunk nets: {trunks}, wire {total:.1f} um; pin windows {window_um:.2f} um "
                     f"round each pin's box\n")
        for clock in sorted(by_clock):
            layers = by_clock[clock]
            clock_total = sum(layers.values())
            report.write(f"{clock}: {clock_total:.1f} um\n")
            for layer in sorted(layers):
                share = 100.0 * layers[layer] / clock_total if clock_total else 0.0
                report.write(f"  {layer:<4} {layers[layer]:9.1f} um  {share:5.1f}%\n")
        upper = sum(layers.get(layer, 0.0) for layers in by_clock.values() for layer in TRUNK_LAYERS)
        report.write(f"On M6 and M7: {upper:.1f} um ({100.0 * upper / total if total else 0.0:.1f}%); "
                     f"below M6: {low_in:.1f} um inside pin windows, {low_out:.1f} um outside\n")
        report.write("\n".join(lines) + "\n")
        if trunks == 0:
            report.write("FAIL  no clock trunk net found\n")
            failures += 1
        report.write(f"{'FAIL' if failures else 'PASS'}  {failures} trunk nets with wire or vias below M6 "
                     f"outside their pin windows\n")
    print(open(report_path).read())
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: trunk_report.py ROUTED.odb REPORT.txt WINDOW_UM")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
