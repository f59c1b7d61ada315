# ============================================================================
# grade_130.mk    Layout settings of the 130 MHz grade
# ============================================================================

# Read by the Makefile and by flow/config.mk after its own settings, which
# these replace.

export STACK_TEST_CORE_PERIOD = 7.692
