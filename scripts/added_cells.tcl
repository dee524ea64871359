# ----------------------------------------------------------------------
# added_cells.tcl    Cells by kind and hold buffers by endpoint
# ----------------------------------------------------------------------

read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------

# The kind is the instance name's prefix as the tool that added the cell
# gives it. Synthesis names cells _N_ and keeps the RTL's names for flops.
set count [dict create]
set area  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^_\d+_$} $name] || [string match *.* $name]} {
        set kind synthesis
    } elseif {![regexp {^([A-Za-z_]+?)_?\d+} $name -> kind]} {
        set kind other
    }
    dict incr count $kind
    if {![dict exists $area $kind]} {
        dict set area $kind 0.0
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
}

puts "Cells by kind in [file tail $::env(CELLS_DB)]"
puts [format "  %-16s %7s %9s" kind cells "area um2"]
foreach kind [lsort [dict keys $count]] {
    puts [format "  %-16s %7d %9.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "  %-16s %7d %9.1f" total [tcl::mathop::+ {*}[dict values $count]] \
    [tcl::mathop::+ {*}[dict values $area]]]

# ----------------------------------------------------------------------
# Hold buffers by endpoint
# ----------------------------------------------------------------------

# Each hold buffer is followed through the hold buffers after it to the
# pins it serves: a scan flop's SI (shift path), its D, an SRAM input, or
# logic on the way to one of these
proc hold_buffer {inst} {
    string match hold* [$inst getName]
}

set classes [dict create]
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    set front  [list $inst]
    set served {}
    while {[llength $front]} {
        set next {}
        foreach buffer $front {
            foreach load [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set sink [$load getInst]
                if {[hold_buffer $sink]} {
                    lappend next $sink
                } elseif {[[$sink getMaster] isBlock]} {
                    lappend served "SRAM [regsub {_in$} [regsub {\[.*} [[$load getMTerm] getName] {}] {}]"
                } elseif {[string match SDF* [[$sink getMaster] getName]]} {
                    lappend served "flop [[$load getMTerm] getName]"
                } else {
                    lappend served logic
                }
            }
        }
        set front $next
    }
    dict incr classes [join [lsort -unique $served] " and "]
}

puts "Hold buffers by the pins they serve"
foreach class [lsort [dict keys $classes]] {
    puts [format "  %-24s %6d" $class [dict get $classes $class]]
}

# ----------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------

# A link runs from a flop's output to the next flop's SI, through any
# hold buffers. It crosses branches when the two flops' clock pins hang
# on different gated or ungated roots.
proc clock_root {net} {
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

set links [dict create "within a branch" 0 "across branches" 0]
set bufs  [dict create "within a branch" 0 "across branches" 0]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net     [[$inst findITerm SI] getNet]
    set buffers 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![hold_buffer $driver]} {
            break
        }
        incr buffers
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
        continue
    }
    set kind [expr {[clock_root [[$inst findITerm CLK] getNet]] eq [clock_root [[$driver findITerm CLK] getNet]] \
        ? "within a branch" : "across branches"}]
    dict incr links $kind
    dict incr bufs $kind $buffers
}
puts "Scan links between flops"
dict for {kind number} $links {
    puts [format "  %-16s %6d links, %6d hold buffers" $kind $number [dict get $bufs $kind]]
}
