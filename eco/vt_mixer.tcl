# ----------------------------------------------------------------------
# vt_mixer.tcl    Vt mix and setup slack of the mixer
# ----------------------------------------------------------------------

# Flat synthesis renames the mixer's logic, so the mixer is taken as its
# registers and the logic in their fan-in, back to the registers, SRAMs
# and ports that feed it
proc mixer_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets  {}
    foreach inst [$block getInsts] {
        if {[string match u_mixer.* [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set cells [$inst getName] $inst
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                lappend nets [$data getNet]
            }
        }
    }
    if {[dict size $cells] == 0} {
        utl::error FLW 906 "No mixer register found"
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $cells [$driver getName]]} {
                continue
            }
            dict set cells [$driver getName] $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    dict values $cells
}

# Cells by Vt and the worst setup slack at the mixer's registers at SS
proc mixer_figures {cells scene} {
    set count [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst $cells {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
            dict incr count ${tag}VT
        }
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes $scene \
        -to [get_pins -quiet {u_mixer.*/D}] -group_path_count 1] 0]
    if {$path_end eq ""} {
        utl::error FLW 907 "No timed path ends at a mixer register"
    }
    dict set count setup [sta::time_sta_ui [$path_end slack]]
    return $count
}

proc mixer_line {label figures} {
    set cells [expr {[dict get $figures LVT] + [dict get $figures RVT] + [dict get $figures SLVT]}]
    set line  [format "%-7s mixer setup WNS %7.1f ps " $label [dict get $figures setup]]
    foreach vt {LVT RVT SLVT} {
        set number [dict get $figures $vt]
        append line [format "  %-4s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
    }
    append line "  cells $cells"
}
