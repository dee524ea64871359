# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion, port, crossing and SRAM skew
# ----------------------------------------------------------------------

# Keeps hold repair on the crossing paths small against the 8 ps hold uncertainty
set crossing_limit 30.0
# Setup and hold budgets of the SRAM read path
set sram_limit     50.0

set corners     {slow fast}
set port_stages 2
set port_groups {dfe dfe_* fft fft_* disp disp_* axil axil_* irq irq}
set reset_ports {core_rst_n cfg_rst_n}
set srams {
    u_bank_0.u_macro u_bank_1.u_macro u_bank_2.u_macro u_bank_3.u_macro
    u_bank_4.u_macro u_bank_5.u_macro u_bank_6.u_macro u_bank_7.u_macro
    u_fir.u_fir_delay.u_macro
}

set lines    {}
set failures {}

proc fail {item message} {
    lappend ::failures [format "FAIL  %-30s %s" $item $message]
}

proc finish {} {
    set verdict [expr {[llength $::failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
    set text    [join [concat $::lines {{}} $::failures [list $verdict]] \n]
    puts $text
    if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
        set file [open $::env(CLOCK_REPORT) w]
        puts $file $text
        close $file
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

proc given {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {CLOCK_DB CLOCK_SDC} {
    if {![given $name] || ![file readable $::env($name)]} {
        fail inputs "$name is not given or cannot be read"
    }
}
foreach name {CLOCK_SPEF CLOCK_DAMAGE} {
    if {[given $name] && ![file readable $::env($name)]} {
        fail inputs "$name $::env($name) cannot be read"
    }
}
if {![given CLOCK_REPORT]} {
    fail inputs "CLOCK_REPORT is not given"
}
if {![given FLOW_HOME]} {
    fail inputs "FLOW_HOME is not set"
}
if {[llength $failures]} {
    finish
}
file delete -force $::env(CLOCK_REPORT)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The platform's NLDM lists for the LVT, RVT and SLVT flavours, and the SRAMs
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach {corner process} {slow SS fast FF} {
    set libraries {}
    foreach vt {L R SL} {
        lappend libraries \
            asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    }
    lappend libraries fakeram_256x128.lib fakeram7_128x64.lib
    foreach library $libraries {
        if {![file readable $library_dir/$library]} {
            fail inputs "$library_dir/$library cannot be read"
            finish
        }
        read_liberty -corner $corner $library_dir/$library
    }
}

# ----------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

if {[given CLOCK_DAMAGE]} {
    source $::env(CLOCK_DAMAGE)
}

# The SDC places its port budgets at the mean arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[given CLOCK_SPEF]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    set parasitics "read from $::env(CLOCK_SPEF)"
} else {
    # Clock nets on M5, as the tree was built
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Path iterators read stored arrivals only, so the search runs first
report_worst_slack -max

lappend lines \
    "Clock report of $::env(CLOCK_DB)" \
    "Constraints $::env(CLOCK_SDC), clocks propagated, parasitics $parasitics" \
    "Arrival is the rising-edge clock latency at a pin, midway between early and late, in ps" \
    "Limits at the [join $corners { and }] corners: crossing registers $crossing_limit ps, SRAM clock pins $sram_limit ps"
if {[given CLOCK_DAMAGE]} {
    lappend lines "Damaged by $::env(CLOCK_DAMAGE)"
}

# ----------------------------------------------------------------------
# Latency at one pin
# ----------------------------------------------------------------------

# Corner to latency in ps. A pin that no propagated path of the clock
# reaches gives an empty dictionary.
proc pin_latency {pin clock} {
    set edge_time [[sta::find_clock $clock] time rise]
    set vertex    [lindex [$pin vertices] 0]
    set times     {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner tag_clock]} {
                continue
            }
            if {$tag_clock eq $clock} {
                dict lappend times $corner [expr {([$path arrival] - $edge_time) * 1e12}]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}

lappend lines "" "Clock trees" [format "  %-10s %-10s %8s %6s %7s" clock source buffers gates levels]
set clock_ports {}
foreach clock $clocks {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    lappend clock_ports $source
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "tree $clock" "source $source is no connected port"
        continue
    }

    # Buffers, inverters and clock gates from the port down
    set buffers 0
    set gates   0
    set levels  0
    set level   [list [$bterm getNet]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    incr buffers
                } elseif {[string match ICG* $master]} {
                    incr gates
                } else {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            incr levels
        }
        set level $next
    }
    lappend lines [format "  %-10s %-10s %8d %6d %7d" $clock $source $buffers $gates $levels]
    if {!$buffers} {
        fail "tree $clock" "no clock buffer between $source and the registers"
    }
}

# ----------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------

# Register clock pins of each clock, SRAMs aside
set register_clock   {}
set register_latency {}
foreach clock $clocks {
    set missing {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set name    [get_full_name $inst]
        set latency [pin_latency $pin $clock]
        if {[lsort [dict keys $latency]] ne [lsort $corners]} {
            lappend missing $name
            continue
        }
        dict set register_clock   $name $clock
        dict set register_latency $name $latency
    }
    if {[llength $missing]} {
        fail "insertion $clock" "[llength $missing] register clock pins without a propagated arrival at every corner, such as [lindex $missing 0]"
    }
}

lappend lines "" "Insertion delay at register clock pins" \
    [format "  %-6s %-10s %9s %8s %8s %8s %8s" corner clock registers min mean max skew]
set clock_mean {}
foreach corner $corners {
    foreach clock $clocks {
        set values {}
        dict for {name clock_of} $register_clock {
            if {$clock_of eq $clock} {
                lappend values [dict get $register_latency $name $corner]
            }
        }
        if {![llength $values]} {
            fail "insertion $clock" "no register has a propagated arrival at $corner"
            continue
        }
        lassign [spread $values] low mean high
        dict set clock_mean $clock $corner $mean
        lappend lines [format "  %-6s %-10s %9d %8.1f %8.1f %8.1f %8.1f" \
            $corner $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

proc port_group {port} {
    foreach {group pattern} $::port_groups {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return ""
}

# Logic cells on a port path. Port, repair and hold buffers are no stage.
proc path_stages {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        if {![regexp {^(BUF|INV|HB)} [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
            lappend cells [get_full_name $inst]
        }
    }
    return [expr {[llength [lsort -unique $cells]] - 1}]
}

set inputs    {}
set outputs   {}
set ungrouped {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $reset_ports || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[port_group $name] eq ""} {
        lappend ungrouped [regsub {\[\d+\]$} $name {[*]}]
    } elseif {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

set port_registers {}
set deep_paths     0

# Path ends live until the next search, so each list is read at once
foreach direction {input output} {
    if {$direction eq "input"} {
        set path_ends [find_timing_paths -from $inputs -path_delay min_max -scenes slow \
            -group_path_count 100000 -endpoint_path_count 1]
    } else {
        set path_ends [find_timing_paths -to $outputs -path_delay min_max -scenes slow \
            -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    }
    foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        if {$direction eq "input"} {
            set port     [get_full_name $start]
            set register [get_full_name [$end instance]]
        } else {
            set port     [get_full_name $end]
            set register [get_full_name [$start instance]]
        }
        if {![dict exists $register_clock $register]} {
            continue
        }
        if {[path_stages $path_end] > $port_stages} {
            incr deep_paths
            continue
        }
        dict set port_registers [port_group $port] $register 1
    }
}

lappend lines "" "Registers within $port_stages logic stages of a port, against their clock's mean" \
    [format "  %-6s %-6s %9s %8s %8s %8s %9s  %s" corner group registers min mean max deviation "farthest register"]
foreach corner $corners {
    foreach {group pattern} $port_groups {
        if {![dict exists $port_registers $group]} {
            continue
        }
        set values   {}
        set farthest ""
        set largest  -1.0
        foreach register [dict keys [dict get $port_registers $group]] {
            set latency [dict get $register_latency $register $corner]
            set offset  [expr {$latency - [dict get $clock_mean [dict get $register_clock $register] $corner]}]
            lappend values $latency
            if {abs($offset) > $largest} {
                set largest   [expr {abs($offset)}]
                set deviation $offset
                set farthest  $register
            }
        }
        lassign [spread $values] low mean high
        lappend lines [format "  %-6s %-6s %9d %8.1f %8.1f %8.1f %+9.1f  %s" \
            $corner $group [llength $values] $low $mean $high $deviation $farthest]
    }
}
foreach {group pattern} $port_groups {
    if {![dict exists $port_registers $group]} {
        fail "ports $group" "no register within $port_stages logic stages of a $pattern port"
    }
}
lappend lines "  $deep_paths port paths through more than $port_stages logic stages left out" \
    "  Ports in no group: [join [lsort -unique $ungrouped] {, }]"

# ----------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------

# Both sides of every path between the two clocks, ports and SRAMs aside
set crossing {}
foreach {launch capture} {cfg_clk core_clk core_clk cfg_clk} {
    if {$launch ni $clocks || $capture ni $clocks} {
        continue
    }
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay min_max -scenes slow -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        if {[$start is_top_level_port] || [$end is_top_level_port]} {
            continue
        }
        foreach register [list [get_full_name [$start instance]] [get_full_name [$end instance]]] {
            if {[dict exists $register_clock $register]} {
                dict set crossing [dict get $register_clock $register] $register 1
            }
        }
    }
}

lappend lines "" "Crossing registers between cfg_clk and core_clk, mean arrival and count on each side" \
    [format "  %-6s %9s %6s %9s %6s %10s" corner core_clk count cfg_clk count difference]
if {![dict exists $crossing core_clk] || ![dict exists $crossing cfg_clk]} {
    fail crossing "no register pair found on paths between cfg_clk and core_clk"
} else {
    foreach corner $corners {
        set means {}
        foreach clock {core_clk cfg_clk} {
            set values {}
            foreach register [dict keys [dict get $crossing $clock]] {
                lappend values [dict get $register_latency $register $corner]
            }
            lappend means [lindex [spread $values] 1] [llength $values]
        }
        lassign $means core_mean core_count cfg_mean cfg_count
        set difference [expr {$cfg_mean - $core_mean}]
        lappend lines [format "  %-6s %9.1f %6d %9.1f %6d %+10.1f" \
            $corner $core_mean $core_count $cfg_mean $cfg_count $difference]
        if {abs($difference) > $crossing_limit} {
            fail "crossing $corner" [format "cfg_clk mean %.1f against core_clk mean %.1f, %+.1f beyond %.0f" \
                $cfg_mean $core_mean $difference $crossing_limit]
        }
    }
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach name $macros {
    if {$name ni $srams} {
        fail "sram $name" "macro that the report does not cover"
    }
}

lappend lines "" "SRAM clock pins against the core_clk register mean" \
    [format "  %-6s %-26s %8s %8s %10s  %s" corner macro arrival mean difference "clock net"]
set sram_latency {}
set sram_net     {}
foreach name $srams {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fail "sram $name" "no such macro"
        continue
    }

    # Where the pin hangs: a leaf of the register tree, a net of macros only, or nothing
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        dict set sram_net $name "unconnected"
    } else {
        set driver    "no driver"
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName] [$master getName]"
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr registers
            }
        }
        foreach bterm [$net getBTerms] {
            set driver "port [$bterm getName]"
        }
        dict set sram_net $name "[$net getName] from $driver, $registers register clock pins"
    }

    set latency [pin_latency [get_pins $name/clk] core_clk]
    dict set sram_latency $name $latency
    if {[lsort [dict keys $latency]] ne [lsort $corners]} {
        fail "sram $name" "clock pin has no propagated core_clk arrival ([dict get $sram_net $name])"
    }
}
foreach corner $corners {
    if {![dict exists $clock_mean core_clk $corner]} {
        continue
    }
    set mean [dict get $clock_mean core_clk $corner]
    foreach name [dict keys $sram_latency] {
        if {![dict exists $sram_latency $name $corner]} {
            lappend lines [format "  %-6s %-26s %8s %8.1f %10s  %s" $corner $name - $mean - [dict get $sram_net $name]]
            continue
        }
        set arrival    [dict get $sram_latency $name $corner]
        set difference [expr {$arrival - $mean}]
        lappend lines [format "  %-6s %-26s %8.1f %8.1f %+10.1f  %s" \
            $corner $name $arrival $mean $difference [dict get $sram_net $name]]
        if {abs($difference) > $sram_limit} {
            fail "sram $name" [format "clock pin %.1f against the core_clk mean %.1f at %s, %+.1f beyond %.0f" \
                $arrival $mean $corner $difference $sram_limit]
        }
    }
}

finish
