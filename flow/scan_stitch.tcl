# ----------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by branch and placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set die   [$block getDieArea]

# Chains 0 to 6 share the core_clk flops, chain 7 takes the cfg_clk ones
set core_chains 7
set cfg_chain   7

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# Follows a clock net up through clock gates and buffers to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[string match BUF* $master]} {
                set next [[$driver findITerm A] getNet]
            } else {
                utl::error FLW 940 "Clock net [$net getName] is driven by $master [$driver getName]"
            }
        }
        set net $next
    }
    return ""
}

set flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------
# Order by placement and clock branch
# ----------------------------------------------------------------------

# All scan ports sit together on the south edge
set ports_x 0
foreach chain {0 1 2 3 4 5 6 7} {
    set box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
    set ports_x [expr {$ports_x + [$box xMin] / 8.0}]
}
set ports_y [$die yMin]
set ring_width [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Items are {x y name payload}. They are taken in rings of twenty rows
# around the ports, out through every second one and back through the
# rest, so that both ends lie on the side nearer the ports.
proc ring_order {items x0 y0 ring_width} {
    set keyed {}
    foreach item $items {
        lassign $item x y name payload
        set ring  [expr {int(hypot($x - $x0, $y - $y0) / $ring_width)}]
        set angle [expr {atan2($y - $y0, $x - $x0)}]
        lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $name $payload]
    }
    set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {lindex $entry 3}]

    set out  {}
    set back {}
    foreach {first second} $ordered {
        lappend out $first
        if {$second ne ""} {
            lappend back $second
        }
    }
    return [concat $out [lreverse $back]]
}

proc flop_item {inst} {
    lassign [$inst getLocation] x y
    list $x $y [$inst getName] $inst
}

# A link between flops of two clock branches carries their skew into the
# hold check of shift mode. Stitched by placement alone, 6,569 of the
# 10,369 links crossed branches and took 6,047 hold buffers, against 354
# on the 3,800 links within one branch (run P10). Each chain therefore
# takes its flops branch by branch, a branch being the clock net of the
# flops before the tree is built: the branches in rings around the ports
# by their centre, and each branch's flops in rings around the ports.
proc branch_order {insts x0 y0 ring_width} {
    set branches [dict create]
    foreach inst $insts {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {branch members} $branches {
        set x_sum 0.0
        set y_sum 0.0
        set items {}
        foreach inst $members {
            set item [flop_item $inst]
            set x_sum [expr {$x_sum + [lindex $item 0]}]
            set y_sum [expr {$y_sum + [lindex $item 1]}]
            lappend items $item
        }
        set count [llength $members]
        lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $branch \
            [ring_order $items $x0 $y0 $ring_width]]
    }
    concat {*}[ring_order $centres $x0 $y0 $ring_width]
}

# The core_clk flops are cut into seven sectors by their angle seen from
# the ports, one a chain
set by_angle {}
foreach inst [dict get $flops core_clk] {
    lassign [$inst getLocation] x y
    lappend by_angle [list [expr {atan2($y - $ports_y, $x - $ports_x)}] [$inst getName] $inst]
}
set by_angle  [lmap entry [lsort -index 0 -real [lsort -index 1 $by_angle]] {lindex $entry 2}]
set per_chain [expr {([llength $by_angle] + $core_chains - 1) / $core_chains}]

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set sector [lrange $by_angle [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains $chain [branch_order $sector $ports_x $ports_y $ring_width]
}
dict set chains $cfg_chain [branch_order [dict get $flops cfg_clk] $ports_x $ports_y $ring_width]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Every scan port gets a buffer of its own beside the pin, like the
# functional ports
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc buffer_at_port {bterm master} {
    set block [ord::get_db_block]
    set name  [string map {[ _ ] {}} [$bterm getName]]
    set inst  [odb::dbInst_create $block $master ${name}_buffer]
    set net   [odb::dbNet_create $block ${name}_buffered]

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $inst setLocation [$box xMin] [expr {max([$box yMin], $row_height)}]
    $inst setPlacementStatus PLACED

    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect [$bterm getNet]
        [$inst findITerm Y] connect $net
    } else {
        set tied [$bterm getNet]
        $bterm disconnect
        if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        $bterm connect $net
        [$inst findITerm Y] connect $net
    }
    return $inst
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    }
    return [$iterm getNet]
}

dict for {chain members} $chains {
    if {![llength $members]} {
        utl::error FLW 942 "Scan chain $chain is empty"
    }

    set input_buffer  [buffer_at_port [$block findBTerm scan_in\[$chain\]] $port_buffer]
    set output_buffer [buffer_at_port [$block findBTerm scan_out\[$chain\]] $port_buffer]

    set previous [[$input_buffer findITerm Y] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    [$output_buffer findITerm A] connect $previous

    utl::info FLW 943 [format "Scan chain %d  %-8s %5d flops  %s to %s" $chain \
        [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

global_connect
