# ============================================================================
# stack_test_eco1.toml    Sign-off configuration of release 1.1 (ECO on R5)
# ============================================================================

include = ["signoff/stack_test.limits.toml", "signoff/stack_test.common.toml",
           "signoff/stack_test_eco1.frozen.toml"]
design  = "eco/design.json"

# The ECO's first round is also read, as layout = "functional", for the
# extraction that its closing round repairs on.
[vars]
layout = "final"

[files]
synth = "build/stack_test_eco1/synth/stack_test.v"
def   = "build/stack_test_eco1/$layout/stack_test.def"
gds   = "build/stack_test_eco1/$layout/stack_test.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/stack_test.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power, drop and current density are judged over the March pass of the
# workload, where every bank runs BIST at once, at the corner that draws
# most. On layout R5 the window measured 58.2 mW at slow, 71.8 mW at typical
# and 89.1 mW at fast. The workload prints the window's edges on the RTL and
# on each netlist.
[power]
corner  = "fast_1p32V_m40C"
from_ns = "march_start_ns"
to_ns   = "march_end_ns"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/stack_test/final/stack_test.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed layout R5"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# banks back at the request port after an abort (interface section 6.6)
[[goal]]
figure = "bench_abort_ready_cycles"
max    = 32

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no field lies above bit 12, so byte lanes 2 and 3 are never stored"
