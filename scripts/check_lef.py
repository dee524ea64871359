#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_lef.py    Footprint, notch and pin layers of the PRAX LEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

from lef_macro import LefError, area, covered_area, intersection, microns, notch, outline, read_macro

MACRO_NAME     = "prax"
METAL_LAYERS   = ["M%d" % level for level in range(1, 10)]
SIGNAL_LAYERS  = ["M%d" % level for level in range(1, 8)]
SUPPLY_LAYERS  = ["M8", "M9"]
SUPPLY_PINS    = {"VDD": "POWER", "VSS": "GROUND"}


def read_die(config_path, dbu):
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+DIE_AREA\s*[?:]?=\s*(.*)", line)
            if match:
                values = [float(word) for word in match.group(1).split()]
                if len(values) == 4 and values[0] == 0 and values[1] == 0:
                    return int(round(values[2] * dbu)), int(round(values[3] * dbu))
    raise LefError("%s: no DIE_AREA with its origin at 0 0" % config_path)


def box_text(rect, dbu):
    return "(%s)" % " ".join(microns(value, dbu) for value in rect)


def check(macro, die):
    failures = []
    dbu = macro["dbu"]
    size = macro["size"]

    # Size and class
    if macro["name"] != MACRO_NAME:
        failures.append(("macro", "MACRO is %s, not %s" % (macro["name"], MACRO_NAME)))
    if macro["class"] != "BLOCK":
        failures.append(("macro", "CLASS is %s, not BLOCK" % macro["class"]))
    if size != die:
        failures.append(("size", "SIZE %s BY %s is not the die %s BY %s" % (
            microns(size[0], dbu), microns(size[1], dbu), microns(die[0], dbu), microns(die[1], dbu))))

    shape = outline(die)
    keep_out = notch(die)
    box = (0, 0, die[0], die[1])
    shape_area = sum(area(rect) for rect in shape)

    # Footprint
    overlap = [rect for layer, rect in macro["obstructions"] if layer == "OVERLAP"]
    if overlap:
        footprint = {"OVERLAP": overlap}
    else:
        footprint = {layer: [rect for name, rect in macro["obstructions"] if name == layer] for layer in METAL_LAYERS}
    for layer, rects in footprint.items():
        inside = sum(covered_area(rects, rect) for rect in shape)
        if inside != shape_area:
            failures.append(("footprint", "%s covers %.1f of the L's %.1f um2" % (
                layer, inside / dbu ** 2, shape_area / dbu ** 2)))

    # Obstructions
    for layer, rect in macro["obstructions"]:
        if intersection(rect, keep_out):
            failures.append(("notch", "obstruction on %s %s enters the notch %s" % (
                layer, box_text(rect, dbu), box_text(keep_out, dbu))))
        if intersection(rect, box) != rect:
            failures.append(("outline", "obstruction on %s %s leaves SIZE" % (layer, box_text(rect, dbu))))

    # Pins
    signals = 0
    found_supplies = set()
    for pin in macro["pins"]:
        name = pin["name"]
        if not pin["shapes"]:
            failures.append(("pin", "%s has no shape" % name))
        supply = pin["use"] in ("POWER", "GROUND")
        if supply:
            found_supplies.add(name)
            if SUPPLY_PINS.get(name) != pin["use"]:
                failures.append(("pin", "%s is USE %s" % (name, pin["use"])))
        else:
            signals += 1
        allowed = SUPPLY_LAYERS if supply else SIGNAL_LAYERS
        for layer, rect in pin["shapes"]:
            if layer not in allowed:
                failures.append(("layer", "%s on %s, outside %s to %s" % (name, layer, allowed[0], allowed[-1])))
            if intersection(rect, keep_out):
                failures.append(("notch", "pin %s on %s %s enters the notch %s" % (
                    name, layer, box_text(rect, dbu), box_text(keep_out, dbu))))
            if intersection(rect, box) != rect:
                failures.append(("outline", "pin %s on %s %s leaves SIZE" % (name, layer, box_text(rect, dbu))))
    for name in sorted(set(SUPPLY_PINS) - found_supplies):
        failures.append(("pin", "supply pin %s is missing" % name))
    if not signals:
        failures.append(("pin", "no signal pin"))

    summary = "%s: SIZE %s x %s um, footprint the L on %s, %d signal and %d supply pins clear of the notch" % (
        macro["name"], microns(size[0], dbu), microns(size[1], dbu),
        "OVERLAP" if overlap else "M1 to M9", signals, len(found_supplies))
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings holding DIE_AREA")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef)
        die = read_die(arguments.config, macro["dbu"])
        failures, summary = check(macro, die)
    except (LefError, OSError) as error:
        print("FAIL %-10s %s" % ("input", error))
        return 1

    for item, message in failures:
        print("FAIL %-10s %s" % (item, message))
    if failures:
        print("LEF check FAILED: %d findings in %s" % (len(failures), arguments.lef))
        return 1
    print("PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
