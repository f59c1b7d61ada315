# ============================================================================
# r10_130.mk    Layout settings of release 1.7's stack_test (layout R10)
# ============================================================================

# Read after flow/grade_130.mk and flow/r7_130.mk, whose settings R10 keeps.

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The ECO on the routed layout repairs setup alone. On the first R10 the
# flow's extraction read hold at fast 0.04 ns below sign-off's (+0.03
# against +0.072 ns), and repairing hold too against the ECO's margin of
# 0.05 ns added 1,000 hold cells that sign-off does not need.
export ECO_REPAIR = setup

# The ECO then takes out the hold cells before the macros' inputs that the
# routed layout's extraction shows it does not need (flow/hold_recovery.tcl).
# Each pin keeps ECO_HOLD_MARGIN, 0.05 ns, over the 0.10 ns of hold
# uncertainty that the flow's constraints give the macros' clock pins. The
# flow's hold repair, against the placement's estimates, left the banks'
# data pins with a median 0.10 ns over that; on R10 the ECO takes out 829
# of 3,907 hold cells, 793 of them buf_1 at the ends of the chains.
export ECO_HOLD_RECOVERY = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's leaves aim at 150 ps at the register clock pins, not at the
# libraries' 83.6 ps. At that aim R10's tree drew 9.70 mW of its 100.85 mW
# over the March window at fast, against R7's 8.47 mW, with 120 more cells,
# most of them buf_8 and buf_16 in the hub's delay chain and at the leaves:
# the aim sized every cell for edges sharper than any limit asks. At 150 ps
# the tree has 1,905 cells in place of 2,127, and draws 7.77 mW; the largest
# slew at a register is 149 ps, within the electrical check's limits.
export CTS_LEAF_SLEW = 0.15
