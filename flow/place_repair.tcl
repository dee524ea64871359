# ----------------------------------------------------------------------
# place_repair.tcl    Setup repair on the global placement
# ----------------------------------------------------------------------

# The stock flow repairs setup only after the clock tree. A bounded pass
# here gives the tree a better start, and the bound stops it on misses
# that only the RTL can fix.
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 400
