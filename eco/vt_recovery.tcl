# ----------------------------------------------------------------------
# vt_recovery.tcl    Vt recovery swaps on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start        $::env(VT_START_DIR)
set results      $::env(RESULTS_DIR)
set reports      $::env(REPORTS_DIR)
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin  $::env(VT_HOLD_MARGIN)
set batch_size   1000

read_db $start/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Sign-off timing of the func mode
# ----------------------------------------------------------------------

foreach corner {slow fast} {
    read_spef -corner $corner $start/6_final.spef
}
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) prax_func.sdc]
set_propagated_clock [all_clocks]

# The port budgets load the timer before the clocks propagate, so the
# parasitics are read again, as sign-off does
foreach corner {slow fast} {
    read_spef -corner $corner $start/6_final.spef
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        return ${tag}VT
    }
    return ""
}

proc vt_mix {} {
    set count [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set vt [flavour $master]
        if {$vt ne ""} {
            dict incr count $vt
        }
    }
    return $count
}

proc figures {} {
    dict set result setup_wns [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
    dict set result setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]]
    dict set result hold_slow [sta::time_sta_ui [sta::worst_slack_scene $::slow min]]
    dict set result hold_fast [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]
    dict set result slews     [sta::max_slew_violation_count]
    dict set result caps      [sta::max_capacitance_violation_count]
    dict set result leakage   [expr {1e3 * [lindex [sta::design_power $::slow] 2]}]
    dict set result mix       [vt_mix]
    return $result
}

proc figure_lines {label result} {
    set mix   [dict get $result mix]
    set cells [tcl::mathop::+ {*}[dict values $mix]]
    set lines [list [format "%-7s setup WNS %7.1f ps  TNS %9.1f ps  hold SS %6.1f ps  FF %6.1f ps  leakage SS %.4f mW" \
        $label [dict get $result setup_wns] [dict get $result setup_tns] \
        [dict get $result hold_slow] [dict get $result hold_fast] [dict get $result leakage]]]
    set line [format "%-7s" ""]
    dict for {vt number} $mix {
        append line [format "  %-4s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
    }
    lappend lines [format "%s  cells %d  slew misses %d  cap misses %d" $line $cells \
        [dict get $result slews] [dict get $result caps]]
    return $lines
}

# ----------------------------------------------------------------------
# Endpoint slack near the margins
# ----------------------------------------------------------------------

# Worst slack of every endpoint below the margin, setup at SS and hold
# at SS and FF, in ps
proc endpoints_below {delay margin} {
    set scenes [expr {$delay eq "max" ? "slow" : "slow fast"}]
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $margin \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
            dict set found $pin $slack
        }
    }
    return $found
}

source [file join [file dirname [info script]] vt_mixer.tcl]
set mixer [mixer_cells]

set before [figures]
set mixer_before [mixer_figures $mixer $slow]
set start_slack [dict create \
    max [endpoints_below max $setup_margin] \
    min [endpoints_below min $hold_margin]]

# An endpoint may end below the margin only where it started there, and
# then no lower than it started. Slew and capacitance misses may not grow.
proc timing_kept {} {
    foreach {delay margin} [list max $::setup_margin min $::hold_margin] {
        set worst [expr {$delay eq "max"
            ? [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
            : min([sta::time_sta_ui [sta::worst_slack_scene $::slow min]],
                  [sta::time_sta_ui [sta::worst_slack_scene $::fast min]])}]
        if {$worst >= $margin} {
            continue
        }
        dict for {pin slack} [endpoints_below $delay $margin] {
            if {![dict exists $::start_slack $delay $pin]
                || $slack < [dict get $::start_slack $delay $pin] - 0.01} {
                set ::refusal [format "%s slack %.2f ps at %s" $delay $slack $pin]
                return 0
            }
        }
    }
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    set ::refusal "$slews slew and $caps capacitance misses"
    return [expr {$slews <= [dict get $::before slews] && $caps <= [dict get $::before caps]}]
}

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

# The flavours share size, pins and obstructions in the kit's LEFs and
# differ only in their Vt implant. A pair that differs on any routing or
# cut layer is refused, so that no wire needs to change.
proc shapes {master} {
    set result [list [$master getWidth] [$master getHeight]]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$mterm getName] $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes [list OBS $box]
    }
    foreach entry $boxes {
        lassign $entry owner box
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend result [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $result]
}

