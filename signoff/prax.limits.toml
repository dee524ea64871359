# ----------------------------------------------------------------------
# prax.limits.toml    PRAX specification limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# DFE samples
[[timing.port]]
name     = "dfe_*"
modes    = ["func"]
input_ns = [0.0, 0.45]
driver   = "BUFx2_ASAP7_75t_R"

# FFT subcarriers
[[timing.port]]
name     = "fft_*"
modes    = ["func"]
input_ns = [0.0, 0.40]
driver   = "BUFx2_ASAP7_75t_R"

# dispatch stream
[[timing.port]]
name      = "disp_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# AXI4-Lite on cfg_clk
[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# interrupt on cfg_clk
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.1]
load_ff   = 10

# scan at 100 MHz
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_max_window_drain_cycles"
max    = 1200

[[goal]]
figure = "bench_max_first_beat_cycles"
max    = 8

[[goal]]
figure = "bench_dropped_samples"
max    = 0

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Fixed at RTL freeze: 54% starting utilization gives a bounding box of
# 220.536 x 170.100 um, with the northeast notch of 110.268 x 85.050 um
[[goal]]
figure = "die_area_um2"
max    = 37513.2
