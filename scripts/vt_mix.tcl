# ----------------------------------------------------------------------
# vt_mix.tcl    Cell count by threshold voltage against the Vt targets
# ----------------------------------------------------------------------

set slvt_cap 32.0

# After the Vt recovery ECO, RVT has a floor as well
set rvt_floor [expr {[info exists ::env(VT_MIX_RVT_FLOOR)] ? $::env(VT_MIX_RVT_FLOOR) : ""}]

read_db $::env(VT_MIX_DB)
set block [ord::get_db_block]

# Taps, fill and decap are physical only and stay out of the count
set count [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr count ${flavour}VT
    } elseif {![[$inst getMaster] isBlock]} {
        puts "ERROR: $master of [$inst getName] has no threshold voltage in its name"
        exit 1
    }
}

set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
    puts "ERROR: no standard cells in $::env(VT_MIX_DB)"
    exit 1
}

set report [list "Vt mix of [file tail $::env(VT_MIX_DB)]"]
dict for {flavour cells_of} $count {
    lappend report [format "  %-5s %7d  %5.1f%%" $flavour $cells_of [expr {100.0 * $cells_of / $cells}]]
}
lappend report [format "  %-5s %7d" cells $cells]

set failed 0
set slvt [expr {100.0 * [dict get $count SLVT] / $cells}]
if {$slvt > $slvt_cap} {
    lappend report [format "FAIL: SLVT %.1f%% is above the %.0f%% cap" $slvt $slvt_cap]
    set failed 1
} else {
    lappend report [format "PASS: SLVT %.1f%% is within the %.0f%% cap" $slvt $slvt_cap]
}

if {$rvt_floor ne ""} {
    set rvt [expr {100.0 * [dict get $count RVT] / $cells}]
    if {$rvt < $rvt_floor} {
        lappend report [format "FAIL: RVT %.1f%% is below the %.0f%% floor" $rvt $rvt_floor]
        set failed 1
    } else {
        lappend report [format "PASS: RVT %.1f%% is at or above the %.0f%% floor" $rvt $rvt_floor]
    }
}

puts [join $report \n]
if {[info exists ::env(VT_MIX_REPORT)]} {
    set file [open $::env(VT_MIX_REPORT) w]
    puts $file [join $report \n]
    close $file
}
if {$failed} {
    exit 1
}
