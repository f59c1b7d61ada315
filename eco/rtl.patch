Release 1.1: BIST abort and ID 0x5354_0118 (interface sections 4.2 and 6.6)

--- a/rtl/axi_slave.v
+++ b/rtl/axi_slave.v
@@ -11,7 +11,7 @@
     output wire          s_axi_awready,
     /* verilator lint_off UNUSEDSIGNAL */
     // Address bits 1:0 are ignored, and no register uses more than the low
-    // twelve data bits and two byte lanes.
+    // thirteen data bits and two byte lanes.
     input  wire [11:0]   s_axi_awaddr,
     input  wire          s_axi_wvalid,
     output wire          s_axi_wready,
@@ -31,6 +31,7 @@
     output wire          command_request,
     output wire [7:0]    command_start,
     output wire [3:0]    command_backgrounds,
+    output wire          command_abort,
     input  wire          command_acknowledge,
     output wire          log_request,
     output wire [1:0]    log_tag,
@@ -42,6 +43,7 @@
     input  wire [7:0]    engine_busy,
     input  wire [7:0]    engine_done,
     input  wire [7:0]    engine_fail,
+    input  wire [7:0]    engine_aborted,
     input  wire [95:0]   engine_records,
     input  wire [15:0]   engine_background,
     input  wire          bist_mode,
@@ -49,7 +51,7 @@
     input  wire [63:0]   log_dropped
 );
 
-localparam [31:0] ID_VALUE = 32'h5354_0108;
+localparam [31:0] ID_VALUE = 32'h5354_0118;
 
 localparam [3:0] STATE_IDLE           = 4'd0;
 localparam [3:0] STATE_WRITE_TAKE     = 4'd1;
@@ -91,7 +93,7 @@
 reg         write_ready;
 reg         read_ready;
 reg  [9:0]  address;
-reg  [11:0] write_data;
+reg  [12:0] write_data;
 reg  [1:0]  write_strobe;
 wire        address_clk;
 wire        write_data_clk;
@@ -121,10 +123,10 @@
 
 always @(posedge write_data_clk) begin
     if (reset) begin
-        write_data   <= 12'd0;
+        write_data   <= 13'd0;
         write_strobe <= 2'd0;
     end else begin
-        write_data   <= s_axi_wdata[11:0];
+        write_data   <= s_axi_wdata[12:0];
         write_strobe <= s_axi_wstrb[1:0];
     end
 end
@@ -147,6 +149,7 @@
 wire [2:0] engine      = index[2:0] - 3'd4;
 wire [1:0] log_index   = index[1:0];
 wire       start_write = is_control & write_strobe[0] & (|write_data[7:0]);
+wire       abort_write = is_control & write_strobe[1] & write_data[12];
 
 reg  [3:0] backgrounds;
 reg  [1:0] log_select;
@@ -160,11 +163,11 @@
     if (is_control)
         register_value = {20'd0, backgrounds, 8'd0};
     if (is_status)
