# ============================================================================
# stack_test.common.toml    Sign-off settings shared by every release
# ============================================================================

# The extra rule decks of the kit run for most of an hour on a 4.5 mm2 die.
patience = 3

# axi_clk is divided from core_clk outside the block with aligned rising
# edges, and the SDC times the two together.
related_clocks = [["core_clk", "axi_clk"]]

# Each configuration states its own [power]: the releases judge drop and
# current density over the March window at the corner that draws most, and
# the functional-power configurations take the streaming workload.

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
scheme = "other"
from   = ["rst_n"]
to     = ["g_engine_register[*].u_engine_register.request_flop", "g_engine_register[*].u_engine_register.valid",
          "u_log_read_register.request_flop", "u_log_read_register.valid"]
modes  = ["func"]
reason = "rst_n clears the TAP requests and valid bits at once and releases them with the pin, so that an Update-DR that ends at the first TCK edge after the release is taken; only that exit loads a one at the release, the request settles within the TCK period before the TCK side reads it again, and the core takes it through a synchronizer"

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
to     = ["u_tap_controller.*", "u_die_access_unit.*", "g_engine_register[*].u_sib.*", "u_log_read_sib.*",
          "g_engine_register[*].u_engine_register.shift_bits", "g_engine_register[*].u_engine_register.status_shadow",
          "g_engine_register[*].u_engine_register.request_flop", "g_engine_register[*].u_engine_register.valid",
          "g_engine_register[*].u_engine_register.u_acknowledge_sync.*",
          "u_log_read_register.shift_bits", "u_log_read_register.data_shadow", "u_log_read_register.request_flop",
          "u_log_read_register.valid", "u_log_read_register.u_acknowledge_sync.*"]
modes  = ["func"]
reason = "trst_n clears the TAP and the TCK registers that the core never reads asynchronously; the tester holds TMS high as it rises, so the TAP stays in Test-Logic-Reset, which holds the other TCK registers, whatever the release timing. The held command fields, which the core reads, are left out, so a clear of theirs is reported"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are word aligned, so the slave ignores address bits 1 and 0"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"
