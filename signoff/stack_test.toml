# ============================================================================
# stack_test.toml    Sign-off configuration of the stack test block
# ============================================================================

include = "signoff/stack_test.limits.toml"
design  = "design.json"

# The extra rule decks of the kit run for most of an hour on a 4.5 mm2 die.
patience = 3

# axi_clk is divided from core_clk outside the block with aligned rising
# edges, and the SDC times the two together.
related_clocks = [["core_clk", "axi_clk"]]

# Power, drop and current density are judged over the March pass of the
# workload, where every bank runs BIST at once and the block draws most.
# The workload prints the window's edges on the RTL and on each netlist.
[power]
from_ns = "march_start_ns"
to_ns   = "march_end_ns"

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
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings between TCK and the core
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_engine_register[*].u_engine_register.request_flop", "u_log_read_register.request_flop"]
reason = "TAP requests enter the core through a two-stage synchronizer each, in bist_control"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_control.tap_acknowledge", "u_bist_control.tap_log_done"]
reason = "core acknowledges enter TCK through a two-stage synchronizer each, in the engine and log-read registers"

[[crossing]]
scheme = "qualified"
from   = ["g_engine_register[*].u_engine_register.start_held", "g_engine_register[*].u_engine_register.backgrounds_held",
          "u_log_read_register.log_number_held", "u_log_read_register.word_held"]
reason = "command fields are held while the request is high, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_control.g_tap_engine[*].status", "u_bist_control.tap_word"]
reason = "status and log words are held while the acknowledge is high, and TCK loads them only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is synchronized into the core in assertion and release, and into TCK with asynchronous assertion"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_axi_reset_sync.first_stage"]
modes  = ["func"]
reason = "the AXI reset is synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap_reset_core_sync.first_stage"]
modes  = ["func"]
reason = "the TAP reset is synchronized into the core in assertion and release"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func"]
reason = "trst_n clears the TAP and every TCK register asynchronously; the tester holds TMS high as it rises, so the TAP stays in Test-Logic-Reset, which holds the other TCK registers, whatever the release timing"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are word aligned, so the slave ignores address bits 1 and 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 11, so byte lanes 2 and 3 are never stored"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"
