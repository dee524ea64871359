# ----------------------------------------------------------------------
# hold_false_path.sdc    Reset pins without hold, as in release 1.0.1
# ----------------------------------------------------------------------

set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
