# stack_test_e4, mode func: core clock of the stand-in block

create_clock -name core_clk -period 8.695 [get_ports clk]
