# ============================================================================
# 1k_115.mk    Layout settings of release 1.6 (stack_test_1k, layout R9)
# ============================================================================

# Read by the Makefile and by flow/config.mk after its own settings, which
# these replace. The core clock is the specification's 115 MHz, the default
# of constraints/grade.sdc.

K1_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = stack_test_1k

# Scripts of the derivative's own, hashed with the stages that read them
LAYOUT_SCRIPTS = flow/1k_macros.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every bank is the kit's 1,024-word macro. Synthesis, the equivalence and
# four-state checks and the layout scripts take it from here.
export SRAM_BANK   = RM_IHPSG13_1P_1024x64_c2_bm_bist
export SRAM_MODELS = $(abspath $(K1_FLOW_DIR)/../build/stack_test_1k/src/tb/models)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 6251 sites by 529 rows (3000.48 x 1999.62 um, 6.000 mm2), its
# origin on both track grids as R5's, in a die of 3020.64 x 2022.30 um
# (6.109 mm2, 1.49 to 1). A hub of logs and logic west of two bank columns,
# each with four 1,024-word banks. Macros take 2.484 mm2 and the routed
# cells about 0.757, or 54% of the core (plan section 15). The row count is
# odd, so that mid-height, where the clock pin and the trunk's first
# repeater stand, falls in the middle of a row.
export DIE_AREA            = 0 0 3020.64 2022.30
export CORE_AREA           = 10.08 11.34 3010.56 2010.96

# The slot and the gap carry the upright wires between the hub and the
# channels. Each log channel holds two log writers and takes the records of
# four engines. At 140 um, as in R5, global routing overflowed at its mouth.
# The gap opens to cells over 300 um at mid-height for the bank mux's last
# stage (1k_macros.tcl).
export MACRO_PLACEMENT_TCL = $(K1_FLOW_DIR)/1k_macros.tcl
export K1_HUB_SLOT         = 200
export K1_COLUMN_GAP       = 160
export K1_TRUNK_CHANNEL    = 50
export K1_LOG_CHANNEL      = 190
export K1_GAP_OPENING      = 300

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare cells by R7's plan, with two more groups at the AXI slave's
# configuration registers (plan section 13.3).
export POST_GLOBAL_PLACE_TCL = $(K1_FLOW_DIR)/spares.tcl
export SPARE_AXI_GROUPS      = 4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The 1,024-word macro's clock to read data is 7.27 to 7.45 ns at slow, so
# the bank read is the block's hardest path. The SRAM clock pins lead the
# mean register arrival by 0.35 ns, and stay at most 0.40 ns ahead of the
# latest register, as in R7.
export SRAM_CLOCK_ADVANCE    = 0.35
export SRAM_CLOCK_SKEW_LIMIT = 0.40

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Transitions are held to 1.0 ns, so that the read data and the long buses
# to the hub get buffers before routing, and setup is repaired with 0.2 ns
# in hand, as for R6, R7 and R8.
export SLEW_MARGIN        = 60
export SETUP_SLACK_MARGIN = 0.2

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# SRAM inputs and port registers are repaired with 0.05 ns more hold margin
# than the rest, as for R7.
export HOLD_EXTRA_MARGIN = 0.05

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The final report also times the layout on parasitics extracted and scaled
# to each corner as sign-off does (flow/extract.tcl).
export FLOW_EXTRACTION       = signoff
export POST_FINAL_REPORT_TCL = $(K1_FLOW_DIR)/extract.tcl

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_CORE_MHZ = 115

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The floorplan check's outline bound is the derivative's die area goal.
export CHECK_DIE_AREA_LIMIT = 6.11e6
export CHECK_BANK_MASTER    = $(SRAM_BANK)
