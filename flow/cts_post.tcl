# ----------------------------------------------------------------------
# cts_post.tcl    SRAM clock pins, balance and repair after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------

# The builder leaves some gated branches with 10 to 15 registers on one
# leaf net 40 to 70 um long. Their routed slews reached 103 ps at TT
# against the 60 ps limit (run P6), while the estimate here read 64 ps at
# SS. Each leaf whose registers and driver span more than 30 um (half
# perimeter) is split in two along its long side, and the far half goes
# on a copy of the leaf's driver beside it, fed from the same net. A
# buffer inserted below the driver for each half, as before, put those
# registers one or two stages after every other leaf, 25 to 55 ps at SS,
# and left three FFT port registers 69 ps after the mean (run P11). The
# builder's dummy loads (clkload) go with their half.
set split_span  [expr {30.0 * [$block getDbUnitsPerMicron]}]
set split_count 0
estimate_parasitics -placement

for {set round 1} {$round <= 2} {incr round} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] ne "CLK" && ![string match clkload* $load]} {
                set leaf 0
            }
            lappend sinks $iterm
        }
        if {!$leaf || [llength $sinks] < 4} {
            continue
        }
        lassign [$inst getLocation] x_low y_low
        set x_high $x_low
        set y_high $y_low
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set x_low  [expr {min($x_low, $x)}]
            set x_high [expr {max($x_high, $x)}]
            set y_low  [expr {min($y_low, $y)}]
            set y_high [expr {max($y_high, $y)}]
        }
        set width  [expr {$x_high - $x_low}]
        set height [expr {$y_high - $y_low}]
        if {$width + $height > $split_span} {
            lappend leaves [list $net [expr {$width >= $height ? 0 : 1}] $sinks]
        }
    }

    foreach leaf $leaves {
        lassign $leaf net axis sinks
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lassign [$driver getLocation] driver_x driver_y
        set ordered {}
        foreach iterm $sinks {
            lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
        }
        set ordered [lsort -integer -index 0 $ordered]
        set middle  [expr {[llength $ordered] / 2}]
        set low     [lrange $ordered 0 [expr {$middle - 1}]]
        set high    [lrange $ordered $middle end]

        # The half farther from the driver moves to the copy
        set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
        set low_gap  [expr {abs([lindex $low 0 0] - $driver_position)}]
        set high_gap [expr {abs([lindex $high end 0] - $driver_position)}]
        set far [expr {$low_gap > $high_gap ? $low : $high}]

        set x_sum 0
        set y_sum 0
        foreach entry $far {
            lassign [[[lindex $entry 1] getInst] getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set count [llength $far]
        incr split_count
        set copy     [odb::dbInst_create $block [$driver getMaster] clock_split_$split_count]
        set copy_net [odb::dbNet_create $block clock_split_net_$split_count]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
        $copy setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    utl::info FLW 963 "Round $round: [llength $leaves] clock leaves longer than 30 um split in two"
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# Climbs from a clock net through the tree's clock and delay buffers to
# its root net, which is the port's net or a clock gate's output
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the register tree with the root each belongs to, the arrival at
# their driver and where that driver stands, and the arrivals at the
# registers of each root
set taps {}
set tree_arrivals [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set root   [tree_root $output]
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list $output $root $x $y $arrival]
    foreach iterm [$output getITerms] {
        set sink [$iterm getInst]
        if {[string match SDFH* [[$sink getMaster] getName]]} {
            dict lappend tree_arrivals $root [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
        }
    }
}

# Each SRAM takes the nearest net of the tree it was taken from whose
# arrival leads that tree's register mean by 60 to 170 ps, and a buffer
# of its own beside the pin. The pin's load and the wire take up the
# lead, and the balance that follows adds what is left. Hung straight on
# the nearest leaf, four banks on one far leaf saw a 400 ps slew and
# arrived 200 ps late.
set sram_index 0
foreach {name root} $::sram_clock_pins {
    set root_arrivals [dict get $tree_arrivals $root]
    set root_mean [expr {[tcl::mathop::+ {*}$root_arrivals] / double([llength $root_arrivals])}]
    set inst [$block findInst $name]
    set pin  [[$inst findITerm clk] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest  ""
    set distance 0
    foreach tap $taps {
        lassign $tap net tap_root tap_x tap_y arrival
        set lead [expr {$root_mean - $arrival}]
        if {$tap_root ne $root || $lead < 60.0 || $lead > 170.0} {
            continue
        }
        set span [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $span < $distance} {
            set nearest  $net
            set distance $span
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 961 "No net of the $root tree found for $name"
    }
    [$inst findITerm clk] connect $nearest
    utl::info FLW 962 "$name clocked from [$nearest getName], [ord::dbu_to_microns $distance] um away"
}

# The buffers go in once the estimate knows the new connections
estimate_parasitics -placement
foreach {name root} $::sram_clock_pins {
    set pin [[[$block findInst $name] findITerm clk] getBBox]
    set x   [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y   [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    incr sram_index
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name/clk] -location [list $x $y] \
        -buffer_name sram_clock_$sram_index -net_name sram_clock_net_$sram_index
}

# ----------------------------------------------------------------------
# Gated branches and cfg_clk
# ----------------------------------------------------------------------

source [file join $::env(FLOW_SCRIPTS) clock_balance.tcl]

# ----------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) prax_flow.sdc]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
