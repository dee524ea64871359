# ----------------------------------------------------------------------
# clock_balance.tcl    Gated branches and cfg_clk balanced to core_clk
# ----------------------------------------------------------------------

# The tree builder puts the clock gates on a tree of their own beside the
# register tree and balances the two coarsely, and it builds cfg_clk for
# its few hundred registers only. Delay buffers ahead of each early clock
# gate, and ahead of the whole cfg_clk tree, bring the arrivals to the
# core_clk register tree. Arrivals are the slow corner's late ones.

set balance_cell      BUFx2_ASAP7_75t_L
set balance_step      18.0
set balance_tolerance 12.0

# Climbs from a clock net through the tree's buffers to its root, which is
# a clock port's net or a clock gate's output
proc ::balance_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc ::balance_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ::balance_arrival {inst} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        utl::error FLW 970 "No clock arrival at [$inst getName]/CLK"
    }
    return $arrival
}

# Register arrivals grouped by the root net of their branch
proc ::balance_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set root [balance_root [$clock getNet]]
        dict lappend groups [$root getName] [balance_arrival $inst]
    }
    return $groups
}

# Puts count buffers in a chain ahead of clock pins on one net, beside
# the first of them
proc ::balance_delay {iterms count cell} {
    set first [lindex $iterms 0]
    lassign [[$first getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    for {set index 0} {$index < $count} {incr index} {
        incr ::balance_count
        set net_option {}
        if {[llength $pins] > 1} {
            set net_option [list -net [get_nets [[$first getNet] getName]]]
        }
        insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -location $location \
            -buffer_name clock_balance_$::balance_count -net_name clock_balance_net_$::balance_count
    }
}

set ::balance_count 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------

# Two rounds, because a gate's own delay changes with the buffer ahead
for {set round 1} {$round <= 2} {incr round} {
    set groups    [balance_groups]
    set core_mean [balance_mean [dict get $groups core_clk]]
    set added     0
    set gates     0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_iterm [$inst findITerm CLK]
        if {[[balance_root [$clock_iterm getNet]] getName] ne "core_clk"} {
            continue
        }
        set branch [[$inst findITerm GCLK] getNet]
        if {$branch eq "NULL" || ![dict exists $groups [$branch getName]]} {
            continue
        }
        set deficit [expr {$core_mean - [balance_mean [dict get $groups [$branch getName]]]}]
        if {$deficit < $balance_tolerance} {
            continue
        }
        set count [expr {int(round($deficit / $balance_step))}]
        if {$count > 0} {
            balance_delay $clock_iterm $count $balance_cell
            incr added $count
            incr gates
        }
    }
    utl::info FLW 971 [format "Round %d: core_clk register mean %.1f ps, %d buffers ahead of %d clock gates" \
        $round $core_mean $added $gates]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The delay goes ahead of the SRAM's own clock buffer, never between that
# buffer and the pin, whose load would turn a small buffer's edge slow.
# The SRAM inputs need 50 ps of hold, and clocked at the register mean
# their write data took 511 hold buffers (run P10). The SRAMs are clocked
# 30 ps ahead of the mean, which the write paths' setup slack covers and
# which the read paths to dispatch gain.
set sram_lead 30.0
set groups    [balance_groups]
set core_mean [balance_mean [dict get $groups core_clk]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver  ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 976 "[$inst getName] has no clock driver"
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set deficit [expr {$core_mean - $sram_lead - $arrival}]
    set count   0
    if {$deficit >= $balance_tolerance} {
        set count [expr {int(round($deficit / $balance_step))}]
        balance_delay [list [$driver findITerm A]] $count $balance_cell
    }
    utl::info FLW 975 [format "%s clock %.1f ps against the register mean, %d buffers added" \
        [$inst getName] [expr {$arrival - $core_mean}] $count]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# cfg_clk to core_clk at the crossing registers
# ----------------------------------------------------------------------

proc ::balance_crossing {from to} {
    set launch  {}
    set capture {}
    set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 10000 -endpoint_path_count 1]
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        if {[$start is_top_level_port] || [$end is_top_level_port]} {
            continue
        }
        lappend launch  [[sta::sta_to_db_inst [$start instance]] getName]
        lappend capture [[sta::sta_to_db_inst [$end instance]] getName]
    }
    return [list [lsort -unique $launch] [lsort -unique $capture]]
}

proc ::balance_side_mean {names} {
    set arrivals {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 974 "Crossing register $name not found"
        }
        lappend arrivals [balance_arrival $inst]
    }
    balance_mean $arrivals
}

for {set round 1} {$round <= 2} {incr round} {
    lassign [balance_crossing cfg_clk core_clk] cfg_launch core_capture
    lassign [balance_crossing core_clk cfg_clk] core_launch cfg_capture
    set cfg_side  [lsort -unique [concat $cfg_launch $cfg_capture]]
    set core_side [lsort -unique [concat $core_launch $core_capture]]
    if {[llength $cfg_side] == 0 || [llength $core_side] == 0} {
        utl::error FLW 972 "No crossing registers found between cfg_clk and core_clk"
    }
    set deficit [expr {[balance_side_mean $core_side] - [balance_side_mean $cfg_side]}]
    utl::info FLW 973 [format "Round %d: %d core_clk and %d cfg_clk crossing registers, cfg_clk %.1f ps early" \
        $round [llength $core_side] [llength $cfg_side] $deficit]
    if {$deficit < $balance_tolerance} {
        break
    }

    # The chain goes at the root, ahead of every cfg_clk register and gate
    set port_net [[ord::get_db_block] findNet cfg_clk]
    set count    [expr {int(round($deficit / $balance_step))}]
    balance_delay [$port_net getITerms] $count $balance_cell
    estimate_parasitics -placement
}
