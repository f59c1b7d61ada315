# ============================================================================
# stack_test_eco2.toml    Sign-off configuration of release 1.4 (metal ECO on R7)
# ============================================================================

include = ["signoff/stack_test.limits.toml", "signoff/stack_test.common.toml"]
design  = "eco2/design.json"

# The March window is judged at fast; make power-table gives the other
# corners beside it.
[vars]
power_corner = "fast_1p32V_m40C"

[files]
synth = "build/stack_test_eco2/synth/stack_test.v"
def   = "build/stack_test_eco2/final/stack_test.def"
gds   = "build/stack_test_eco2/final/stack_test.gds"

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
# workload, is judged by signoff/stack_test_r7_func.toml.
[power]
corner  = "$power_corner"
from_ns = "march_start_ns"
to_ns   = "march_end_ns"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Release 1.4 is R7 with a metal change: the same cells in the same places,
# fill and ties too, R7's clock tree, and R7's footprint, which is R5's. The
# changed nets are routed again on Metal2 and Metal3, and lose the Metal4
# and Metal5 pieces that they had in R7, so only the top layers keep every
# shape.
[frozen]
start  = "build/stack_test_r7/final/stack_test.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.4 is a metal-only change on R7's routed layout"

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
