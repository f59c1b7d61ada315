// ============================================================================
// stack_test_e4.v    Stand-in block of another name
// ============================================================================

module stack_test_e4 (clk, a, y);
  input clk;
  input a;
  output y;
endmodule
