# stack_test, mode shift: shift clock under the old name

create_clock -name core_clk -period 8.695 [get_ports clk]
