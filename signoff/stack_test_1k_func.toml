# ============================================================================
# stack_test_1k_func.toml    Functional-mode power of stack_test_1k (R12)
# ============================================================================

# Release 1.7's layout R12 judged on the streaming workload, with the goal on
# functional-mode power. The corner is a variable, so that the slow and
# fast figures beside the typical one come from the same file.

include = ["signoff/stack_test_1k.limits.toml", "signoff/stack_test.common.toml"]
design  = "1k/design.json"

[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/stack_test_1k/synth/stack_test.v"
def   = "build/stack_test_1k/eco/stack_test.def"
gds   = "build/stack_test_1k/eco/stack_test.gds"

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

# The bench's request test alone at 115 MHz, counted from 2,000 to 82,000 ns
# inside its random traffic, as for R6, R7 and R8. The derivative's run
# appends test halves to it, so the workload names the test by its plusargs.
[power]
workload = "+test=request"
corner   = "$power_corner"
from_ns  = 2000
to_ns    = 82000

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/stack_test_1k/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# R7's 15.19 mW at typical on the same workload and window, scaled from
# 130 to 115 MHz, with the deeper banks' access energy (plan section 15.6):
# 15.19 x 115 / 130 + 1.43 + 0.01 = 14.88 mW
[[goal]]
figure = "power_mw"
max    = 14.88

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
