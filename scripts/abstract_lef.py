#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_lef.py    Cuts OpenROAD's abstract of PRAX to the L
# ----------------------------------------------------------------------

import argparse
import sys

from lef_macro import LefError, clip, clip_all, outline, read_macro, write_macro

METAL_LAYERS  = ["M%d" % level for level in range(1, 10)]
SUPPLY_LAYERS = ("M9",)

# The kit's technology LEF has its OVERLAP layer commented out, and
# OpenROAD drops a macro's whole OBS with ODB-0176 when it names one, so
# the footprint can't be drawn there
FOOTPRINT_COMMENT = (
    "Footprint: the ASAP7 technology LEF defines no OVERLAP layer, so the L",
    "is drawn instead as the obstruction of every metal layer, M1 to M9,",
    "each exactly the L. The notch, the northeast quarter of SIZE, is free",
    "on every layer. OpenROAD's placers take the whole of SIZE for a macro",
    "without OVERLAP shapes, so cells can be placed in the notch only once",
    "the top's technology LEF defines an OVERLAP layer to draw the L on.",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.source)
    except LefError as error:
        sys.exit("abstract_lef: %s" % error)

    shape = outline(macro["size"])

    # The database's supply pins are the M9 straps. The abstract adds
    # every other supply shape that meets the edge, down to M1 rails, and
    # those stay covered by the obstructions instead.
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            kept = [(layer, piece) for layer, rect in pin["shapes"] if layer in SUPPLY_LAYERS
                    for piece in clip(rect, shape)]
            if not kept:
                sys.exit("abstract_lef: supply pin %s has no shape on %s" % (pin["name"], " or ".join(SUPPLY_LAYERS)))
            pin["shapes"] = kept

    # Obstructions within the L, and the L on every metal layer
    layers = []
    for layer, rect in macro["obstructions"]:
        if layer not in layers and layer not in METAL_LAYERS:
            layers.append(layer)
    obstructions = []
    for layer in layers:
        rects = [rect for name, rect in macro["obstructions"] if name == layer]
        obstructions.extend((layer, piece) for piece in clip_all(rects, shape))
    for layer in METAL_LAYERS:
        obstructions.extend((layer, rect) for rect in shape)
    macro["obstructions"] = obstructions

    write_macro(macro, arguments.output, FOOTPRINT_COMMENT)


if __name__ == "__main__":
    main()
