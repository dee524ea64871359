# ----------------------------------------------------------------------
# eco.tcl    Last timing repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc ::eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc ::eco_summary {label} {
    puts "$label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

eco_extract 5_eco_before
eco_summary "Routed"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Instances as routed, to find what repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed
# again. Everything else keeps its routing.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 981 "[llength $touched] nets routed again"

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

global_connect
global_route -end_incremental
if {[llength $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract 5_eco_after
eco_summary "After the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
