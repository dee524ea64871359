# ----------------------------------------------------------------------
# prax_design.toml    PRAX sign-off settings shared by base and ECO
# ----------------------------------------------------------------------

# cfg_clk is core_clk divided by two outside the block, rising together
related_clocks = [["core_clk", "cfg_clk"]]

# ----------------------------------------------------------------------
# Modes and clocks
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prax_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prax_shift.sdc"]

# ----------------------------------------------------------------------
# Ports the specification's limits leave open
# ----------------------------------------------------------------------

# Scan ports are idle in func and get the dispatch budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Every other port is held to the tester's timing in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clock, reset and test pins are driven like the data ports
[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# M8 and M9 carry the power mesh alone
[routing]
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

# Registers are whole 32-bit words, so the byte offset within a word and
# the write strobes are not read (interface, AXI4-Lite ports)
[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb"]
reason = "word registers: byte offset and strobes are ignored, every write is a full word"

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, both edges synchronized in their own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester drives reset directly"
