# ============================================================================
# e4_115.mk    Layout settings of release 1.5 (stack_test_e4, layout R8)
# ============================================================================

# Read by the Makefile and by flow/config.mk after its own settings, which
# these replace. The core clock is the specification's 115 MHz, the default
# of constraints/grade.sdc.

export DESIGN_NAME = stack_test_e4
