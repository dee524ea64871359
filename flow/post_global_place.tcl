# ----------------------------------------------------------------------
# post_global_place.tcl    Notch clean-up, scan stitching and checks
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

# Global placement leaves a few cells overlapping the notch's blockage.
# Each moves to the nearer of the notch's two inner edges, so that the
# chains are stitched from legal positions and nothing is placed there.
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set moved 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] || [$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
        continue
    }
    if {[$box xMax] - $notch_x < [$box yMax] - $notch_y} {
        $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
    } else {
        $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
    }
    incr moved
}
utl::info FLW 945 "Moved $moved cells out of the notch"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Port buffering leaves out inputs that the constraints hold constant, so
# test_mode reached its eleven loads over 60 x 78 um straight from the
# pin (run P10). Every input that still drives more than its own buffer
# gets one beside the pin. The netlist is edited directly, since the
# parasitics estimate of the placer no longer matches it after stitching.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    set clock 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set clock 1
        }
    }
    if {$clock || [llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box      [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set name     [string map {[ _ ] {}} [$bterm getName]]
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [$box xMin] [expr {max([$box yMin], $row_height)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 946 "Buffered input [$bterm getName] at its pin, [llength $loads] loads"
}
global_connect

source $::env(FLOW_SCRIPTS)/check_placed.tcl
