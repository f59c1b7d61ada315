# ============================================================================
# stack_test.toml    Sign-off configuration of release 1.0 (layout R5)
# ============================================================================

include = ["signoff/stack_test.limits.toml", "signoff/stack_test.common.toml"]
design  = "design.json"

[files]
synth = "build/stack_test/synth/stack_test.v"
def   = "build/stack_test/final/stack_test.def"
gds   = "build/stack_test/final/stack_test.gds"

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 11, so byte lanes 2 and 3 are never stored"
