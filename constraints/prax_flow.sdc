# ----------------------------------------------------------------------
# prax_flow.sdc    Constraints that the flow places and repairs against
# ----------------------------------------------------------------------

source [file join $::env(CONSTRAINTS_DIR) prax_func.sdc]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The flow leaves scan_en free, so that it buffers the enable network and
# repairs hold on the chain paths of shift mode too. test_mode stays at 0,
# because its reset bypass would put the reset pins' bound on the ready
# outputs, which shift mode times on its own.
unset_case_analysis [get_ports scan_en]

# The enable is timed within one functional cycle here, well inside the
# shift budget, so its tree stays short
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Shift mode checks hold from each reset pin, counted from the clock's
# mean arrival. With test_mode at 0 the pin reaches only the first
# synchronizer stage, so here it is timed as a one-cycle input from the
# mean arrival, and its hold is repaired against the shift budget. The
# pin's max delay is left to sign-off, because counted from the mean
# arrival it would take in the insertion delay and block the hold buffers.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside  0 [get_ports cfg_rst_n]
unset_path_exceptions -from [get_ports {core_rst_n cfg_rst_n}]
