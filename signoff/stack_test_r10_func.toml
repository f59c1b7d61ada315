# ============================================================================
# stack_test_r10_func.toml    Functional-mode power of release 1.7
# ============================================================================

# Release 1.7's layout, R10, judged on the streaming workload, with release
# 1.3's goal on functional-mode power. The corner is a variable, so that the
# slow and fast figures beside the typical one come from the same file
# (make power-table).

include = ["signoff/stack_test.limits.toml", "signoff/stack_test.common.toml"]
design  = "repair/design.json"

[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/stack_test_r10/synth/stack_test.v"
def   = "build/stack_test_r10/eco/stack_test.def"
gds   = "build/stack_test_r10/eco/stack_test.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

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

# The locked bench's request run at 7.692 ns, counted from 2,000 to
# 82,000 ns inside its random traffic, as for R6
# (signoff/stack_test_130_func.toml).
[power]
workload = "test=request"
corner   = "$power_corner"
from_ns  = 2000
to_ns    = 82000

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# Release 1.3's goal: 20% below R6's 22.254 mW at typical on the same
# workload and window (runs/power/r6_typ_1p20V_25C.txt)
[[goal]]
figure = "power_mw"
max    = 17.80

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
