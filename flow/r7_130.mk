# ============================================================================
# r7_130.mk    Layout settings of release 1.3 (layout R7)
# ============================================================================

# Read after flow/grade_130.mk, whose settings R7 keeps: the same period,
# SRAM clock lead, repair margins and extraction.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare cells go in after global placement, in groups beside each unit
# (flow/spares.tcl), after the placement regions are released.
export POST_GLOBAL_PLACE_TCL := $(dir $(lastword $(MAKEFILE_LIST)))spares.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins stay at most 0.40 ns ahead of the latest register, not
# 0.45. Sign-off's extraction read R7's latest register, behind the request
# port's response gate, 0.15 ns later than the flow's estimate (R6:
# 0.03 ns), which took the skew over registers and SRAM pins to 0.606 ns.
export SRAM_CLOCK_SKEW_LIMIT = 0.40

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# SRAM inputs and port registers are repaired with 0.05 ns more hold margin
# than the rest, not 0.10. On R6, repaired with 0.10, sign-off's extraction
# read the SRAM inputs at +0.128 ns or more at fast, against the flow's
# target of 0.15, so about 0.1 ns of it went into hold cells that sign-off
# does not need (runs/r7.rst).
export HOLD_EXTRA_MARGIN = 0.05
