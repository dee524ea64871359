# ----------------------------------------------------------------------
# prax_shift.sdc    Scan shift and capture constraints, in ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clock pins with one 100 MHz clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and holds the SRAMs off.
# scan_en stays free, so shift, capture and the enable network are timed.
set_case_analysis 1 [get_ports test_mode]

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

# Scan enable and chains 0 to 6
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

# Functional ports at the tester's scan timing
set core_inputs  [get_ports {dfe_* fft_* disp_tready}]
set core_outputs [get_ports {disp_tdata* disp_tvalid disp_tlast disp_tuser}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------
# cfg_clk interfaces
# ----------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

# Chain 7
set_input_delay  {*}$cfg_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_out[7]}]

# AXI4-Lite and interrupt at the tester's scan timing
set cfg_inputs  [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid irq}]
set_input_delay  {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# With the synchronizers bypassed each reset pin drives its domain's
# registers as a synchronous input, so the tester times it like any other
# input, hold included
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0    [get_ports core_rst_n]
set_input_delay {*}$cfg_outside  -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside  -min 0    [get_ports cfg_rst_n]
