// ============================================================================
// seq_equiv_cells.v    Kit cells for the sequential miter
// ============================================================================

// latch_posedge_precontrol: the enable is caught while CLK is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule
