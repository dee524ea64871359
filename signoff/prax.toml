# ----------------------------------------------------------------------
# prax.toml    PRAX sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/prax.limits.toml", "signoff/prax_power.toml", "signoff/prax_design.toml"]
design  = "design.json"

# ----------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/prax/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/prax/base/6_final.odb"
gds   = "build/flow/results/asap7/prax/base/6_final.gds"
