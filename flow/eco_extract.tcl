# ----------------------------------------------------------------------
# eco_extract.tcl    Extraction of the routed database for the ECO
# ----------------------------------------------------------------------

# Run in a session of its own. A database written after extraction in the
# same session lost the router's patch shapes and read 668,258 DRC
# markers in the next detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
