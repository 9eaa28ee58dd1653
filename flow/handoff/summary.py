# ============================================================================
# summary.py
# Read-back summary of the hand-off views
# ============================================================================

# Run as: python3 flow/handoff/summary.py WORK_FOLDER READBACK.txt
# A view whose read-back left no result, or a failing one, fails the summary.
# The trunk report's verdict is recorded only.

import os
import sys

VIEWS = [
    ("GDS", "mullein_dmc.gds", "KLayout, against the LEF outline", "gds", True),
    ("LEF abstract", "mullein_dmc.lef", "OpenROAD, against the final database", "lef", True),
    ("LEF with Liberty", "mullein_dmc.lef, mullein_dmc_{ss,tt,ff}.lib", "OpenROAD, wrapper linked", "abstract", True),
    ("Liberty, SS against flat", "mullein_dmc_ss.lib", "OpenSTA, port slacks against flat SS timing", "model", True),
    ("netlist", "mullein_dmc.v", "OpenROAD, linked to the platform's cells", "netlist", True),
    ("netlist with supplies", "mullein_dmc_pwr.v", "OpenROAD, linked to the platform's cells", "powered", True),
    ("SPEF, SDC func", "mullein_dmc.spef, constraints/func.sdc", "OpenSTA at SS", "func", True),
    ("SPEF, SDC scan_shift", "mullein_dmc.spef, constraints/scan_shift.sdc", "OpenSTA at SS", "scan_shift", True),
    ("SDC sources", "constraints/*.sdc, constraints/grade.tcl", "script, sources and procedures", "sdc", True),
    ("pin order", "mullein_dmc_pins.txt", "script, against the LEF", "pins", True),
    ("clock trunk report", "mullein_dmc_trunks.txt", "read by no tool, verdict recorded", "trunks", False),
]


def main(work, readback_path):
    lines = ["Hand-off read-back", ""]
    lines.append(f"{'view':<26} {'file':<45} {'read by':<46} result")
    failures = 0
    for view, files, reader, name, judged in VIEWS:
        path = os.path.join(work, name + ".result")
        result = open(path).read().strip() if os.path.exists(path) else ""
        if not result:
            result = "FAIL  not read back"
        if judged and not result.startswith("pass"):
            failures += 1
            if not result.startswith("FAIL"):
                result = "FAIL  " + result
        lines.append(f"{view:<26} {files:<45} {reader:<46} {result}")
    lines.append("")
    lines.append(f"{'FAIL' if failures else 'pass'}  {failures} of "
                 f"{sum(1 for view in VIEWS if view[4])} read-backs failed")
    with open(readback_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
