# ============================================================================
# compare_model.py
# Liberty model's port slacks against flat timing
# ============================================================================

# Run as: python3 flow/handoff/compare_model.py FLAT.txt MODEL.txt TOLERANCE_PS
# Both tables come from port_slacks.tcl under the same constraints. The
# model's clock-to-output arcs carry the late arrival only, so output hold is
# printed but not judged. Nor are the resets: their bound ignores clock
# latency, which a setup arc of the model cannot carry.

import sys

JUDGED = ("setup", "hold", "output_setup")
RESETS = ("rst_core_n", "rst_safe_n")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        port, kind, transition, slack = line.split()
        slacks[(port, kind, transition)] = float(slack)
    return slacks


def main(flat_path, model_path, tolerance):
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    failures = 0
    worst = {kind: 0.0 for kind in JUDGED + ("output_hold",)}
    print(f"{'port':<20} {'check':<13} {'edge':<5} {'flat_ps':>9} {'model_ps':>9} {'diff_ps':>8}")
    for key in sorted(set(flat) | set(model)):
        port, kind, transition = key
        judged = kind in JUDGED and port not in RESETS
        if key not in flat or key not in model:
            failures += judged
            side = "flat" if key in flat else "model"
            print(f"{port:<20} {kind:<13} {transition:<5} only in the {side} timing"
                  f"{'  FAIL' if judged else '  not judged'}")
            continue
        difference = model[key] - flat[key]
        verdict = ""
        if port not in RESETS:
            worst[kind] = max(worst[kind], abs(difference))
        if not judged:
            verdict = "  not judged"
        elif abs(difference) > tolerance:
            failures += 1
            verdict = "  FAIL"
        print(f"{port:<20} {kind:<13} {transition:<5} {flat[key]:9.2f} {model[key]:9.2f} {difference:8.2f}{verdict}")
    print()
    for kind, largest in worst.items():
        print(f"largest difference, {kind}{'' if kind in JUDGED else ' (not judged)'}: {largest:.2f} ps")
    print(f"{'FAIL' if failures else 'pass'}  {failures} port checks differ by more than {tolerance:g} ps "
          f"or are missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], float(sys.argv[3])))
