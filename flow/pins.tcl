# ----------------------------------------------------------------------
# pins.tcl    Ports on the west, south and notch edges
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set halo    [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Pins are one track wide and eight deep, on M4 along the west edge and
# on M5 along the south edge and the notch
set west_layer  [$tech findLayer M4]
set south_layer [$tech findLayer M5]
set depth       [expr {8 * [$south_layer getWidth]}]

# ----------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------

# Positions on the layer's tracks from start, pitch apart in direction
# (+1 or -1), skipping tracks within two tracks of a supply strap. A pin
# one spacing from a strap left the router shorts that only its late
# passes cleared.
proc pin_slots {layer start direction pitch count blocked} {
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin lines step
    } else {
        lassign [$grid getGridPatternX 0] origin lines step
    }
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing] + $step}]
    set track [expr {($start - $origin) / $step}]

    set slots {}
    while {[llength $slots] < $count} {
        set position [expr {$origin + $track * $step}]
        set clear 1
        foreach {low high} $blocked {
            if {$position + $reach > $low && $position - $reach < $high} {
                set clear 0
            }
        }
        if {$clear} {
            lappend slots $position
            incr track [expr {$direction * $pitch / $step}]
        } else {
            incr track $direction
        }
    }
    return $slots
}

proc place_ports {names layer side slots edge depth} {
    set width [$layer getWidth]
    foreach name $names position $slots {
        switch $side {
            west  { set location [list [expr {$edge + $depth / 2}] $position] }
            south { set location [list $position [expr {$edge + $depth / 2}]] }
            notch { set location [list $position [expr {$edge - $depth / 2}]] }
        }
        set size [expr {$side eq "west" ? [list $depth $width] : [list $width $depth]}]
        place_pin -pin_name $name -layer [$layer getName] \
            -location [lmap value $location {ord::dbu_to_microns $value}] \
            -pin_size [lmap value $size {ord::dbu_to_microns $value}]
    }
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 923 "No macro matches $pattern"
}

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

# Vertical M5 supply straps
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $south_layer && [$box getDY] > [$box getDX]} {
                lappend straps [$box xMin] [$box xMax]
            }
        }
    }
}

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# DFE samples beside the front end, centred on the band between the west
# bank group and the north edge
set front_end_y [expr {([[macro_box u_bank_0.*] yMax] + [$die yMax]) / 2}]
set dfe_ports   [ports dfe_*]
set dfe_pitch   [expr {12 * [$west_layer getPitch]}]
set dfe_start   [expr {$front_end_y - [llength $dfe_ports] * $dfe_pitch / 2}]

place_ports $dfe_ports $west_layer west \
    [pin_slots $west_layer $dfe_start 1 $dfe_pitch [llength $dfe_ports] {}] [$die xMin] $depth

# ----------------------------------------------------------------------
# Notch edge
# ----------------------------------------------------------------------

# FFT subcarriers on the notch's south-facing edge, over the corner column
set corner_west  $notch_x
set corner_east  [expr {[[macro_box u_bank_4.*] xMin] - $halo}]
set fft_ports    [ports fft_*]
set fft_pitch    [expr {4 * [$south_layer getPitch]}]
set fft_start    [expr {$corner_west + $halo}]

set fft_slots [pin_slots $south_layer $fft_start 1 $fft_pitch [llength $fft_ports] $straps]
place_ports $fft_ports $south_layer notch $fft_slots $notch_y $depth

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------

set south_pitch [expr {8 * [$south_layer getPitch]}]
set gap         [expr {4 * $south_pitch}]

# Clocks and resets in the middle, under the inner corner
set clock_ports [list core_rst_n core_clk cfg_clk cfg_rst_n]
set clock_pitch [expr {2 * $south_pitch}]
set clock_start [expr {$notch_x - 3 * $clock_pitch / 2}]
set clock_slots [pin_slots $south_layer $clock_start 1 $clock_pitch 4 $straps]
place_ports $clock_ports $south_layer south $clock_slots [$die yMin] $depth

# Dispatch west of the middle, under the dispatch logic in the elbow
set disp_ports [ports disp_*]
set disp_start [expr {[lindex $clock_slots 0] - $gap}]
set disp_slots [pin_slots $south_layer $disp_start -1 $south_pitch [llength $disp_ports] $straps]
place_ports $disp_ports $south_layer south $disp_slots [$die yMin] $depth

# AXI4-Lite and interrupt further west, under the register file
set config_ports [ports axil_* irq]
set config_start [expr {[lindex $disp_slots end] - $gap}]
set config_slots [pin_slots $south_layer $config_start -1 $south_pitch [llength $config_ports] $straps]
place_ports $config_ports $south_layer south $config_slots [$die yMin] $depth

# Scan and test ports east of the middle, under the corner column
set scan_ports [ports scan_* test_mode]
set scan_start [expr {[lindex $clock_slots end] + $gap}]
set scan_slots [pin_slots $south_layer $scan_start 1 $south_pitch [llength $scan_ports] $straps]
place_ports $scan_ports $south_layer south $scan_slots [$die yMin] $depth

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

if {[lindex $config_slots end] < [$die xMin]} {
    utl::error FLW 920 "South edge west of the middle holds too few slots for dispatch and configuration"
}
if {[lindex $scan_slots end] > $corner_east || [lindex $fft_slots end] > $corner_east} {
    utl::error FLW 921 "Corner column is too narrow for the FFT or scan pins"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 922 "Port [$bterm getName] has no place on the edges"
    }
}
