# ============================================================================
# stack_test_func.sdc    Clock of the stand-in block
# ============================================================================

create_clock -name core_clk -period 8.695 [get_ports clk]
