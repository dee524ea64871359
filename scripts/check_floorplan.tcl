# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan, pin, chain and layer targets
# ----------------------------------------------------------------------

# The outline was derived at RTL freeze from 54% starting utilization
# (7,659 um2 of cells) and does not change. A later netlist may fill it
# less, but not beyond the freeze's tolerance.
set frozen_width          220.536
set frozen_height         170.100
set utilization_target    54.0
set utilization_tolerance 2.0

set results {}
proc verdict {name passed detail} {
    upvar results results
    lappend results [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc micron {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {FLOORPLAN_DB PLACED_DB FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL inputs                 $name is not given or cannot be read"
        exit 1
    }
}

# The flow's settings, as plain 'export NAME = value' lines
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        puts "FAIL inputs                 $name is missing from $::env(FLOW_CONFIG)"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The starting point is read into a database of its own
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set width   [$die dx]
set height  [$die dy]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
set notch   [odb::newSetFromRect $notch_x $notch_y [$die xMax] [$die yMax]]
set outline [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $notch]

proc set_area {polygons} {
    set area 0.0
    foreach rect [odb::getRectangles $polygons] {
        set area [expr {$area + double([$rect dx]) * [$rect dy]}]
    }
    return $area
}

# ----------------------------------------------------------------------
# Utilization at the starting point
# ----------------------------------------------------------------------

# Standard cells of the floorplan over the L less macros and their halos
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set kept   [odb::newSetFromRect 0 0 0 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box  [$inst getBBox]
        set kept [odb::orSet $kept [odb::newSetFromRect \
            [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set kept        [odb::andSet $kept $outline]
set l_area      [set_area $outline]
set macro_area  [set_area $kept]
set utilization [expr {100.0 * $cell_area / ($l_area - $macro_area)}]

verdict utilization [expr {$utilization <= $utilization_target + $utilization_tolerance}] \
    [format "%.2f%% of the L less macros and halos (%.0f / (%.0f - %.0f) um2), at most %.0f%%, outline set at %.0f%%" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}] \
        [expr {$macro_area / $dbu / $dbu}] [expr {$utilization_target + $utilization_tolerance}] \
        $utilization_target]

verdict outline [expr {[micron $width] == [format %.3f $frozen_width] && [micron $height] == [format %.3f $frozen_height]}] \
    [format "bounding box %s x %s um, frozen at %.3f x %.3f um" [micron $width] [micron $height] \
        $frozen_width $frozen_height]

verdict aspect_ratio [expr {$width >= $height * 1.2 && $width <= $height * 1.35}] \
    [format "bounding box %s x %s um, %.3f:1" [micron $width] [micron $height] [expr {double($width) / $height}]]

# ----------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Utilization after placement, for the record
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
lappend results [format "INFO %-22s %.2f%% of the L less macros and halos (%.0f um2)" placed_utilization \
    [expr {100.0 * $placed_area / ($l_area - $macro_area)}] [expr {$placed_area / $dbu / $dbu}]]

# Rows
set rows_in_notch 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr rows_in_notch
    }
}
verdict notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach into the notch"

# Cells
set cells_in_notch {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend cells_in_notch [$inst getName]
    }
}
verdict notch_cells [expr {![llength $cells_in_notch]}] "[llength $cells_in_notch] instances in the notch [lrange $cells_in_notch 0 4]"

# Placement blockage over the whole notch
set blocked [odb::newSetFromRect 0 0 0 0]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set blocked [odb::orSet $blocked [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}
set open_area [set_area [odb::subtractSet $notch $blocked]]
verdict notch_blockage [expr {$open_area == 0}] "[format %.1f [expr {$open_area / $dbu / $dbu}]] um2 of the notch without a hard placement blockage"

# Routing obstructions over the whole notch on M1 to M9
set uncovered {}
for {set level 1} {$level <= 9} {incr level} {
    set layer   [$tech findLayer M$level]
    set covered [odb::newSetFromRect 0 0 0 0]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            set covered [odb::orSet $covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {[set_area [odb::subtractSet $notch $covered]] > 0} {
        lappend uncovered M$level
    }
}
verdict notch_obstructions [expr {![llength $uncovered]}] "layers not obstructed over the notch: [expr {[llength $uncovered] ? $uncovered : {none}}]"

# Supply straps and vias
set straps_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y && [$box xMin] < [$die xMax] && [$box yMin] < [$die yMax]} {
                incr straps_in_notch
            }
        }
    }
}
verdict notch_straps [expr {$straps_in_notch == 0}] "$straps_in_notch supply shapes in the notch"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Side of each signal port: west, south, notch, or a forbidden edge
set misplaced {}
set clock_offsets {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        set side notch
    } else {
        set side other
    }

    if {[string match dfe_* $name]} {
        set wanted west
    } elseif {[string match fft_* $name]} {
        set wanted notch
    } else {
        set wanted south
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on $side, wanted $wanted"
    }
    if {$name in {core_clk cfg_clk core_rst_n cfg_rst_n}} {
        lappend clock_offsets [expr {abs(([$box xMin] + [$box xMax]) / 2 - $notch_x)}]
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

set clock_spread [expr {[llength $clock_offsets] ? [tcl::mathfunc::max {*}$clock_offsets] : $width}]
verdict clock_pins [expr {[llength $clock_offsets] == 4 && $clock_spread <= 5 * $dbu}] \
    "clock and reset pins within [micron $clock_spread] um of the middle of the south edge"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set turned {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getOrient] ni {R0 MY}} {
            lappend turned "[$inst getName] [$inst getOrient]"
        }
    }
}
verdict macro_orientation [expr {$macros == 9 && ![llength $turned]}] "$macros macros, [llength $turned] not R0 or MY [lrange $turned 0 4]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Follows a clock net up through buffers, inverters and clock gates
proc clock_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                set input  [expr {[string match ICG* $master] ? "CLK" : "A"}]
                if {[$driver findITerm $input] ne "NULL"} {
                    set next [[$driver findITerm $input] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# The scan input or the next chain element behind a net, through buffers
# and HB delay cells
proc successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found port:[$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chain_faults {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted_clock [expr {$chain == 7 ? "cfg_clk" : "core_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set next   [successors [$bterm getNet]]
    set length 0
    set last   ""
    while {[llength $next] == 1 && ![string match port:* [lindex $next 0]]} {
        set last [lindex $next 0]
        incr length
        set clock [clock_of [[$last findITerm CLK] getNet]]
        if {$clock ne $wanted_clock} {
            lappend chain_faults "chain $chain holds [$last getName] on '$clock'"
            break
        }
        if {$length > $scan_flops} {
            lappend chain_faults "chain $chain loops"
            break
        }
        set next [successors [[$last findITerm QN] getNet]]
    }
    if {[llength $next] != 1 || [lindex $next 0] ne "port:scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$next' after $length flops"
    }
    if {$last ne "" && [regexp {reset_sync.*stage_1} [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr chained $length
}
verdict scan_chains [expr {![llength $chain_faults] && $chained == $scan_flops && $scan_flops > 0}] \
    "8 chains hold $chained of $scan_flops scan flops, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
verdict routing_top_layer [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is $top_layer"

set high_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend high_signals [$net getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in {M8 M9}} {
                    lappend high_signals [$bterm getName]
                }
            }
        }
    }
}
verdict power_only_layers [expr {![llength $high_signals]}] "[llength $high_signals] signal shapes on M8 or M9 [lrange $high_signals 0 4]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts [join $results \n]
if {[llength [lsearch -all $results FAIL*]]} {
    puts "Floorplan check FAILED"
    exit 1
}
puts "Floorplan check passed"
