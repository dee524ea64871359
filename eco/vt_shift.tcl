# ----------------------------------------------------------------------
# vt_shift.tcl    Shift-mode timing of a database before and after
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set spef [file join [file dirname $::env(VT_DB)] 6_final.spef]
read_db $::env(VT_DB)

foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) prax_shift.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set figures [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

set label [expr {[info exists ::env(VT_BASELINE)] ? "after" : "before"}]
set line [format "%-7s shift setup WNS %7.1f ps  TNS %9.1f ps  hold SS %6.1f ps  FF %6.1f ps" $label \
    [dict get $figures setup_wns] [dict get $figures setup_tns] \
    [dict get $figures hold_slow] [dict get $figures hold_fast]]
puts $line
set file [open $::env(VT_FIGURES) w]
puts $file $line
puts $file "figures $figures"
close $file

# ----------------------------------------------------------------------
# Floors against the start
# ----------------------------------------------------------------------

# Each worst slack may close in to its margin, or stay where it started
# if that is lower
if {[info exists ::env(VT_BASELINE)]} {
    set file [open $::env(VT_BASELINE)]
    regexp -line {^figures (.*)$} [read $file] -> start
    close $file
    foreach {key margin} [list setup_wns $::env(VT_SETUP_MARGIN) hold_slow $::env(VT_HOLD_MARGIN) \
                              hold_fast $::env(VT_HOLD_MARGIN)] {
        set floor [expr {min($margin, [dict get $start $key])}]
        if {[dict get $figures $key] < $floor} {
            utl::error FLW 911 [format "shift %s %.1f ps is below its floor of %.1f ps" \
                $key [dict get $figures $key] $floor]
        }
    }
}
