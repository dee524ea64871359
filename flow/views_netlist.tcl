# ----------------------------------------------------------------------
# views_netlist.tcl    PRAX netlist, SPEF and one mode's SDC read back
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set mode  $::env(VIEWS_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $views/prax.v
link_design prax
read_spef $views/prax.spef

# ----------------------------------------------------------------------
# Ports against the LEF
# ----------------------------------------------------------------------

set file [open $::env(VIEWS_WORK)/lef_pins.txt]
set lef_pins [split [string trim [read $file]] \n]
close $file

set netlist_pins {}
foreach port [get_ports *] {
    lappend netlist_pins [list [get_full_name $port] [get_property $port direction]]
}
set differences 0
foreach pin $lef_pins {
    if {$pin ni $netlist_pins} {
        puts "prax.lef has [lindex $pin 1] [lindex $pin 0], which prax.v lacks"
        incr differences
    }
}
foreach pin $netlist_pins {
    if {$pin ni $lef_pins} {
        puts "prax.v has [lindex $pin 1] [lindex $pin 0], which prax.lef lacks"
        incr differences
    }
}
if {$differences} {
    utl::error FLW 984 "The ports of prax.v and the signal pins of prax.lef differ"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $views/prax_$mode.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d ports" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [llength $netlist_pins]]
}
