# ============================================================================
# stack_test_r10.toml    Sign-off configuration of release 1.7 (layout R10)
# ============================================================================

include = ["signoff/stack_test.limits.toml", "signoff/stack_test.common.toml"]
design  = "repair/design.json"

# The March window is judged at fast; make power-table gives the other
# corners beside it.
[vars]
power_corner = "fast_1p32V_m40C"

[files]
synth = "build/stack_test_r10/synth/stack_test.v"
def   = "build/stack_test_r10/eco/stack_test.def"
gds   = "build/stack_test_r10/eco/stack_test.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The core clock of the 130 MHz grade, with the AXI clock at twice its period
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/stack_test.sdc"]
vars = { STACK_TEST_CORE_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { STACK_TEST_CORE_PERIOD = "7.692" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power, drop and current density are judged over the March pass of the
# workload, where every bank runs BIST at once, at the corner that draws
# most, as for every release. Functional-mode power, on the streaming
# workload, is judged by signoff/stack_test_r10_func.toml.
[power]
corner  = "$power_corner"
from_ns = "march_start_ns"
to_ns   = "march_end_ns"

# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------

# Release 1.7 is laid out anew in R5's footprint, as R7 was, so that it
# drops into release 1.4's slot.
[frozen]
start  = "build/stack_test/final/stack_test.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is the 130 MHz grade laid out again in R5's footprint"

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# core clock of the 130 MHz grade
[[goal]]
figure = "period_ns"
max    = 7.692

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
