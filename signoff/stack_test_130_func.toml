# ============================================================================
# stack_test_130_func.toml    Functional-mode power of release 1.2 (layout R6)
# ============================================================================

# Release 1.2's configuration with the streaming workload in place of the
# March window. Run with --only power; the corner is a variable, so that
# the figure judged (typical) and the slow and fast corners beside it come
# from the same file:
#   signoff run signoff/stack_test_130_func.toml --only power -D power_corner=slow_1p08V_125C

include = ["signoff/stack_test.limits.toml", "signoff/stack_test.common.toml"]
design  = "grade/design.json"

[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/stack_test_130/synth/stack_test.v"
def   = "build/stack_test_130/final/stack_test.def"
gds   = "build/stack_test_130/final/stack_test.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/stack_test.sdc"]
vars = { STACK_TEST_CORE_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { STACK_TEST_CORE_PERIOD = "7.692" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Streaming: the locked bench's request run at the grade's 7.692 ns, as
# sign-off runs it on the final netlist (seed 1). After reset and a fill of
# 16 addresses in every bank (to about 1,400 ns), it sends 6,000 random
# requests with their read-backs, on about 62% of the cycles and to all
# eight banks, until 82,612 ns, then reads the hot addresses back until
# 83,635 ns. The window counts 2,000 to 82,000 ns (10,400 core cycles),
# inside the random traffic. The engines, logs and AXI slave are idle, as
# in the sensor's functional mode; the bench keeps TCK and the AXI clock
# running, so their trees and registers count.
[power]
workload = "test=request"
corner   = "$power_corner"
from_ns  = 2000
to_ns    = 82000