-        register_value = {7'd0, bist_mode, engine_fail, engine_done, engine_busy};
+        register_value = {6'd0, |engine_aborted, bist_mode, engine_fail, engine_done, engine_busy};
     if (is_log_select)
         register_value = {30'd0, log_select};
     if (is_engine)
-        register_value = {13'd0, engine_fail[engine], engine_done[engine], engine_busy[engine],
+        register_value = {12'd0, engine_aborted[engine], engine_fail[engine], engine_done[engine], engine_busy[engine],
                           2'd0, engine_background[2*engine +: 2], engine_records[12*engine +: 12]};
     if (is_log_status)
         register_value = {log_dropped[16*log_index +: 16], 8'd0, log_written[8*log_index +: 8]};
@@ -239,7 +242,7 @@
                     write_valid <= 1'b1;
                     write_error <= 1'b1;
                     state       <= STATE_WRITE_RESPONSE;
-                end else if (start_write) begin
+                end else if (start_write | abort_write) begin
                     if (~command_seen) begin
                         command_active <= 1'b1;
                         state          <= STATE_COMMAND;
@@ -355,6 +358,7 @@
 assign command_request     = command_active;
 assign command_start       = write_data[7:0];
 assign command_backgrounds = write_data[11:8];
+assign command_abort       = abort_write;
 assign log_request         = log_active;
 assign log_tag             = tag;
 assign log_number          = log_select;
--- a/rtl/bist_control.v
+++ b/rtl/bist_control.v
@@ -22,6 +22,7 @@
     input  wire          axi_command_request,
     input  wire [7:0]    axi_command_start,
     input  wire [3:0]    axi_command_backgrounds,
+    input  wire          axi_command_abort,
     output wire          axi_command_acknowledge,
     input  wire          axi_log_request,
     input  wire [1:0]    axi_log_tag,
@@ -33,6 +34,7 @@
     input  wire          axi_reset,
     output wire [7:0]    engine_start,
     output wire [31:0]   engine_backgrounds,
+    output wire [7:0]    engine_abort,
     input  wire [7:0]    engine_busy,
     input  wire [7:0]    engine_done,
     input  wire [7:0]    engine_fail,
@@ -143,12 +145,13 @@
 // AXI start command
 // ----------------------------------------------------------------------------
 
-reg axi_command_armed;
-reg axi_command_waiting;
-reg axi_command_done;
+reg       axi_command_armed;
+reg       axi_command_waiting;
+reg       axi_command_done;
+reg [7:0] abort_pending;
 
 wire axi_command_execute = axi_command_armed & axi_command_request;
-wire axi_command_answer  = axi_command_waiting & ~(|starting);
+wire axi_command_answer  = axi_command_waiting & ~(|starting) & ~(|abort_pending);
 
 always @(posedge clk) begin
     if (reset | axi_reset) begin
@@ -157,7 +160,7 @@
         axi_command_done    <= 1'b0;
     end else begin
         axi_command_armed   <= ~axi_command_request;
-        axi_command_waiting <= (axi_command_waiting & (|starting)) | axi_command_execute;
+        axi_command_waiting <= (axi_command_waiting & ((|starting) | (|abort_pending))) | axi_command_execute;
         axi_command_done    <= (axi_command_done | axi_command_answer) & axi_command_request;
     end
 end
@@ -175,7 +178,7 @@
 endgenerate
 
 // AXI first when both name the same idle engine
-wire       axi_start = axi_command_execute & (|axi_command_backgrounds);
+wire       axi_start = axi_command_execute & (|axi_command_backgrounds) & ~axi_command_abort;
 wire [7:0] axi_take  = axi_command_start & {8{axi_start}} & ~active & PRESENT;
 wire [7:0] tap_take  = tap_execute & tap_engine_start & tap_backgrounds_set & ~active & PRESENT & ~axi_take;
 
@@ -205,6 +208,21 @@
 endgenerate
 
 // ----------------------------------------------------------------------------
+// Abort
+// ----------------------------------------------------------------------------
+
+// An abort names every engine that is busy or starting. A starting engine
+// takes it once its busy is up, so that a start is never half done.
+wire axi_abort = axi_command_execute & axi_command_abort;
+
+always @(posedge clk) begin
+    if (reset)
+        abort_pending <= 8'd0;
+    else
+        abort_pending <= (abort_pending & starting & ~engine_busy) | (active & {8{axi_abort}});
+end
+
+// ----------------------------------------------------------------------------
 // Log clear
 // ----------------------------------------------------------------------------
 
@@ -481,6 +499,7 @@
 assign axi_log_data            = axi_word;
 assign engine_start            = start_pulse;
 assign engine_backgrounds      = start_backgrounds;
+assign engine_abort            = abort_pending & engine_busy;
 assign log_clear               = clear;
 assign log_read_request        = read_request;
 assign log_read_word           = read_word;
--- a/rtl/march_engine.v
+++ b/rtl/march_engine.v
@@ -11,9 +11,11 @@
     input  wire                      scan_en,
     input  wire                      start,
     input  wire [3:0]                backgrounds,
+    input  wire                      abort,
     output wire                      busy,
     output wire                      done,
     output wire                      fail,
+    output wire                      aborted,
     output wire [11:0]               records,
     output wire [1:0]                background,
     output wire [8/ENGINES-1:0]      bist_men,
@@ -81,6 +83,7 @@
 
 reg        busy_state;
 reg        done_state;
+reg        aborted_state;
 reg        running;
 reg  [2:0] element;
 reg        second;
@@ -90,6 +93,8 @@
 reg        bank;
 
 wire start_accept = start & ~busy_state & (|backgrounds);
+// An engine that has issued its last operation ignores the abort.
+wire abort_accept = abort & running;
 
 // element decode
 wire single_operation = (element == 3'd0) | (element == 3'd5);
@@ -120,6 +125,8 @@
         current_background <= lowest(backgrounds[2:0]);
         selected           <= backgrounds;
         bank               <= 1'b0;
+    end else if (abort_accept) begin
+        running            <= 1'b0;
     end else if (running) begin
         if (!last_operation) begin
             second <= 1'b1;
@@ -435,13 +442,21 @@
         done_state <= 1'b0;
     end else if (busy_state & ~active) begin
         busy_state <= 1'b0;
-        done_state <= 1'b1;
+        done_state <= ~(aborted_state | abort_accept);
     end
 end
 
+always @(posedge clk) begin
+    if (reset | start_accept)
+        aborted_state <= 1'b0;
+    else if (abort_accept)
+        aborted_state <= 1'b1;
+end
+
 assign busy       = busy_state;
 assign done       = done_state;
 assign fail       = fail_state;
+assign aborted    = aborted_state;
 assign records    = record_count;
 assign background = current_background;
 
--- a/rtl/stack_test.v
+++ b/rtl/stack_test.v
@@ -176,9 +176,11 @@
 /* verilator lint_off UNUSEDSIGNAL */
 wire [7:0]   engine_start;
 wire [31:0]  engine_backgrounds;
+wire [7:0]   engine_abort;
 wire [7:0]   engine_busy;
 wire [7:0]   engine_done;
 wire [7:0]   engine_fail;
+wire [7:0]   engine_aborted;
 wire [95:0]  engine_records;
 wire [15:0]  engine_background;
 wire [7:0]   engine_bist_wen;
@@ -209,9 +211,11 @@
                 .scan_en        (scan_en),
                 .start          (engine_start[k]),
                 .backgrounds    (engine_backgrounds[4*k +: 4]),
+                .abort          (engine_abort[k]),
                 .busy           (engine_busy[k]),
                 .done           (engine_done[k]),
                 .fail           (engine_fail[k]),
+                .aborted        (engine_aborted[k]),
                 .records        (engine_records[12*k +: 12]),
                 .background     (engine_background[2*k +: 2]),
                 .bist_men       (bank_bist_men[BANKS*k +: BANKS]),
@@ -232,6 +236,7 @@
             assign engine_busy[k]                = 1'b0;
             assign engine_done[k]                = 1'b0;
             assign engine_fail[k]                = 1'b0;
+            assign engine_aborted[k]             = 1'b0;
             assign engine_records[12*k +: 12]    = 12'd0;
             assign engine_background[2*k +: 2]   = 2'd0;
             assign engine_bist_wen[k]            = 1'b0;
@@ -345,6 +350,7 @@
 wire         axi_command_request;
 wire [7:0]   axi_command_start;
 wire [3:0]   axi_command_backgrounds;
+wire         axi_command_abort;
 wire         axi_command_acknowledge;
 wire         axi_log_request;
 wire [1:0]   axi_log_tag;
@@ -375,6 +381,7 @@
     .axi_command_request     (axi_command_request),
     .axi_command_start       (axi_command_start),
     .axi_command_backgrounds (axi_command_backgrounds),
+    .axi_command_abort       (axi_command_abort),
     .axi_command_acknowledge (axi_command_acknowledge),
     .axi_log_request         (axi_log_request),
     .axi_log_tag             (axi_log_tag),
@@ -386,6 +393,7 @@
     .axi_reset               (axi_reset_core),
     .engine_start            (engine_start),
     .engine_backgrounds      (engine_backgrounds),
+    .engine_abort            (engine_abort),
     .engine_busy             (engine_busy),
     .engine_done             (engine_done),
     .engine_fail             (engine_fail),
@@ -429,6 +437,7 @@
     .command_request     (axi_command_request),
     .command_start       (axi_command_start),
     .command_backgrounds (axi_command_backgrounds),
+    .command_abort       (axi_command_abort),
     .command_acknowledge (axi_command_acknowledge),
     .log_request         (axi_log_request),
     .log_tag             (axi_log_tag),
@@ -440,6 +449,7 @@
     .engine_busy         (engine_busy),
     .engine_done         (engine_done),
     .engine_fail         (engine_fail),
+    .engine_aborted      (engine_aborted),
     .engine_records      (engine_records),
     .engine_background   (engine_background),
     .bist_mode           (bist_mode),
