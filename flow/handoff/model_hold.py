# ============================================================================
# model_hold.py
# Largest hold constraint of the inputs in a Liberty model
# ============================================================================

# Run as: python3 flow/handoff/model_hold.py MODEL.lib
# Prints the model's largest hold constraint (hold_rising or hold_falling,
# any table entry) over every input pin, in ps, with the pin and its clock:
# the hold time that the inputs need relative to the clock at the port
# (integration notes, limits of the Liberty models). Exits with 1 where the
# model has no time unit or no hold constraint.

import re
import sys


def groups(text, pattern):
    """Yield (match, body) of each group that opens with the pattern."""
    for match in re.finditer(pattern, text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match, text[match.end():index - 1]


def main(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if unit is None:
        print(f"model_hold: {path} has no time unit of 1ps or 1ns", file=sys.stderr)
        return 1
    scale = {"ps": 1.0, "ns": 1000.0}[unit.group(1)]
    worst = None
    for pin, body in groups(text, r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{'):
        for _, timing in groups(body, r'\btiming\s*\(\s*\)\s*\{'):
            kind = re.search(r'timing_type\s*:\s*"?(hold_\w+)', timing)
            if kind is None:
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)', timing).group(1)
            for values in re.findall(r'values\s*\(([^;]*)\)', timing):
                for number in re.findall(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?', values.replace("\\", " ")):
                    value = float(number) * scale
                    if worst is None or value > worst[0]:
                        worst = (value, pin.group(1), kind.group(1), related)
    if worst is None:
        print(f"model_hold: {path} has no hold constraint", file=sys.stderr)
        return 1
    print(f"{path}: largest hold constraint {worst[0]:.1f} ps at {worst[1]} ({worst[2]} to {worst[3]})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: model_hold.py MODEL.lib")
    sys.exit(main(sys.argv[1]))
