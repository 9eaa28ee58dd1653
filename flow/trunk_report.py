# ============================================================================
# trunk_report.py
# Clock trunk wire length by layer on a routed database
# ============================================================================

# Run as: openroad -python -exit flow/trunk_report.py ROUTED.odb REPORT.txt
# A trunk net is a clock net that reaches no register or SRAM clock pin:
# the root net and every net of the tree above its last buffer level. Its
# wires must lie on M6 and M7. Below M6 only pin stubs are allowed, and a
# lower-layer segment longer than STUB_UM counts as trunk wire on a signal
# layer and fails the report. Pin access on M2 to M5 took up to 1.6 um in the
# first routed run (r07), at nets whose pins stand next to each other.

import sys
from collections import defaultdict

import odb

STUB_UM = 2.0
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


def segments(wire, micron):
    """Yield (layer name, length in um) of each wire segment, vias left out."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer() is None:
                continue
            length = max(shape.getDX(), shape.getDY()) / micron
            yield shape.getTechLayer().getName(), length


def main(odb_path, report_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    by_layer = defaultdict(float)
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
        net_layers = defaultdict(float)
        longest_low = 0.0
        for layer, length in segments(wire, micron):
            net_layers[layer] += length
            by_layer[layer] += length
            if layer not in TRUNK_LAYERS:
                longest_low = max(longest_low, length)
        status = "pass" if longest_low <= STUB_UM else "FAIL"
        if status == "FAIL":
            failures += 1
        summary = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(net_layers.items()))
        lines.append(f"{status}  {net.getName()}: {summary} (longest segment below M6 {longest_low:.2f} um)")

    total = sum(by_layer.values())
    with open(report_path, "w") as report:
        report.write(f"Clock trunk nets: {trunks}, wire {total:.1f} um\n")
        for layer in sorted(by_layer):
            share = 100.0 * by_layer[layer] / total if total else 0.0
            report.write(f"  {layer:<4} {by_layer[layer]:9.1f} um  {share:5.1f}%\n")
        report.write("\n".join(lines) + "\n")
        if trunks == 0:
            report.write("FAIL  no clock trunk net found\n")
            failures += 1
        report.write(f"{'FAIL' if failures else 'PASS'}  {failures} trunk nets with wire below M6 beyond pin stubs\n")
    print(open(report_path).read())
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
