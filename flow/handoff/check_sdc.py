# ============================================================================
# check_sdc.py
# The hand-off's SDCs stand alone
# ============================================================================

# Run as: python3 flow/handoff/check_sdc.py HANDOFF_FOLDER
# Every file that an SDC sources must lie in the hand-off folder (a relative
# path, counted from that folder), and no SDC may call the sign-off tool's
# port-budget procedures, which the SoC team does not have.

import glob
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)")
PROCEDURES = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")
EXPECTED = ["constraints/func.sdc", "constraints/scan_shift.sdc"]


def main(folder):
    results = []

    def judge(passed, text):
        results.append(("pass" if passed else "FAIL") + "  " + text)

    for name in EXPECTED:
        judge(os.path.isfile(os.path.join(folder, name)), f"{name} is in the hand-off")
    for path in sorted(glob.glob(os.path.join(folder, "constraints", "*.sdc"))):
        name = os.path.relpath(path, folder)
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            match = SOURCE.match(code)
            if match:
                sourced = match.group(1)
                inside = not os.path.isabs(sourced) and os.path.isfile(os.path.join(folder, sourced))
                judge(inside, f"{name}:{number} sources {sourced}"
                      + ("" if inside else ", which is not in the hand-off"))
            if PROCEDURES.search(code):
                judge(False, f"{name}:{number} calls a sign-off procedure: {code.strip()}")
    failed = sum(1 for result in results if result.startswith("FAIL"))
    for result in results:
        print(result)
    if failed:
        print(f"FAIL  {failed} of {len(results)} checks of the hand-off's SDCs failed")
    else:
        print(f"pass  0 of {len(results)} checks failed: the SDCs source only files of the hand-off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
