# ----------------------------------------------------------------------
# prax_func.sdc    Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# cfg_clk is core_clk divided by two outside the block, rising together
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk  -period 2000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional use
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ----------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

# DFE samples
set_input_delay {*}$core_outside -max 450 [get_ports dfe_*]
set_input_delay {*}$core_outside -min 0   [get_ports dfe_*]

# FFT subcarriers
set_input_delay {*}$core_outside -max 400 [get_ports fft_*]
set_input_delay {*}$core_outside -min 0   [get_ports fft_*]

# Dispatch stream
set_input_delay  {*}$core_outside -max 500 [get_ports disp_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports disp_tready]
set_output_delay {*}$core_outside -max 500 [get_ports {disp_tdata* disp_tvalid disp_tlast disp_tuser}]
set_output_delay {*}$core_outside -min 0   [get_ports {disp_tdata* disp_tvalid disp_tlast disp_tuser}]

# ----------------------------------------------------------------------
# cfg_clk interfaces
# ----------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

# AXI4-Lite
set_input_delay  {*}$cfg_outside -max 1100 [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set_output_delay {*}$cfg_outside -max 1100 [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]

# Interrupt
set_output_delay {*}$cfg_outside -max 1100 [get_ports irq]
set_output_delay {*}$cfg_outside -min 0    [get_ports irq]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The chains are idle in this mode. Their ports get the dispatch budget,
# which keeps the chain ends short. Chain 7 runs on cfg_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 500 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

set_input_delay  {*}$cfg_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# A reset pin has no budget against the clock tree, so its delay counts
# from the clock's edge at the pin. Counted from the mean arrival, the
# bound below would also take in the whole insertion delay.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk  0 [get_ports cfg_rst_n]

# Both edges of each reset pin pass a two-stage synchronizer in its own
# domain. The bound keeps the pin within half a core_clk cycle of the
# first stage, so the domains enter and leave reset in the cycles that
# the specification gives.
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
