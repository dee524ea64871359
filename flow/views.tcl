# ----------------------------------------------------------------------
# views.tcl    Timing model of the ECO database at one corner
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 985 "A timing view needs exactly one corner, not '$corner'"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name prax_$corner -cell_name prax \
    $::env(VIEWS_DIR)/prax_$corner.lib
