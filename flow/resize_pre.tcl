# ----------------------------------------------------------------------
# resize_pre.tcl    Test mode nets opened to the design repair
# ----------------------------------------------------------------------

# The flow holds test_mode at 0, and the design repair passes over a net
# held constant, so its fan-out kept slews up to 0.48 ns at SS (run P10).
# Shift mode drives it too, so the repair sees it free. place_repair.tcl
# holds it again before any timing repair.
unset_case_analysis [get_ports test_mode]
