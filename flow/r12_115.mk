# ============================================================================
# r12_115.mk    Layout settings of release 1.7's stack_test_1k (layout R12)
# ============================================================================

# Read after flow/1k_115.mk, whose settings R12 keeps.

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The trunk's repeaters and branch buffers are held on the rows of their
# centre line (flow/cts.tcl). Left to the legalizer, the first repeater
# landed one row above the clock pin's row, and the pin's wire reached it
# with a 3.78 um jog at the single width.
export CTS_TRUNK_ROWS = 1

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# With the trunk held on its rows the tree is built anew, and the routed
# layout missed setup at slow by 0.031 ns and hold at fast by 0.007 ns on
# sign-off's extraction, each on one endpoint. The ECO on the routed layout
# (flow/eco.tcl) repairs both, hold to no margin: the flow's extraction reads
# hold 0.07 ns below sign-off's on this layout, and at the default margin of
# 0.05 ns the ECO added 973 hold cells for 15 endpoints, against 30 at none.
export ECO_HOLD_MARGIN = 0.0