set footprint_refused {}
proc same_footprint {from to} {
    set key "[$from getName] [$to getName]"
    if {![info exists ::footprint($key)]} {
        set ::footprint($key) [expr {[shapes $from] eq [shapes $to]}]
        if {!$::footprint($key)} {
            lappend ::footprint_refused $key
        }
    }
    return $::footprint($key)
}

# Registers, clock gates and every cell with a pin on a clock network
# keep their masters, so that the tree and the clock pins stay as built
proc clocked {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
        set pin [sta_pin $inst $iterm]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc candidates {from_vt to_tag} {
    set db [ord::get_db]
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
            || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name]
            || [flavour $master] ni $from_vt} {
            continue
        }
        regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base
        set target [$db findMaster ${base}_ASAP7_75t_$to_tag]
        if {$target eq "NULL" || ![same_footprint $master $target] || [clocked $inst]} {
            continue
        }
        lappend result [list $inst $master $target]
    }
    return $result
}

# ----------------------------------------------------------------------
# Ranking by leakage saved per ps lost
# ----------------------------------------------------------------------

proc arrival {pin} {
    set worst ""
    foreach property {arrival_max_rise arrival_max_fall} {
        set time [get_property $pin $property]
        if {[string is double -strict $time] && abs($time) < 1e6
            && ($worst eq "" || $time > $worst)} {
            set worst $time
        }
    }
    return $worst
}

proc sta_pin {inst iterm} {
    return [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
}

# Output arrival less the latest input arrival, at SS
proc own_delay {inst} {
    set latest_in ""
    set latest_out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set time [arrival [sta_pin $inst $iterm]]
        if {$time eq ""} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {$latest_in eq "" || $time > $latest_in} { set latest_in $time }
        } elseif {$latest_out eq "" || $time > $latest_out} {
            set latest_out $time
        }
    }
    if {$latest_in eq "" || $latest_out eq ""} {
        return 0.0
    }
    return [expr {$latest_out - $latest_in}]
}

proc pin_slack {pin delay} {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        return $slack
    }
    return ""
}

# Least setup slack at the outputs, and whether the cell stays clear of
# near-critical paths that it does not lie on: a swap changes the load
# on its input nets, and so the delay of their drivers, by a little
proc slack_at {inst} {
    set setup ""
    set clear 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin  [sta_pin $inst $iterm]
        set hold [pin_slack $pin min]
        if {$hold ne "" && $hold < $::hold_margin + 1.0} {
            set clear 0
        }
        if {[$iterm isOutputSignal]} {
            set slack [pin_slack $pin max]
            if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
                set setup $slack
            }
            continue
        }
        foreach driver [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == output"] {
            set slack [pin_slack $driver max]
            set hold  [pin_slack $driver min]
            if {($slack ne "" && $slack < $::setup_margin + 1.0) || ($hold ne "" && $hold < $::hold_margin + 1.0)} {
                set clear 0
            }
        }
    }
    return [list $setup $clear]
}

proc leakage {inst} {
    return [lindex [sta::instance_power [sta::find_instance [$inst getName]] $::slow] 2]
}

