# ----------------------------------------------------------------------
# lef_macro.py    Reads and writes a one-macro abstract LEF
# ----------------------------------------------------------------------

import re

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_macro(path):
    """The single macro of an abstract as a dict, coordinates in database units.

    Every statement that the abstract may hold is known here, and any
    other line raises LefError, so that a shape cannot be skipped unread.
    """
    with open(path) as handle:
        lines = handle.read().splitlines()

    macro = {"header": [], "name": None, "foreign": None, "class": None, "size": None,
             "pins": [], "obstructions": [], "dbu": 1000}
    pin = None
    layer = None
    section = "header"

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = "%s:%d" % (path, number)

        if section == "header":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS") or line == "END UNITS":
                macro["header"].append(line)
            elif keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                macro["header"].append(line)
                macro["dbu"] = int(words[2])
            elif keyword == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                section = "macro"
            else:
                raise LefError("%s: unexpected line '%s'" % (where, line))
            continue

        if section == "macro":
            if keyword == "FOREIGN":
                macro["foreign"] = line
            elif keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_dbu(words[1], macro, where), to_dbu(words[3], macro, where))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                section = "library"
            else:
                raise LefError("%s: unexpected line '%s' in MACRO %s" % (where, line, macro["name"]))
            continue

        if section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                macro["pins"].append(pin)
                section = "macro"
            else:
                raise LefError("%s: unexpected line '%s' in PIN %s" % (where, line, pin["name"]))
            continue

        if section in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer is not None:
                rect = tuple(to_dbu(word, macro, where) for word in words[1:])
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    raise LefError("%s: empty or inverted RECT '%s'" % (where, line))
                shape = (layer, rect)
                (pin["shapes"] if section == "port" else macro["obstructions"]).append(shape)
            elif keyword == "END" and len(words) == 1:
                section = "pin" if section == "port" else "macro"
            else:
                raise LefError("%s: unexpected line '%s'" % (where, line))
            continue

        if section == "library":
            if line == "END LIBRARY":
                section = "done"
                continue
            raise LefError("%s: unexpected line '%s' after MACRO %s" % (where, line, macro["name"]))

        raise LefError("%s: line '%s' after END LIBRARY" % (where, line))

    if macro["name"] is None:
        raise LefError("%s: no MACRO" % path)
    if section not in ("library", "done"):
        raise LefError("%s: MACRO %s is not closed" % (path, macro["name"]))
    if macro["size"] is None:
        raise LefError("%s: MACRO %s has no SIZE" % (path, macro["name"]))
    return macro


def to_dbu(word, macro, where):
    try:
        return int(round(float(word) * macro["dbu"]))
    except ValueError:
        raise LefError("%s: '%s' is not a number" % (where, word))


def microns(value, dbu=1000):
    text = "%.3f" % (value / dbu)
    return text.rstrip("0").rstrip(".") if "." in text else text


def write_macro(macro, path, obstruction_comment=()):
    dbu = macro["dbu"]

    def rect_line(rect):
        return "        RECT  %s ;" % " ".join(microns(value, dbu) for value in rect)

    lines = []
    for line in macro["header"]:
        indent = "    " if line.startswith("DATABASE") else ""
        lines.append(indent + line)
    lines.append("")
    lines.append("MACRO %s" % macro["name"])
    if macro["foreign"]:
        lines.append("  " + macro["foreign"])
    if macro["class"]:
        lines.append("  CLASS %s ;" % macro["class"])
    lines.append("  SIZE %s BY %s ;" % (microns(macro["size"][0], dbu), microns(macro["size"][1], dbu)))

    for pin in macro["pins"]:
        lines.append("  PIN %s" % pin["name"])
        if pin["direction"]:
            lines.append("    DIRECTION %s ;" % pin["direction"])
        lines.append("    USE %s ;" % pin["use"])
        lines.append("    PORT")
        for layer, rects in grouped(pin["shapes"]):
            lines.append("      LAYER %s ;" % layer)
            lines.extend(rect_line(rect) for rect in rects)
        lines.append("    END")
        lines.append("  END %s" % pin["name"])

    for comment in obstruction_comment:
        lines.append(("  # " + comment).rstrip())
    lines.append("  OBS")
    for layer, rects in grouped(macro["obstructions"]):
        lines.append("    LAYER %s ;" % layer)
        lines.extend(rect_line(rect) for rect in rects)
    lines.append("  END")
    lines.append("END %s" % macro["name"])
    lines.append("END LIBRARY")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def grouped(shapes):
    order = []
    rects = {}
    for layer, rect in shapes:
        if layer not in rects:
            order.append(layer)
            rects[layer] = []
        rects[layer].append(rect)
    return [(layer, rects[layer]) for layer in order]


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def outline(size):
    """The L as two rectangles: the south arm and the west arm above it."""
    width, height = size
    notch_x, notch_y = width // 2, height // 2
    return [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]


def notch(size):
    width, height = size
    return (width // 2, height // 2, width, height)


def intersection(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def clip(rect, boxes):
    return [piece for piece in (intersection(rect, box) for box in boxes) if piece]


def covered_area(rects, within):
    """Area of the union of rects inside the box within, on a compressed grid."""
    pieces = clip_all(rects, [within])
    xs = sorted({value for rect in pieces for value in (rect[0], rect[2])})
    ys = sorted({value for rect in pieces for value in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in pieces):
                area += (right - left) * (top - bottom)
    return area


def clip_all(rects, boxes):
    return [piece for rect in rects for piece in clip(rect, boxes)]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)
