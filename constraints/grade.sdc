# ============================================================================
# grade.sdc    Core clock period of the speed grade
# ============================================================================

# Releases 1.0 and 1.1 run the core at 115 MHz. A faster grade sets
# STACK_TEST_CORE_PERIOD, in the environment for synthesis and layout and as
# a mode variable for sign-off.
set grade_period 8.695
if { [info exists ::env(STACK_TEST_CORE_PERIOD)] } {
    set grade_period $::env(STACK_TEST_CORE_PERIOD)
}
