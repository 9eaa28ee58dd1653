# ============================================================================
# tiny_top.py
# Wrapper that instantiates the block from its abstract
# ============================================================================

# Run as: python3 flow/handoff/tiny_top.py ABSTRACT.lef TOP.v
# The module is named after the file, and its ports repeat the block's.

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import read_lef  # noqa: E402

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def main(lef_path, top_path):
    macro = read_lef(lef_path)
    ports = defaultdict(list)
    directions = {}
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports[base].append(bit)
        directions[base] = DIRECTIONS[pin["direction"]]

    top = os.path.splitext(os.path.basename(top_path))[0]
    lines = [f"module {top} ({', '.join(ports)});"]
    for base, bits in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {directions[base]} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in ports)
    lines.append(f"  {macro['name']} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(top_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
