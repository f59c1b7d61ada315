# ============================================================================
# e4_115.mk    Layout settings of release 1.5 (stack_test_e4, layout R8)
# ============================================================================

# Read by the Makefile and by flow/config.mk after its own settings, which
# these replace. The core clock is the specification's 115 MHz, the default
# of constraints/grade.sdc.

E4_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = stack_test_e4

# Scripts of the derivative's own, hashed with the stages that read them
LAYOUT_SCRIPTS = flow/e4_macros.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 5034 sites by 427 rows (2416.32 x 1614.06 um, 3.900 mm2), its
# origin on both track grids as R5's, in a die of 2436.48 x 1636.74 um
# (3.988 mm2, 1.49 to 1). Two bank columns east of a hub, each with four
# banks and two logs. Macros take 1.574 mm2 and the routed cells about
# 0.528, or 54% of the core (plan section 14). The row count is odd, as
# R5's, so that mid-height, where the clock pin and the trunk's first
# repeater stand, falls in the middle of a row: with 426 rows the pin lay
# on a row boundary, half a row from the repeater's input, and the router
# reached it with 2.1 um of wire off the trunk's rule.
export DIE_AREA            = 0 0 2436.48 1636.74
export CORE_AREA           = 10.08 11.34 2426.40 1625.40

export MACRO_PLACEMENT_TCL = $(E4_FLOW_DIR)/e4_macros.tcl
export E4_COLUMN_GAP       = 160
export E4_EAST_CORRIDOR    = 40
export E4_HUB_SLOT         = 40
export E4_LOG_CHANNEL      = 186

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare cells by R7's plan, with two more groups at the AXI slave's
# configuration registers (plan section 13.3).
export POST_GLOBAL_PLACE_TCL = $(E4_FLOW_DIR)/spares.tcl
export SPARE_AXI_GROUPS      = 4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hub's branch takes its clock after the trunk's third repeater, at the
# hub's east side, not after the first. Fed after the first, the hub's
# registers were reached 0.4 ns before the columns' (1.73 against 2.36 ns
# at slow), a skew of 0.63 ns over the 0.6 ns limit.
export CTS_HUB_FEED = 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired with 0.2 ns in hand. Repaired to zero, the first R8 kept
# +0.023 ns at sign-off on the start-command path from BIST control to
# engine 1 at the far end of the west column.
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
export FLOW_EXTRACTION      = signoff
export POST_FINAL_REPORT_TCL = $(E4_FLOW_DIR)/extract.tcl

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_CORE_MHZ = 115

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The floorplan check's outline bound is the derivative's die area goal.
export CHECK_DIE_AREA_LIMIT = 3.99e6
