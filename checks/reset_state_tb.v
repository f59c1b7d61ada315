// ============================================================================
// reset_state_tb.v    Control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

// Block under test
`ifndef RESET_STATE_TOP
`define RESET_STATE_TOP stack_test
`endif

module reset_state_tb;

    localparam real CORE_HALF = 4.3475;
    localparam real TCK_HALF  = 20.0;

    reg         clk           = 1'b0;
    reg         s_axi_aclk    = 1'b0;
    reg         tck           = 1'b0;
    reg         rst_n         = 1'b0;
    reg         s_axi_aresetn = 1'b0;
    reg         trst_n        = 1'b0;

    wire        req_ready;
    wire        rsp_valid;
    wire [63:0] rsp_rdata;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire        s_axi_bvalid;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_arready;
    wire        s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        tap_tdo;
    wire        tap_tdo_en;
    wire        up_select;
    wire        up_capture_en;
    wire        up_shift_en;
    wire        up_update_en;
    wire        up_reset_n;
    wire        up_tdi;
    wire [7:0]  scan_out;

    `RESET_STATE_TOP dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .tck           (tck),
        .trst_n        (trst_n),
        .req_valid     (1'b0),
        .req_ready     (req_ready),
        .req_write     (1'b0),
        .req_bank      (3'd0),
        .req_addr      (9'd0),
        .req_wdata     (64'd0),
        .rsp_valid     (rsp_valid),
        .rsp_rdata     (rsp_rdata),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .tap_tms       (1'b1),
        .tap_tdi       (1'b0),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en),
        .up_select     (up_select),
        .up_capture_en (up_capture_en),
        .up_shift_en   (up_shift_en),
        .up_update_en  (up_update_en),
        .up_reset_n    (up_reset_n),
        .up_tdi        (up_tdi),
        .up_tdo        (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The AXI clock rises on every other core rising edge, as outside the block.
    always begin
        #(CORE_HALF);
        clk = 1'b1;
        s_axi_aclk = ~s_axi_aclk;
        #(CORE_HALF);
        clk = 1'b0;
    end

    always #(TCK_HALF) tck = ~tck;

    // ------------------------------------------------------------------------
    // Watched outputs
    // ------------------------------------------------------------------------

    localparam OUTPUTS = 14;

    wire [OUTPUTS-1:0] watched = {
        req_ready, rsp_valid,
        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
        tap_tdo_en,
        up_select, up_capture_en, up_shift_en, up_update_en, up_reset_n,
        tap_tdo | tap_tdo_en
    };

    function [8*16-1:0] output_name;
        input integer index;
        case (index)
            13: output_name = "req_ready";
            12: output_name = "rsp_valid";
            11: output_name = "s_axi_awready";
            10: output_name = "s_axi_wready";
            9:  output_name = "s_axi_bvalid";
            8:  output_name = "s_axi_arready";
            7:  output_name = "s_axi_rvalid";
            6:  output_name = "tap_tdo_en";
            5:  output_name = "up_select";
            4:  output_name = "up_capture_en";
            3:  output_name = "up_shift_en";
            2:  output_name = "up_update_en";
            1:  output_name = "up_reset_n";
            default: output_name = "tap_tdo";
        endcase
    endfunction

    // tap_tdo is judged only while tap_tdo_en is low: the OR above is then
    // tap_tdo itself, and a known high enable makes the term known.

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    localparam integer RESET_NS  = 200;
    localparam integer SETTLE_NS = 400;
    localparam integer WINDOW_NS = 600;

    integer           index;
    integer           samples;
    reg [OUTPUTS-1:0] unknown_seen;
    reg               checking;

    initial begin
        unknown_seen = {OUTPUTS{1'b0}};
        checking     = 1'b0;
        samples      = 0;

        #(RESET_NS + 3);
        trst_n        = 1'b1;
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;

        #(SETTLE_NS);
        checking = 1'b1;
        #(WINDOW_NS);
        checking = 1'b0;

        for (index = OUTPUTS - 1; index >= 0; index = index - 1)
            $display("RESET_STATE %0s %b %0s", output_name(index), watched[index],
                     unknown_seen[index] ? "unknown" : "known");
        $display("RESET_STATE samples %0d", samples);
        if (|unknown_seen || samples == 0) begin
            $display("RESET_STATE FAIL");
            $error("control output unknown after reset");
        end else begin
            $display("RESET_STATE PASS");
        end
        $finish;
    end

    // Sampled in the middle of each core cycle, away from every edge.
    integer bit_index;

    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            for (bit_index = 0; bit_index < OUTPUTS; bit_index = bit_index + 1)
                if (watched[bit_index] !== 1'b0 && watched[bit_index] !== 1'b1)
                    unknown_seen[bit_index] = 1'b1;
        end
    end

endmodule
