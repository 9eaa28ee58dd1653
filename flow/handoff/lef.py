# ============================================================================
# lef.py
# Reader for the block's abstract LEF
# ============================================================================

from collections import defaultdict


# Name, size, each pin's direction, use and shapes by layer, and the
# obstructions by layer
def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list)}
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = {"direction": None, "use": None, "rects": defaultdict(list)}
            macro["pins"][words[1]] = section
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and section not in (None, "obs") \
                and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif section is None:
            continue
        elif words[0] == "DIRECTION":
            section["direction"] = words[1]
        elif words[0] == "USE":
            section["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "obs":
                macro["obs"][layer].append(rect)
            else:
                section["rects"][layer].append(rect)
    return macro
