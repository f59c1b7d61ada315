# ============================================================================
# grade_130.mk    Layout settings of the 130 MHz grade
# ============================================================================

# Read by the Makefile and by flow/config.mk after its own settings, which
# these replace.

export STACK_TEST_CORE_PERIOD = 7.692

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins lead the mean register arrival by 0.35 ns, for the
# macros' read paths, with the pins at most 0.45 ns ahead of the latest
# register. Sign-off's extraction read the skew 0.04 ns wider than the
# flow's estimate, which leaves about 0.1 ns under the 0.6 ns limit.
export SRAM_CLOCK_ADVANCE    = 0.35
export SRAM_CLOCK_SKEW_LIMIT = 0.45

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# At 7.692 ns a long net's slow edge costs the cycle. Transitions are held
# to 1.0 ns (60% under the library's 2.5 ns), so that long nets get buffers
# before routing, and setup is repaired with 0.2 ns in hand, since the
# routed layout read up to 0.46 ns slower at sign-off than the flow's
# estimates (runs/r6.rst).
export SLEW_MARGIN        = 60
export SETUP_SLACK_MARGIN = 0.2

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The final report also times the layout on parasitics extracted and scaled
# to each corner as sign-off does (flow/extract.tcl). The platform's own
# extraction read R5's worst paths up to 0.55 ns fast (runs/correlation.rst).
export FLOW_EXTRACTION      = signoff
export POST_FINAL_REPORT_TCL := $(dir $(lastword $(MAKEFILE_LIST)))extract.tcl

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_CORE_MHZ = 130
