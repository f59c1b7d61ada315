# ============================================================================
# r10_130.mk    Layout settings of release 1.7's stack_test (layout R10)
# ============================================================================

# Read after flow/grade_130.mk and flow/r7_130.mk, whose settings R10 keeps.

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The ECO on the routed layout repairs setup alone. Before it, R10's hold
# kept +0.072 ns at fast on sign-off's extraction, while the flow's own read
# +0.03 ns against its 0.05 ns margin, and repairing both added 1,000 hold
# cells that sign-off does not need.
export ECO_REPAIR = setup
