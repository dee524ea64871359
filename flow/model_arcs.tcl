# ----------------------------------------------------------------------
# model_arcs.tcl    Interface arcs of the listed ports at one corner
# ----------------------------------------------------------------------

# Each figure is the arc that a timing model gives for the port: setup
# is the data delay from the port and the check's margin less the
# capture clock's delay, hold the clock's delay and the margin less the
# data delay, and clock to output the arrival at the port after the
# launching edge of a register. Shift mode budgets the reset pins on the
# same clocks, and their paths to outputs are arcs of their own, so they
# are left out of clock to output. Port budgets, uncertainty and the reconvergence credit
# against a reference pin stay out, so that the flat block and the model
# give the same figure for the same path.
proc port_arc {corner check port clock} {
    set port_object [get_ports $port]
    switch $check {
        setup {
            set path_ends [find_timing_paths -from $port_object -path_delay max -scenes $corner \
                               -group_path_count 100000 -endpoint_path_count 1]
        }
        hold {
            set path_ends [find_timing_paths -from $port_object -path_delay min -scenes $corner \
                               -group_path_count 100000 -endpoint_path_count 1]
        }
        late {
            set path_ends [find_timing_paths -rise_from [get_clocks $clock] -to $port_object -path_delay max \
                               -scenes $corner -group_path_count 100 -endpoint_path_count 10]
        }
        early {
            set path_ends [find_timing_paths -rise_from [get_clocks $clock] -to $port_object -path_delay min \
                               -scenes $corner -group_path_count 100 -endpoint_path_count 10]
        }
    }

    set arcs {}
    foreach path_end $path_ends {
        set points [get_property $path_end points]
        set start [get_property [lindex $points 0] arrival]
        set end   [get_property [lindex $points end] arrival]
        if {$check in {setup hold}} {
            if {![$path_end is_check] || [get_name [get_property $path_end endpoint_clock]] ne $clock} {
                continue
            }
            set clock_delay [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            if {$check eq "setup"} {
                lappend arcs [expr {$end - $start + $margin - $clock_delay}]
            } else {
                lappend arcs [expr {$clock_delay + $margin - ($end - $start)}]
            }
        } elseif {[$path_end is_output_delay] && ![[get_property $path_end startpoint] is_top_level_port]} {
            lappend arcs $end
        }
    }
    if {![llength $arcs]} {
        return missing
    }
    if {$check eq "early"} {
        return [format %.2f [tcl::mathfunc::min {*}$arcs]]
    }
    return [format %.2f [tcl::mathfunc::max {*}$arcs]]
}

set corner $::env(CORNERS)
set mode   $::env(VIEWS_MODE)

set lines {}
set file [open $::env(MODEL_PAIRS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line pair_mode interface check port clock
    if {$pair_mode eq $mode} {
        set arc [port_arc $corner $check $port $clock]
        lappend lines [format "%-6s %-6s %-6s %-16s %-9s %s" $mode $interface $check $port $clock $arc]
    }
}
close $file

puts [join $lines \n]
set file [open $::env(MODEL_ARCS) w]
puts $file [join $lines \n]
close $file
