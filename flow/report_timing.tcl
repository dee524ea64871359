# ----------------------------------------------------------------------
# report_timing.tcl    Functional setup at the slow corner before routing
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Once the tree exists, clocks propagate and port budgets count from the
# mean arrival
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc [file join $::env(CONSTRAINTS_DIR) prax_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set slow [sta::find_scene slow]
set wns  [sta::worst_slack_scene $slow max]
set tns  [sta::total_negative_slack_scene_cmd $slow max]

set lines [list "Functional setup at the slow corner after $stage" \
    [format "  WNS %8.1f ps" [sta::time_sta_ui $wns]] \
    [format "  TNS %8.1f ps" [sta::time_sta_ui $tns]] \
    "" \
    [format "  %8s %6s  %-60s %s" slack stages startpoint endpoint]]

# ----------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
    set stages {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
            lappend stages [get_full_name [$pin instance]]
        }
    }
    lappend lines [format "  %8.1f %6d  %-60s %s" \
        [get_property $path_end slack] \
        [llength [lsort -unique $stages]] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

puts [join $lines \n]
set file [open $::env(REPORTS_DIR)/timing_$stage.txt w]
puts $file [join $lines \n]
close $file
