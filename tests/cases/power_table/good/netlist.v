// A small netlist for the power table's cases: a request register, its
// input logic, one clock buffer, one hold cell and one macro.
module stack_test (clk,
    req_valid,
    rsp_valid);
 input clk;
 input req_valid;
 output rsp_valid;

 wire clknet_0_clk;
 wire _1_;
 wire net1;
 wire held;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_nand2_1 _2_ (.A(req_valid),
    .B(req_valid),
    .Y(_1_));
 sg13g2_dlygate4sd3_1 hold1 (.A(_1_),
    .X(held));
 sg13g2_tiehi \u_request_port.response_valid$_DFF_P__1  (.L_HI(net1));
 sg13g2_sdfrbpq_1 \u_request_port.response_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(held),
    .RESET_B(net1),
    .SCD(held),
    .SCE(held),
    .Q(rsp_valid));
 RM_IHPSG13_1P_512x64_c2_bm_bist \g_bank[0].u_bank_port.u_ram.u_macro  (.A_CLK(clknet_0_clk),
    .A_MEN(_1_));
 sg13g2_fill_1 FILLER_0_1 ();
endmodule
