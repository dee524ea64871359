# ----------------------------------------------------------------------
# check_reset_hold.tcl    Shift-mode hold checks from the reset pins
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESET_HOLD_DB)

# Only which paths are checked matters here, so the clocks stay ideal
set ::clock_tree_built 0
read_sdc $::env(RESET_HOLD_SDC)

# In shift the synchronizers are bypassed, so each reset pin is data to
# every register it reaches. Each endpoint with a setup check from the pin
# must have a hold check from it too.
set lines {}
set failed 0
foreach port {core_rst_n cfg_rst_n} {
    # A search frees the paths of the one before, so each is read at once
    set setup_ends {}
    foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1] {
        lappend setup_ends [get_full_name [get_property $path endpoint]]
    }
    set hold_ends {}
    foreach path [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1] {
        lappend hold_ends [get_full_name [get_property $path endpoint]]
    }
    set setup_ends [lsort -unique $setup_ends]
    set hold_ends  [lsort -unique $hold_ends]

    set missing {}
    foreach end $setup_ends {
        if {[lsearch -sorted $hold_ends $end] < 0} {
            lappend missing $end
        }
    }

    if {[llength $setup_ends] == 0} {
        lappend lines "FAIL  $port: no endpoint timed from the pin"
        set failed 1
    } elseif {[llength $missing]} {
        lappend lines [format "FAIL  %s: %d of %d endpoints without a hold check, first %s" \
            $port [llength $missing] [llength $setup_ends] [lindex $missing 0]]
        set failed 1
    } else {
        lappend lines [format "PASS  %s: hold checked at all %d endpoints" $port [llength $setup_ends]]
    }
}

puts [join $lines \n]
set file [open $::env(RESET_HOLD_REPORT) w]
puts $file [join $lines \n]
close $file

if {$failed} {
    exit 1
}