# Every candidate is measured in its own and in its target flavour, with
# all of them swapped at once, and ranked by the leakage saved per ps of
# its own delay growth. Growth measured so can't be told apart from the
# neighbours' with all swapped, and read single cells 30 ps short, so the
# step that a swap may cost the path is taken as the larger of the growth
# and the cell's own delay. A cell that touches a path within 1 ps of a
# margin that it would not itself slow is dropped.
proc rank {candidates} {
    set measured {}
    foreach entry $candidates {
        lassign $entry inst from to
        lappend measured [list [leakage $inst] [own_delay $inst] [lindex [slack_at $inst] 1]]
    }
    foreach entry $candidates {
        lassign $entry inst from to
        $inst swapMaster $to
    }
    set ranked {}
    foreach entry $candidates before $measured {
        lassign $entry inst from to
        lassign $before leak_from delay_from clear
        set saved [expr {$leak_from - [leakage $inst]}]
        set grown [expr {[own_delay $inst] - $delay_from}]
        if {$saved > 0 && $clear} {
            lappend ranked [list [expr {$saved / max($grown, 0.1)}] $inst $from $to \
                [expr {max($grown, $delay_from)}]]
        }
    }
    foreach entry $candidates {
        lassign $entry inst from to
        $inst swapMaster $from
    }
    return [lsort -real -decreasing -index 0 $ranked]
}

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# OpenDB's swapMaster keeps the nets' parasitics in the timer, because
# every pin keeps its name and net. Batches go in rank order, and a cell
# joins one only while its output's setup slack, less its delay step,
# stays above the margin. A batch that breaks timing is undone and tried
# again in halves, down to single cells, which are then left as they are.
proc swap_all {ranked} {
    set swapped {}
    set pending [list $ranked]
    while {[llength $pending]} {
        set work    [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set batch   {}
        while {[llength $batch] < $::batch_size && [llength $work]} {
            set entry [lindex $work 0]
            set work  [lrange $work 1 end]
            set slack [lindex [slack_at [lindex $entry 1]] 0]
            if {$slack eq "" || $slack - [lindex $entry 4] >= $::setup_margin} {
                lappend batch $entry
            }
        }
        if {[llength $work]} {
            set pending [linsert $pending 0 $work]
        }
        if {![llength $batch]} {
            continue
        }
        foreach entry $batch {
            [lindex $entry 1] swapMaster [lindex $entry 3]
        }
        incr ::timing_updates
        if {[timing_kept]} {
            lappend swapped {*}$batch
            utl::report "kept   [llength $batch] cells, [llength $swapped] in all"
            continue
        }
        utl::report "undone [llength $batch] cells: $::refusal"
        foreach entry $batch {
            [lindex $entry 1] swapMaster [lindex $entry 2]
        }
        if {[llength $batch] > 1} {
            set middle  [expr {[llength $batch] / 2}]
            set pending [linsert $pending 0 [lrange $batch 0 [expr {$middle - 1}]] [lrange $batch $middle end]]
        } else {
            lassign $batch entry
            utl::report "  left [[lindex $entry 1] getName] [[lindex $entry 2] getName], step [format %.1f [lindex $entry 4]] ps"
        }
    }
    return $swapped
}

set timing_updates 0

# SLVT cells that can't reach RVT get a second try at LVT
set to_rvt [rank [candidates {LVT SLVT} R]]
utl::info FLW 901 "[llength $to_rvt] LVT and SLVT cells ranked for RVT"
set swapped [swap_all $to_rvt]
utl::info FLW 902 "[llength $swapped] cells swapped to RVT"

set to_lvt [rank [candidates SLVT L]]
utl::info FLW 903 "[llength $to_lvt] SLVT cells ranked for LVT"
set swapped_lvt [swap_all $to_lvt]
utl::info FLW 904 "[llength $swapped_lvt] cells swapped to LVT"

set after [figures]
set mixer_after [mixer_figures $mixer $slow]
if {!([dict get $after setup_wns] >= min($setup_margin, [dict get $before setup_wns])
      && [dict get $after hold_slow] >= min($hold_margin, [dict get $before hold_slow])
      && [dict get $after hold_fast] >= min($hold_margin, [dict get $before hold_fast]))} {
    utl::error FLW 905 "timing after the swaps is below its floor"
}

# ----------------------------------------------------------------------
# ECO database and report
# ----------------------------------------------------------------------

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

# No wire changes, so the routed extraction and constraints carry over
file copy -force $start/6_final.spef $start/6_final.sdc $results

set kinds [dict create]
set file [open $reports/vt_swaps.txt w]
foreach entry [concat $swapped $swapped_lvt] {
    lassign $entry ratio inst from to
    dict incr kinds "[flavour $from] to [flavour $to]"
    puts $file [format "%-60s %-28s %s" [$inst getName] [$from getName] [$to getName]]
}
close $file

set report [list "Vt recovery, func mode, setup at SS, hold at SS and FF" \
    "start $start/6_final.odb" \
    [format "margins: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin] ""]
lappend report {*}[figure_lines before $before] {*}[figure_lines after $after] ""
lappend report [mixer_line before $mixer_before] [mixer_line after $mixer_after] ""
dict for {kind number} $kinds {
    lappend report [format "swapped %-12s %6d" $kind $number]
}
lappend report [format "ranked for RVT %6d, for LVT %6d, batches timed %d" \
    [llength $to_rvt] [llength $to_lvt] $timing_updates]
if {[llength $footprint_refused]} {
    lappend report "footprints that differ, not swapped: [join $footprint_refused {, }]"
} else {
    lappend report "footprints: every pair met has the same size, pins and obstructions"
}
puts [join $report \n]
set file [open $reports/vt_recovery.txt w]
puts $file [join $report \n]
close $file

