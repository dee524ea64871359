# ----------------------------------------------------------------------
# cts_post.tcl    SRAM clock pins, balance and repair after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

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
# arrival leads that tree's register mean by 40 to 150 ps, and a buffer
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
        if {$tap_root ne $root || $lead < 40.0 || $lead > 150.0} {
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
