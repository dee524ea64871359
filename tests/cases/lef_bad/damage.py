#!/usr/bin/env python3
# ----------------------------------------------------------------------
# damage.py    Copy of the PRAX LEF with notch and footprint faults
# ----------------------------------------------------------------------

import re
import sys

MOVED_PIN = "fft_valid"
NORTH_UM  = 10.0
CROSSING  = "    LAYER M4 ;\n        RECT  100 120 200 121 ;\n"


def main():
    source, damaged = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # The pin moves north from the notch's south edge into the notch
    pin = re.search(r"  PIN %s\n.*?  END %s\n" % (re.escape(MOVED_PIN), re.escape(MOVED_PIN)), text, re.S)
    if not pin:
        sys.exit("damage: no PIN %s in %s" % (MOVED_PIN, source))

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return "RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0 + NORTH_UM, x1, y1 + NORTH_UM)

    moved = re.sub(r"RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;", shifted, pin.group(0))
    text = text[:pin.start()] + moved + text[pin.end():]

    # An obstruction strip from the west arm across the notch
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit("damage: no OBS in %s" % source)
    head, obstructions = text[:start], text[start:]
    obstructions = obstructions.replace("\n  OBS\n", "\n  OBS\n" + CROSSING, 1)

    # The M2 obstruction loses the west arm, so the footprint is no longer the L
    obstructions, count = re.subn(r"(    LAYER M2 ;\n        RECT [^\n]*\n)        RECT [^\n]*\n", r"\1",
                                  obstructions, count=1)
    if count != 1:
        sys.exit("damage: no second M2 obstruction in %s" % source)

    with open(damaged, "w") as handle:
        handle.write(head + obstructions)


if __name__ == "__main__":
    main()
