# ----------------------------------------------------------------------
# scan_shift.tcl    Netlist and chain table for scan shift
# ----------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Cells with only supply pins, such as taps, have no simulation model
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical_only $master
    }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
utl::info FLW 970 "Wrote $::env(SCAN_NETLIST) without [llength $physical_only] physical-only masters: $physical_only"

# ----------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# Scan flops and scan outputs behind a net, through buffers, HB delay
# cells and inverters, each with the number of inverters passed
proc chain_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port:[$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend found [list $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master -> kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$inversions + ($kind eq "INV")}]
                }
            }
        }
    }
    return $found
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}

set table [open $::env(SCAN_TABLE) w]
foreach chain [lsort -integer $chains] {
    set length     0
    set inversions 0
    set loads      [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $loads] == 1 && ![string match port:* [lindex $loads 0 0]]} {
        lassign [lindex $loads 0] flop passed
        incr length
        incr inversions [expr {$passed + 1}]
        if {$length > $scan_flops} {
            utl::error FLW 971 "Scan chain $chain loops"
        }
        set loads [chain_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port:scan_out\[$chain\]"} {
        utl::error FLW 972 "Scan chain $chain ends at '[lmap load $loads {lindex $load 0}]' after $length flops"
    }
    incr inversions [lindex $loads 0 1]

    puts $table [format "%d %5d %5d" $chain $length $inversions]
    utl::info FLW 973 "Scan chain $chain: $length flops, $inversions inverting stages"
}
close $table
