# ----------------------------------------------------------------------
# prax_vt.toml    PRAX sign-off of the Vt recovery ECO
# ----------------------------------------------------------------------

include = ["signoff/prax.limits.toml", "signoff/prax_power.toml", "signoff/prax_design.toml"]
design  = "design.json"

# The closed database that the ECO starts from (make's VT_START)
[vars]
start = "build/flow/results/asap7/prax/base"

# ----------------------------------------------------------------------
# ECO results
# ----------------------------------------------------------------------

# The netlist from synthesis is the start's, since the swaps change no
# function
[files]
synth = "$start/1_2_yosys.v"
odb   = "build/flow/results/asap7/prax/vt/6_final.odb"
gds   = "build/flow/results/asap7/prax/vt/6_final.gds"

# ----------------------------------------------------------------------
# Unchanged since the closed database
# ----------------------------------------------------------------------

[frozen]
start  = "$start/6_final.odb"
reason = "the ECO only swaps logic cells between Vt flavours of one footprint"
keep   = [
    "ports",       # no port is added or removed
    "logic",       # a flavour swap keeps function and drive, as a resize does
    "placement",   # every cell keeps its place and orientation
    "pins",        # the block's pin shapes are not touched
    "outline",     # die and core are fixed at RTL freeze
    "clock_tree",  # clock buffers, gates and registers keep their masters
]
# The flavours' pins and obstructions are equal on every metal and cut
# layer, so no wire, via or fill shape changes
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
