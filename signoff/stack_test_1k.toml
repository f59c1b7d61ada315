# ============================================================================
# stack_test_1k.toml    Sign-off configuration of stack_test_1k (layout R12)
# ============================================================================

include = ["signoff/stack_test_1k.limits.toml", "signoff/stack_test.common.toml"]
design  = "1k/design.json"

# The March window is judged at fast, as for every release; make
# 1k-power-table gives the other corners beside it.
[vars]
power_corner = "fast_1p32V_m40C"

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

# Drop and current density over the March pass of the workload, where all
# eight engines run at once, each on its own bank.
[power]
corner  = "$power_corner"
from_ns = "march_start_ns"
to_ns   = "march_end_ns"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/stack_test_1k/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

# ----------------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------------

# outline at 54% utilization and 3:2 from the derivative's own cell and
# macro area at its first placement: (0.757 + 2.484) mm2 / 0.54 = 6.002 mm2
# of core, 3000.48 x 1999.62 um with an odd row count, with R5's core
# margins a die of 3020.64 x 2022.30 um (plan section 15)
[[goal]]
figure = "die_area_um2"
max    = 6110000

# one March C- pass over all banks, one background, at 1,024 words: the
# specification's 5,200 cycles for 512 words, doubled
[[goal]]
figure = "bench_march_cycles"
max    = 10400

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
