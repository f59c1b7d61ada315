// ============================================================================
// stack_test_tb.sv    Self-checking bench of the stack test block
// ============================================================================

module stack_test_tb;

  import stack_test_faults_pkg::*;
  import stack_test_model_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] LOG_SELECT_ADDRESS = 12'h00C;
  localparam logic [11:0] ENGINE_ADDRESS     = 12'h010;
  localparam logic [11:0] LOG_STATUS_ADDRESS = 12'h040;
  localparam logic [11:0] WINDOW_ADDRESS     = 12'h800;

  localparam logic [31:0] ID_VALUE           = 32'h5354_0108;
  localparam logic [31:0] IDCODE_VALUE       = 32'h1000_1001;
  localparam logic [31:0] ENGINE_MASK        = 32'h0007_3FFF;

  localparam logic [3:0]  IR_IDCODE          = 4'b0001;
  localparam logic [3:0]  IR_STACK           = 4'b0010;
  localparam logic [3:0]  IR_BYPASS          = 4'b1111;

  localparam logic [1:0]  OKAY               = 2'd0;
  localparam logic [1:0]  SLVERR             = 2'd2;

  localparam int          TIMEOUT            = 20000;
  localparam real         TCK_HALF           = 20.0;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk;
  logic        s_axi_aclk;
  logic        tck;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        trst_n;

  logic        req_valid;
  wire         req_ready;
  logic        req_write;
  logic [2:0]  req_bank;
  logic [8:0]  req_addr;
  logic [63:0] req_wdata;
  wire         rsp_valid;
  wire  [63:0] rsp_rdata;

  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  logic        tap_tms;
  logic        tap_tdi;
  wire         tap_tdo;
  wire         tap_tdo_en;

  wire         up_select;
  wire         up_capture_en;
  wire         up_shift_en;
  wire         up_update_en;
  wire         up_reset_n;
  wire         up_tdi;
  logic        up_tdo;

  wire  [7:0]  scan_out;

  stack_test dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_bank      (req_bank),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .up_select     (up_select),
    .up_capture_en (up_capture_en),
    .up_shift_en   (up_shift_en),
    .up_update_en  (up_update_en),
    .up_reset_n    (up_reset_n),
    .up_tdi        (up_tdi),
    .up_tdo        (up_tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  int    errors;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR [%s] %s", $time, test_name, message);
    if (errors >= 40)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
      $error("bench checks failed");
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real         period_ns;
  int          core_edge;
  int          axi_edge;
  event        axi_tick;
  bit          tck_run;
  real         core_rise;
  real         core_spacing;
  real         tck_rise;

  // AXI edges fall on odd core edges. axi_tick is the core falling edge
  // just ahead of each AXI edge, where the master samples and drives.
  initial begin : core_clock
    clk        = 1'b0;
    s_axi_aclk = 1'b0;
    core_edge  = 0;
    axi_edge   = 0;
    core_rise  = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    core_spacing = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      core_edge++;
      core_spacing = $realtime - core_rise;
      core_rise    = $realtime;
      if (core_edge % 2 == 1) begin
        s_axi_aclk = 1'b1;
        axi_edge++;
      end else begin
        s_axi_aclk = 1'b0;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
      if (core_edge % 2 == 0)
        -> axi_tick;
    end
  end

  // TCK runs at 40 ns with a phase unrelated to the core clock.
  initial begin : test_clock
    tck      = 1'b0;
    tck_run  = 1'b1;
    tck_rise = 0.0;
    #13.37;
    forever begin
      if (tck_run) begin
        tck      = 1'b1;
        tck_rise = $realtime;
        #(TCK_HALF);
        tck = 1'b0;
        #(TCK_HALF);
      end else begin
        #1;
      end
    end
  end

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2500.0;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // ===========================================================================
  // Pin drivers
  // ===========================================================================

  // The sequences set these, and the processes below move them onto the
  // pins: core and AXI inputs 1 ns after the core falling edge, TAP inputs
  // 10 ns and trst_n 5 ns after the TCK rising edge. Writing the pins from
  // module processes keeps the simulator's combinational updates in order.
  logic        drive_rst_n;
  logic        drive_aresetn;
  logic        drive_trst_n;
  logic        drive_tms;
  logic        drive_tdi;
  logic        drive_awvalid;
  logic [11:0] drive_awaddr;
  logic        drive_wvalid;
  logic [31:0] drive_wdata;
  logic [3:0]  drive_wstrb;
  logic        drive_bready;
  logic        drive_arvalid;
  logic [11:0] drive_araddr;
  logic        drive_rready;

  initial begin
    drive_rst_n   = 1'b0;
    drive_aresetn = 1'b0;
    drive_trst_n  = 1'b0;
    drive_tms     = 1'b1;
    drive_tdi     = 1'b0;
    drive_awvalid = 1'b0;
    drive_awaddr  = '0;
    drive_wvalid  = 1'b0;
    drive_wdata   = '0;
    drive_wstrb   = '0;
    drive_bready  = 1'b0;
    drive_arvalid = 1'b0;
    drive_araddr  = '0;
    drive_rready  = 1'b0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    trst_n        = 1'b0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    req_valid     = 1'b0;
    req_write     = 1'b0;
    req_bank      = 3'd0;
    req_addr      = 9'd0;
    req_wdata     = '0;
  end

  always @(negedge clk) begin : core_pin_driver
    #1;
    rst_n         = drive_rst_n;
    s_axi_aresetn = drive_aresetn;
    s_axi_awvalid = drive_awvalid;
    s_axi_awaddr  = drive_awaddr;
    s_axi_wvalid  = drive_wvalid;
    s_axi_wdata   = drive_wdata;
    s_axi_wstrb   = drive_wstrb;
    s_axi_bready  = drive_bready;
    s_axi_arvalid = drive_arvalid;
    s_axi_araddr  = drive_araddr;
    s_axi_rready  = drive_rready;
  end

  always @(posedge tck) begin : tap_pin_driver
    #5;
    trst_n = drive_trst_n;
    #5;
    tap_tms = drive_tms;
    tap_tdi = drive_tdi;
  end

  // ===========================================================================
  // Request port driver and response checker
  // ===========================================================================

  typedef struct {
    bit          write;
    int          bank;
    int          address;
    logic [63:0] data;
    int          gap;
  } request_t;

  typedef struct {
    int          accepted;
    int          bank;
    int          address;
    logic [63:0] data;
    bit          known;
    bit          forgiven;
  } read_t;

  typedef struct {
    int accepted;
    int bank;
    int address;
  } write_t;

  request_t requests [$];
  read_t    reads    [$];
  write_t   recent   [$];
  bit       bench_live;
  bit       ready_always;
  int       gap_left;
  int       reads_accepted;
  int       reads_checked;
  int       writes_accepted;

  // core reset bookkeeping, in core edges
  int       core_reset_low;
  int       core_reset_high;
  int       first_ready_after;

  // engines started and not yet seen idle
  logic [7:0] running;

  // march_cycles measurement
  bit       measure_on;
  bit       measure_low;
  int       measure_from;
  int       ready_again;
  real      ready_again_ns;

  initial begin
    requests.delete();
    reads.delete();
    recent.delete();
    bench_live        = 1'b0;
    ready_always      = 1'b0;
    gap_left          = -1;
    reads_accepted    = 0;
    reads_checked     = 0;
    writes_accepted   = 0;
    core_reset_low    = -1;
    core_reset_high   = -1;
    first_ready_after = -1;
    measure_on        = 1'b0;
    measure_low       = 1'b0;
    measure_from      = 0;
    ready_again       = -1;
  end

  function automatic bit in_core_reset_window(int edge_number);
    return core_reset_low >= 0 && edge_number >= core_reset_low - 3 &&
           (core_reset_high < 0 || edge_number < core_reset_high + 3);
  endfunction

  function automatic void accept_request(request_t request, int edge_number);
    read_t  read;
    write_t write;
    if (request.write) begin
      writes_accepted++;
      if (in_core_reset_window(edge_number))
        bank_forget(request.bank, request.address);
      else
        bank_write(request.bank, request.address, request.data);
      write.accepted = edge_number;
      write.bank     = request.bank;
      write.address  = request.address;
      recent.push_back(write);
      if (recent.size() > 8)
        void'(recent.pop_front());
    end else begin
      reads_accepted++;
      read.accepted = edge_number;
      read.bank     = request.bank;
      read.address  = request.address;
      read.data     = bank_read(request.bank, request.address, read.known);
      read.forgiven = in_core_reset_window(edge_number);
      reads.push_back(read);
    end
  endfunction

  // Inputs are driven and outputs sampled on the core falling edge, half a
  // period from the edge that acts on them.
  always @(negedge clk) begin : request_driver
    int    upcoming;
    bit    ready;
    read_t read;
    upcoming = core_edge + 1;
    ready    = req_ready;
    if (bench_live) begin

      // response at E5
      if (reads.size() != 0 && reads[0].accepted + 5 == upcoming) begin
        read = reads.pop_front();
        if (rsp_valid === 1'b1) begin
          reads_checked++;
          if (read.known && rsp_rdata !== read.data)
            fail($sformatf("read of bank %0d address %0d accepted at edge %0d: rsp_rdata %h, expected %h",
                           read.bank, read.address, read.accepted, rsp_rdata, read.data));
        end else if (!read.forgiven) begin
          fail($sformatf("read of bank %0d address %0d accepted at edge %0d: rsp_valid low at edge %0d",
                         read.bank, read.address, read.accepted, upcoming));
        end
      end else if (rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid %b at edge %0d with no read due", rsp_valid, upcoming));
      end
      while (reads.size() != 0 && reads[0].accepted + 5 < upcoming)
        void'(reads.pop_front());

      // ready against resets and BIST
      if (core_reset_low >= 0 && upcoming >= core_reset_low + 3 &&
          (core_reset_high < 0 || upcoming < core_reset_high + 3) && ready)
        fail($sformatf("req_ready high at edge %0d, core reset seen low at %0d and high at %0d",
                       upcoming, core_reset_low, core_reset_high));
      if (core_reset_high >= 0 && first_ready_after < 0 && ready && upcoming >= core_reset_high)
        first_ready_after = upcoming;
      if (ready_always && !ready)
        fail($sformatf("req_ready low at edge %0d", upcoming));
      if (measure_on && upcoming > measure_from) begin
        if (!ready) begin
          measure_low = 1'b1;
        end else if (measure_low) begin
          ready_again    = upcoming;
          ready_again_ns = $realtime + period_ns / 2.0;
          measure_on     = 1'b0;
        end
      end

      // next request
      req_valid = 1'b0;
      req_write = 1'($urandom);
      req_bank  = 3'($urandom);
      req_addr  = 9'($urandom);
      req_wdata = {$urandom, $urandom};
      if (requests.size() != 0) begin
        if (gap_left < 0)
          gap_left = requests[0].gap;
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          req_valid = 1'b1;
          req_write = requests[0].write;
          req_bank  = 3'(requests[0].bank);
          req_addr  = 9'(requests[0].address);
          req_wdata = requests[0].data;
          if (ready) begin
            accept_request(requests[0], upcoming);
            void'(requests.pop_front());
            gap_left = -1;
          end
        end
      end
    end
  end

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic void queue_request(bit write, int bank, int address, logic [63:0] data, int gap);
    request_t request;
    request.write   = write;
    request.bank    = bank;
    request.address = address;
    request.data    = data;
    request.gap     = gap;
    requests.push_back(request);
  endfunction

  function automatic int hot_address(int index);
    return index < 8 ? index : 496 + index;
  endfunction

  // Mostly a few hot addresses per bank, so that reads meet recent writes.
  function automatic void queue_random(int count, int max_gap);
    int bank;
    int address;
    int gap;
    bit write;
    for (int i = 0; i < count; i++) begin
      write   = $urandom_range(99) < 45;
      bank    = $urandom_range(7);
      address = $urandom_range(99) < 80 ? hot_address($urandom_range(15)) : $urandom_range(511);
      gap     = ($urandom_range(99) < 65 || max_gap == 0) ? 0 : $urandom_range(max_gap, 1);
      queue_request(write, bank, address, random_word(), gap);
      if (write && $urandom_range(99) < 15)
        queue_request(1'b0, bank, address, '0, 0);
    end
  endfunction

  // ===========================================================================
  // Bank macros: each bank is written with its own tag, and each model
  // reports the last word written to it.
  // ===========================================================================

  function automatic logic [63:0] bank_tag(int bank);
    return {32'hB0A2_D15C, 24'h5A5A00, 8'(bank)};
  endfunction

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  int axi_reset_low;
  int axi_reset_high;
  int axi_read_outstanding;
  int axi_write_outstanding;
  int last_write_edge;
  int last_read_edge;
  int last_read_axi_edge;
  int log_select_cache;
  int control_edge;

  initial begin
    axi_reset_low         = -1;
    axi_reset_high        = -1;
    axi_read_outstanding  = 0;
    axi_write_outstanding = 0;
    log_select_cache      = -1;
  end

  // Ready and valid outputs stay low while either domain is in reset.
  always @(axi_tick) begin : axi_monitor
    int upcoming;
    int upcoming_axi;
    upcoming     = core_edge + 1;
    upcoming_axi = axi_edge + 1;
    if (bench_live) begin
      if (axi_reset_low >= 0 && upcoming_axi >= axi_reset_low + 3 &&
          (axi_reset_high < 0 || upcoming_axi < axi_reset_high + 2) &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid || s_axi_bvalid))
        fail($sformatf("AXI output high at AXI edge %0d in AXI reset (low at %0d, high at %0d): aw %b w %b ar %b r %b b %b",
                       upcoming_axi, axi_reset_low, axi_reset_high, s_axi_awready, s_axi_wready,
                       s_axi_arready, s_axi_rvalid, s_axi_bvalid));
      if (core_reset_low >= 0 && upcoming >= core_reset_low + 6 &&
          (core_reset_high < 0 || upcoming < core_reset_high + 2) &&
          (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high at core edge %0d in core reset (low at %0d): aw %b w %b ar %b",
                       upcoming, core_reset_low, s_axi_awready, s_axi_wready, s_axi_arready));
      if (s_axi_rvalid === 1'b1 && axi_read_outstanding == 0)
        fail($sformatf("s_axi_rvalid at AXI edge %0d with no read outstanding", upcoming_axi));
      if (s_axi_bvalid === 1'b1 && axi_write_outstanding == 0)
        fail($sformatf("s_axi_bvalid at AXI edge %0d with no write outstanding", upcoming_axi));
    end
  end

  // ===========================================================================
  // TAP reference, monitor and the die above
  // ===========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t  tap_state;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_value;
  bit          tap_monitor_on;

  // STACK path as the bench believes it stands
  bit          dau_a;
  bit          dau_b;
  bit          sib_open [9];
  bit          path_pending;
  bit          next_a;
  bit          next_b;
  bit          next_open [9];

  // die above
  logic        die_shift;
  logic        die_update;
  logic        die_capture_value;
  int          die_updates;
  int          die_updates_expected;
  logic        die_update_expected;
  logic        seen_up_capture;
  logic        seen_up_shift;
  logic        seen_up_update;
  logic        seen_up_reset_n;
  logic        seen_up_tdi;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Test-Logic-Reset is taken to close the on-die SIBs as well as the DAU.
  function automatic void close_path();
    dau_a        = 1'b0;
    dau_b        = 1'b0;
    path_pending = 1'b0;
    for (int k = 0; k < 9; k++)
      sib_open[k] = 1'b0;
    die_update_expected = 1'b0;
  endfunction

  always @(posedge tck or negedge trst_n) begin : tap_reference
    if (!trst_n) begin
      tap_state = TEST_LOGIC_RESET;
      ir_value  = IR_IDCODE;
      close_path();
    end else begin
      if (tap_state == CAPTURE_IR)
        ir_shift = 4'b0001;
      if (tap_state == SHIFT_IR)
        ir_shift = {tap_tdi, ir_shift[3:1]};
      if (tap_state == UPDATE_IR)
        ir_value = ir_shift;
      tap_state = tap_next(tap_state, tap_tms);
      if (tap_state == TEST_LOGIC_RESET) begin
        ir_value = IR_IDCODE;
        close_path();
      end
    end
  end

  // Outputs are sampled 10 ns ahead of the rising edge that acts on them.
  always @(negedge tck) begin : tap_monitor
    logic selected;
    #10;
    seen_up_capture = up_capture_en;
    seen_up_shift   = up_shift_en;
    seen_up_update  = up_update_en;
    seen_up_reset_n = up_reset_n;
    seen_up_tdi     = up_tdi;
    if (tap_monitor_on) begin
      selected = trst_n && ir_value == IR_STACK && dau_b;
      if (tap_tdo_en !== (trst_n && (tap_state == SHIFT_DR || tap_state == SHIFT_IR)))
        fail($sformatf("tap_tdo_en %b in TAP state %s", tap_tdo_en, tap_state.name()));
      if (tap_tdo_en === 1'b0 && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo %b while tap_tdo_en is low", tap_tdo));
      if (up_select !== selected)
        fail($sformatf("up_select %b, expected %b (IR %b, SIBb %b, state %s)", up_select, selected,
                       ir_value, dau_b, tap_state.name()));
      if (up_capture_en !== (selected && tap_state == CAPTURE_DR) ||
          up_shift_en   !== (selected && tap_state == SHIFT_DR) ||
          up_update_en  !== (selected && tap_state == UPDATE_DR))
        fail($sformatf("die-above enables capture %b shift %b update %b in state %s, select expected %b",
                       up_capture_en, up_shift_en, up_update_en, tap_state.name(), selected));
      if (up_reset_n !== (trst_n && tap_state != TEST_LOGIC_RESET))
        fail($sformatf("up_reset_n %b in state %s, trst_n %b", up_reset_n, tap_state.name(), trst_n));
    end
  end

  // The die above: one shift cell and one update cell on its own TCK, with
  // its output changing 2 ns after the edge like a real neighbor's would.
  initial begin
    die_shift            = 1'b0;
    die_update           = 1'b0;
    die_capture_value    = 1'b1;
    die_updates          = 0;
    die_updates_expected = 0;
    up_tdo               = 1'b0;
    seen_up_capture      = 1'b0;
    seen_up_shift        = 1'b0;
    seen_up_update       = 1'b0;
    seen_up_reset_n      = 1'b0;
    seen_up_tdi          = 1'b0;
  end

  always @(posedge tck) begin : die_above
    if (!seen_up_reset_n) begin
      die_shift  = 1'b0;
      die_update = 1'b0;
    end else begin
      if (seen_up_update) begin
        die_update = die_shift;
        die_updates++;
      end
      if (seen_up_capture)
        die_shift = die_capture_value;
      else if (seen_up_shift)
        die_shift = seen_up_tdi;
    end
    #2;
    up_tdo = die_shift;
  end

  // ===========================================================================
  // TAP driver
  // ===========================================================================

  // what the next STACK scan shifts in: 0..7 engine SIBs, 8 log-read SIB, 9 SIBa, 10 SIBb
  bit          want_open   [11];
  logic [15:0] want_engine [8];
  logic [64:0] want_log;
  logic        want_die;

  // The next Update-DR is announced a few TCK cycles ahead by a counter.
  // Waits on a named event raised from the class were resumed late by the
  // simulator, so a counter is used instead.
  real         update_time;
  int          updates_planned;

  // window read timed against a TAP read in progress
  bit          window_busy;

  // planned times of the Update-DRs that issue TAP log reads
  real         log_updates [$];
  bit          log_update_next;

  initial begin
    updates_planned = 0;
    window_busy     = 1'b0;
    log_update_next = 1'b0;
    log_updates.delete();
  end

  function automatic bit tap_read_near(real handshake_ns);
    foreach (log_updates[i])
      if (reads_meet(handshake_ns, log_updates[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Only window reads answered OKAY have a fixed timing. A core reset ends
  // the others with SLVERR at any time.
  task automatic check_window_timing(input logic [11:0] address, input int handshake_edge, input real handshake_ns,
                                     input int answer_edge, input logic [1:0] response, input string where);
    bit beside;
    if (!address[11] || response !== OKAY)
      return;
    beside = tap_read_near(handshake_ns);
    if (!window_answer_in_time(answer_edge - handshake_edge, beside))
      fail($sformatf("%s: window read of %h answered %0d AXI edges after its handshake, expected %s", where,
                     address, answer_edge - handshake_edge,
                     beside ? $sformatf("%0d to %0d beside a TAP log read", WINDOW_READ_EDGES, WINDOW_READ_LATEST)
                            : $sformatf("%0d", WINDOW_READ_EDGES)));
  endtask

  // what it captured
  logic [15:0] got_engine    [8];
  bit          got_engine_in [8];
  logic [64:0] got_log;
  bit          got_log_in;

  function automatic void apply_path();
    dau_a = next_a;
    dau_b = next_b;
    for (int k = 0; k < 9; k++)
      sib_open[k] = next_open[k];
    path_pending = 1'b0;
  endfunction

  function automatic bit flushed_at(logic [255:0] bits, logic [255:0] captured, int length);
    for (int i = 0; i < 8; i++)
      if (captured[length + i] !== bits[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // The shortest length at which the flushed bits come out, for messages.
  function automatic int flushed_length(logic [255:0] bits, logic [255:0] captured, int total);
    for (int length = 0; length + 8 <= total; length++)
      if (flushed_at(bits, captured, length))
        return length;
    return -1;
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32 * i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic void clear_wants();
    for (int k = 0; k < 9; k++)
      want_open[k] = sib_open[k];
    want_open[9]  = dau_a;
    want_open[10] = dau_b;
    for (int k = 0; k < 8; k++)
      want_engine[k] = 16'd0;
    want_log = '0;
    want_die = 1'($urandom);
  endfunction

  function automatic logic [15:0] engine_command(bit start_bit, logic [3:0] backgrounds);
    return {11'd0, backgrounds, start_bit};
  endfunction

  function automatic logic [64:0] log_read_command(int log, int word);
    return {54'd0, 8'(word), 2'(log), 1'b1};
  endfunction

  // {records, fail, done, busy, valid} of an idle engine
  function automatic logic [15:0] engine_capture(int engine);
    return {12'(engine_total[engine]), engine_total[engine] != 0, engine_done[engine], 1'b0, 1'b1};
  endfunction

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Kept in a class so that the simulator compiles each task once rather
  // than copying it into every caller.
  class bench_runner;

    bit         chain;
    bit         at_select;
    int         scan_count;
    logic [3:0] start_strobe = 4'b0011;

    // -------------------------------------------------------------------------
    // Request port
    // -------------------------------------------------------------------------

    task wait_drained(input string where);
      int count;
      count = 0;
      while ((requests.size() != 0 || reads.size() != 0) && count < 4 * TIMEOUT) begin
        @(negedge clk);
        count++;
      end
      if (requests.size() != 0 || reads.size() != 0)
        fail($sformatf("%s: request port did not drain (%0d queued, %0d reads due)",
                       where, requests.size(), reads.size()));
    endtask

    task wait_core_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    // Reads of some random addresses and of every faulty address of the banks.
    task check_banks(input logic [7:0] banks, input int per_bank, input string where);
      for (int bank = 0; bank < 8; bank++) begin
        if (!banks[bank])
          continue;
        for (int i = 0; i < per_bank; i++)
          queue_request(1'b0, bank, $urandom_range(511), '0, $urandom_range(1));
        for (int i = 0; i < FAULTS; i++)
          if (fault_table[i].active && fault_table[i].bank == bank && fault_table[i].address >= 0)
            queue_request(1'b0, bank, fault_table[i].address, '0, 0);
      end
      wait_drained(where);
    endtask

    task find_bank_macros();
      int found [8];
      for (int bank = 0; bank < 8; bank++)
        queue_request(1'b1, bank, 511, bank_tag(bank), 0);
      wait_drained("bank discovery");
      wait_core_cycles(4);
      for (int bank = 0; bank < 8; bank++)
        found[bank] = 0;
      for (int id = 0; id < macros; id++)
        for (int bank = 0; bank < 8; bank++)
          if (last_write[id] === bank_tag(bank)) begin
            bank_of_macro[id] = bank;
            found[bank]++;
          end
      for (int bank = 0; bank < 8; bank++)
        if (found[bank] != 1)
          fail($sformatf("bank %0d found in %0d of %0d bank macros", bank, found[bank], macros));
    endtask

    // -------------------------------------------------------------------------
    // AXI master and BIST results
    // -------------------------------------------------------------------------

    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                   output logic [1:0] response);
      int count;
      @(axi_tick);
      drive_awvalid = 1'b1;
      drive_awaddr  = address;
      drive_wvalid  = 1'b1;
      drive_wdata   = data;
      drive_wstrb   = strobe;
      count         = 0;
      while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("write to %h: awready %b and wready %b differ", address, s_axi_awready, s_axi_wready));
        @(axi_tick);
        if (++count > TIMEOUT) begin
          fail($sformatf("write to %h never taken", address));
          break;
        end
      end
      last_write_edge = core_edge + 1;
      axi_write_outstanding++;
      @(axi_tick);
      drive_awvalid = 1'b0;
      drive_wvalid  = 1'b0;
      drive_awaddr  = 12'($urandom);
      drive_wdata   = $urandom;
      drive_bready  = 1'b1;
      count         = 0;
      while (s_axi_bvalid !== 1'b1) begin
        @(axi_tick);
        if (++count > TIMEOUT) begin
          fail($sformatf("write to %h never answered", address));
          break;
        end
      end
      response = s_axi_bresp;
      @(axi_tick);
      axi_write_outstanding--;
      drive_bready = 1'b0;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int  count;
      real handshake_ns;
      @(axi_tick);
      drive_arvalid = 1'b1;
      drive_araddr  = address;
      count         = 0;
      while (s_axi_arready !== 1'b1) begin
        @(axi_tick);
        if (++count > TIMEOUT) begin
          fail($sformatf("read of %h never taken", address));
          break;
        end
      end
      last_read_edge     = core_edge + 1;
      last_read_axi_edge = axi_edge + 1;
      handshake_ns       = $realtime + period_ns / 2.0;
      axi_read_outstanding++;
      @(axi_tick);
      drive_arvalid = 1'b0;
      drive_araddr  = 12'($urandom);
      drive_rready  = 1'b1;
      count         = 0;
      while (s_axi_rvalid !== 1'b1) begin
        @(axi_tick);
        if (++count > TIMEOUT) begin
          fail($sformatf("read of %h never answered", address));
          break;
        end
      end
      data     = s_axi_rdata;
      response = s_axi_rresp;
      check_window_timing(address, last_read_axi_edge, handshake_ns, axi_edge + 1, response, test_name);
      @(axi_tick);
      axi_read_outstanding--;
      drive_rready = 1'b0;
    endtask

    task axi_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                    input string where);
      logic [31:0] data;
      logic [1:0]  response;
      axi_read(address, data, response);
      if (response !== OKAY)
        fail($sformatf("%s: read of %h answered %0d", where, address, response));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", where, address, data, expected, mask));
    endtask

    task axi_write_okay(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        input string where);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (response !== OKAY)
        fail($sformatf("%s: write of %h to %h answered %0d", where, data, address, response));
    endtask

    task axi_log_word(input int log, input int word, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0]  response;
      if (log_select_cache != log) begin
        axi_write_okay(LOG_SELECT_ADDRESS, 32'(log), 4'b0001, "LOG_SELECT");
        log_select_cache = log;
      end
      axi_read(WINDOW_ADDRESS + 12'(8 * word), low, response);
      if (response !== OKAY)
        fail($sformatf("log %0d word %0d low half answered %0d", log, word, response));
      axi_read(WINDOW_ADDRESS + 12'(8 * word + 4), high, response);
      if (response !== OKAY)
        fail($sformatf("log %0d word %0d high half answered %0d", log, word, response));
      value = {high, low};
    endtask

    task axi_start(input logic [7:0] engines, input logic [3:0] backgrounds, input string where);
      logic [1:0] response;
      logic [7:0] busy;
      busy = running;
      axi_write(CONTROL_ADDRESS, {20'd0, backgrounds, engines}, start_strobe, response);
      control_edge = last_write_edge;
      if (response !== OKAY)
        fail($sformatf("%s: CONTROL write answered %0d", where, response));
      if (backgrounds != 4'd0 && (engines & ~busy) != 8'd0) begin
        if (busy == 8'd0 && req_ready !== 1'b0)
          fail($sformatf("%s: req_ready still high after the start command was taken", where));
        start(engines, backgrounds, busy);
        running = running | engines;
      end
    endtask

    task wait_idle(input logic [7:0] engines, input string where);
      logic [31:0] status;
      logic [1:0]  response;
      int          polls;
      polls = 0;
      do begin
        repeat (12) @(axi_tick);
        axi_read(STATUS_ADDRESS, status, response);
        polls++;
      end while (((status[7:0] & engines) != 8'd0 || response !== OKAY) && polls < 3000);
      if ((status[7:0] & engines) != 8'd0)
        fail($sformatf("%s: engines %b still busy", where, status[7:0] & engines));
      running = running & ~engines;
      if (running == 8'd0) begin
        polls = 0;
        while (req_ready !== 1'b1 && polls < 200) begin
          @(negedge clk);
          polls++;
        end
        if (req_ready !== 1'b1)
          fail($sformatf("%s: req_ready did not rise after the engines finished", where));
      end
    endtask

    task check_engines_axi(input logic [7:0] engines, input string where);
      logic [31:0] status;
      logic [1:0]  response;
      axi_read(STATUS_ADDRESS, status, response);
      if (response !== OKAY)
        fail($sformatf("%s: STATUS answered %0d", where, response));
      for (int engine = 0; engine < 8; engine++) begin
        if (!engines[engine])
          continue;
        if (status[engine] !== 1'b0 || status[8 + engine] !== engine_done[engine] ||
            status[16 + engine] !== (engine_total[engine] != 0))
          fail($sformatf("%s: STATUS %h, engine %0d expected busy 0 done %0d fail %0d", where, status,
                         engine, engine_done[engine], engine_total[engine] != 0));
        axi_expect(ENGINE_ADDRESS + 12'(4 * engine), engine_status(engine), ENGINE_MASK,
                   $sformatf("%s: ENGINE_STATUS_%0d", where, engine));
      end
      if (running == 8'd0 && status[24] !== 1'b0)
        fail($sformatf("%s: STATUS %h shows bist_mode with no engine running", where, status));
    endtask

    // Engines never started in this run: idle in STATUS, zero in their
    // registers and logs, and no access at the pins of their banks.
    task check_idle_engines(input logic [7:0] engines, input int accesses_before [8], input string where);
      logic [31:0] status;
      logic [1:0]  response;
      axi_read(STATUS_ADDRESS, status, response);
      if (response !== OKAY || (status[7:0] & engines) != 8'd0 || (status[15:8] & engines) != 8'd0 ||
          (status[23:16] & engines) != 8'd0)
        fail($sformatf("%s: STATUS %h, engines %b expected idle with no result", where, status, engines));
      for (int engine = 0; engine < 8; engine++) begin
        if (!engines[engine])
          continue;
        axi_expect(ENGINE_ADDRESS + 12'(4 * engine), 32'd0, 32'hFFFF_FFFF,
                   $sformatf("%s: ENGINE_STATUS_%0d of an idle engine", where, engine));
        if (bank_accesses(engine) != accesses_before[engine])
          fail($sformatf("%s: bank %0d of idle engine %0d had %0d accesses at its pins during the run", where,
                         engine, engine, bank_accesses(engine) - accesses_before[engine]));
      end
      for (int log = 0; log < 4; log++)
        if (engines[2 * log] && engines[2 * log + 1])
          axi_expect(LOG_STATUS_ADDRESS + 12'(4 * log), 32'd0, 32'hFFFF_FFFF,
                     $sformatf("%s: LOG_STATUS_%0d of an idle pair", where, log));

      // words written before the run read back unchanged
      for (int bank = 0; bank < 8; bank++) begin
        if (!engines[bank])
          continue;
        for (int index = 0; index < 4; index++)
          queue_request(1'b0, bank, hot_address(index), '0, 0);
        queue_request(1'b0, bank, 511, '0, 0);
      end
      wait_drained(where);
    endtask

    // A CONTROL write with a zero start field, under request traffic: nothing
    // starts, STATUS and the engine status registers keep their values.
    task control_without_start(input string where);
      logic [31:0] status;
      logic [31:0] engine_before [8];
      logic [1:0]  response;
      axi_read(STATUS_ADDRESS, status, response);
      for (int engine = 0; engine < 8; engine++)
        axi_read(ENGINE_ADDRESS + 12'(4 * engine), engine_before[engine], response);
      ready_always = 1'b1;
      queue_random(300, 0);
      axi_write_okay(CONTROL_ADDRESS, 32'h0000_0F00, 4'b0011, where);
      for (int i = 0; i < 4; i++) begin
        wait_core_cycles(30);
        axi_expect(STATUS_ADDRESS, status, 32'hFFFF_FFFF, $sformatf("%s: STATUS", where));
      end
      for (int engine = 0; engine < 8; engine++)
        axi_expect(ENGINE_ADDRESS + 12'(4 * engine), engine_before[engine], 32'hFFFF_FFFF,
                   $sformatf("%s: ENGINE_STATUS_%0d", where, engine));
      axi_expect(CONTROL_ADDRESS, 32'h0000_0F00, 32'h0000_0FFF, $sformatf("%s: backgrounds stored", where));
      wait_drained(where);
      ready_always = 1'b0;
    endtask

    task read_log_axi(input int log, output logic [63:0] words[$], output int written, output int dropped);
      logic [31:0] status;
      logic [1:0]  response;
      logic [63:0] value;
      words.delete();
      axi_read(LOG_STATUS_ADDRESS + 12'(4 * log), status, response);
      if (response !== OKAY)
        fail($sformatf("LOG_STATUS_%0d answered %0d", log, response));
      written = int'(status[7:0]);
      dropped = int'(status[31:16]);
      for (int word = 0; word < 2 * written && word < 256; word++) begin
        axi_log_word(log, word, value);
        words.push_back(value);
      end
    endtask

    task check_logs_axi(input logic [3:0] logs, input bit complete, input string where);
      logic [63:0] words[$];
      int          written;
      int          dropped;
      for (int log = 0; log < 4; log++) begin
        if (!logs[log])
          continue;
        read_log_axi(log, words, written, dropped);
        $display("%0t %s: log %0d written %0d dropped %0d (records %0d)", $time, where, log, written,
                 dropped, log_total(log));
        errors += check_log(log, words, written, dropped, complete, where);
      end
    endtask

    // -------------------------------------------------------------------------
    // TAP
    // -------------------------------------------------------------------------

    // One TCK cycle: TMS and TDI for the next rising edge, TDO as that edge sees it.
    task tap_step(input logic tms, input logic tdi, output logic tdo);
      @(posedge tck);
      if (path_pending)
        apply_path();
      drive_tms = tms;
      drive_tdi = tdi;
      @(negedge tck);
      #10;
      tdo = tap_tdo;
    endtask

    task tap_idle(input int count);
      logic tdo;
      repeat (count) tap_step(1'b0, 1'b0, tdo);
    endtask

    // From Shift-xR: shifts length bits and leaves through Update-xR. Every
    // third scan pauses halfway and every third leaves through Pause-xR, so
    // that the pause states are used too. With chain set, the TAP goes on
    // from Update-xR straight to Select-DR.
    task shift_bits(input int length, input logic [255:0] bits, output logic [255:0] captured);
      logic tdo;
      int   mode;
      int   pause_at;
      mode     = scan_count % 3;
      pause_at = mode == 1 ? length / 2 : -1;
      scan_count++;
      captured = '0;
      for (int i = 0; i < length; i++) begin
        // edge that leaves Update-DR, four TCK cycles on or six through Pause-DR
        if (i == length - 1) begin
          update_time = tck_rise + (mode == 2 ? 12.0 : 8.0) * TCK_HALF;
          updates_planned++;
          if (log_update_next) begin
            while (log_updates.size() != 0 && log_updates[0] < update_time - 2000.0)
              void'(log_updates.pop_front());
            log_updates.push_back(update_time);
            log_update_next = 1'b0;
          end
        end
        tap_step(i == length - 1 || i == pause_at, bits[i], tdo);
        captured[i] = tdo;
        if (i == pause_at && i != length - 1) begin
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
      end
      if (mode == 2) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(chain, 1'b0, tdo);
      at_select = chain;
    endtask

    task ir_scan(input logic [3:0] code, input string where);
      logic         tdo;
      logic [255:0] bits;
      logic [255:0] captured;
      bits      = random_bits();
      bits[7:4] = code;
      if (!at_select)
        tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      shift_bits(8, bits, captured);
      if (!chain)
        tap_idle(1);
      if (captured[3:0] !== 4'b0001)
        fail($sformatf("%s: IR captured %b, expected 0001", where, captured[3:0]));
      if (captured[7:4] !== bits[3:0])
        fail($sformatf("%s: IR is not 4 bits long (flush %b, sent %b)", where, captured[7:4], bits[3:0]));
    endtask

    // Shifts length bits from Run-Test/Idle or Select-DR through Update-DR.
    task dr_shift(input int length, input logic [255:0] bits, output logic [255:0] captured);
      logic tdo;
      if (!at_select)
        tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      shift_bits(length, bits, captured);
    endtask

    // Eight random bits go in first and must come out right after the register,
    // which checks its length on every scan.
    task plain_scan(input int length, input logic [31:0] expected, input string where);
      logic [255:0] bits;
      logic [255:0] captured;
      bits = random_bits();
      dr_shift(length + 8, bits, captured);
      if (!chain)
        tap_idle(1);
      if (!flushed_at(bits, captured, length))
        fail($sformatf("%s: data register is %0d bits, expected %0d", where,
                       flushed_length(bits, captured, length + 8), length));
      else if ((captured[31:0] & 32'((64'd1 << length) - 1)) !== (expected & 32'((64'd1 << length) - 1)))
        fail($sformatf("%s: captured %h, expected %h", where, captured[31:0], expected));
    endtask

    task stack_scan(input int idle, input string where);
      logic [255:0] bits;
      logic [255:0] captured;
      int           length;
      int           die_position;
      int           log_position;
      int           engine_position [8];
      int           sib_position    [11];
      length       = 0;
      die_position = -1;
      log_position = -1;
      for (int k = 0; k < 8; k++)
        engine_position[k] = -1;
      for (int k = 0; k < 11; k++)
        sib_position[k] = -1;

      // path from TDO
      sib_position[10] = length++;
      if (dau_b)
        die_position = length++;
      sib_position[9] = length++;
      if (dau_a)
        for (int k = 0; k < 9; k++) begin
          sib_position[k] = length++;
          if (sib_open[k] && k < 8) begin
            engine_position[k] = length;
            length             = length + 16;
          end else if (sib_open[k]) begin
            log_position = length;
            length       = length + 65;
          end
        end

      // contents
      bits = random_bits();
      for (int k = 0; k < 11; k++)
        if (sib_position[k] >= 0)
          bits[8 + sib_position[k]] = want_open[k];
      if (die_position >= 0)
        bits[8 + die_position] = want_die;
      for (int k = 0; k < 8; k++)
        if (engine_position[k] >= 0)
          bits[8 + engine_position[k] +: 16] = want_engine[k];
      if (log_position >= 0)
        bits[8 + log_position +: 65] = want_log;

      log_update_next = log_position >= 0 && want_log[0] === 1'b1;
      dr_shift(length + 8, bits, captured);

      if (!flushed_at(bits, captured, length))
        fail($sformatf("%s: STACK path is %0d bits, expected %0d (DAU %b%b, SIBs %b)", where,
                       flushed_length(bits, captured, length + 8), length, dau_a, dau_b,
                       {sib_open[8], sib_open[7], sib_open[6], sib_open[5], sib_open[4], sib_open[3],
                        sib_open[2], sib_open[1], sib_open[0]}));
      for (int k = 0; k < 8; k++) begin
        got_engine_in[k] = engine_position[k] >= 0;
        if (got_engine_in[k])
          got_engine[k] = captured[engine_position[k] +: 16];
      end
      got_log_in = log_position >= 0;
      if (got_log_in)
        got_log = captured[log_position +: 65];
      if (die_position >= 0) begin
        if (captured[die_position] !== die_capture_value)
          fail($sformatf("%s: die above captured %b, expected %b", where, captured[die_position], die_capture_value));
        die_updates_expected++;
        die_update_expected = want_die;
      end

      // new SIB states take effect after the rising edge that leaves Update-DR
      next_a = want_open[9];
      next_b = want_open[10];
      for (int k = 0; k < 9; k++)
        next_open[k] = sib_position[k] >= 0 ? want_open[k] : sib_open[k];
      path_pending = 1'b1;
      tap_idle(idle < 1 ? 1 : idle);
      if (die_updates != die_updates_expected || (die_position >= 0 && die_update !== die_update_expected))
        fail($sformatf("%s: die above updated %0d times holding %b, expected %0d times holding %b", where,
                       die_updates, die_update, die_updates_expected, die_update_expected));
    endtask

    task dau_set(input bit a, input bit b, input string where);
      clear_wants();
      want_open[9]  = a;
      want_open[10] = b;
      stack_scan(2, where);
    endtask

    // Needs SIBa open. Registers in the path get status requests.
    task network_set(input logic [8:0] open, input string where);
      clear_wants();
      for (int k = 0; k < 9; k++)
        want_open[k] = open[k];
      stack_scan(3, where);
    endtask

    task tap_release(input bit check_first_edge);
      logic tdo;
      @(posedge tck);
      drive_trst_n = 1'b1;
      if (check_first_edge) begin
        drive_tms = 1'b0;
      end else begin
        tap_step(1'b0, 1'b0, tdo);
      end
    endtask

    task trst_pulse(input int cycles, input bit check_first_edge);
      @(posedge tck);
      drive_tms    = 1'b1;
      drive_trst_n = 1'b0;
      repeat (cycles) @(posedge tck);
      tap_release(check_first_edge);
    endtask

    task tms_reset();
      logic tdo;
      repeat (5) tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_idle(1);
    endtask

    // Status requests to the open engines until those of mask report done.
    task tap_wait(input logic [7:0] engines, input string where, output int done_poll [8]);
      bit finished;
      int polls;
      for (int k = 0; k < 8; k++)
        done_poll[k] = -1;
      polls = 0;
      do begin
        clear_wants();
        stack_scan(3, where);
        polls++;
        finished = 1'b1;
        for (int k = 0; k < 8; k++) begin
          if (!engines[k])
            continue;
          if (!got_engine_in[k] || got_engine[k][0] !== 1'b1) begin
            fail($sformatf("%s: engine %0d register captured %h with valid low", where, k, got_engine[k]));
            finished = 1'b0;
          end else if (got_engine[k][1] || !got_engine[k][2]) begin
            finished = 1'b0;
          end else if (done_poll[k] < 0) begin
            done_poll[k] = polls;
          end
        end
      end while (!finished && polls < 200 && errors < 20);
      if (!finished)
        fail($sformatf("%s: engines %b not done through the TAP", where, engines));
      for (int k = 0; k < 8; k++)
        if (engines[k] && got_engine[k] !== engine_capture(k))
          fail($sformatf("%s: engine %0d register captured %h, expected %h", where, k, got_engine[k],
                         engine_capture(k)));
    endtask

    // Reads count words of a log; the log-read SIB must be open.
    task tap_read_log(input int log, input int count, output logic [63:0] words[$], input string where);
      words.delete();
      for (int word = 0; word <= count; word++) begin
        clear_wants();
        if (word < count)
          want_log = log_read_command(log, word);
        stack_scan(3, where);
        if (word > 0) begin
          if (!got_log_in || got_log[0] !== 1'b1)
            fail($sformatf("%s: log %0d word %0d captured with valid low", where, log, word - 1));
          words.push_back(got_log[64:1]);
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task forgive_recent(input int low_edge);
      for (int i = 0; i < reads.size(); i++)
        if (reads[i].accepted >= low_edge - 3)
          reads[i].forgiven = 1'b1;
      foreach (recent[i])
        if (recent[i].accepted >= low_edge - 3)
          bank_forget(recent[i].bank, recent[i].address);
    endtask

    // rst_n falls 1 ns after a core falling edge, and the next rising edge is the first to see it.
    task core_reset_assert();
      @(negedge clk);
      drive_rst_n       = 1'b0;
      core_reset_low    = core_edge + 1;
      core_reset_high   = -1;
      first_ready_after = -1;
      forgive_recent(core_reset_low);
      core_reset(running);
      running = 8'd0;
    endtask

    task core_reset_release();
      @(negedge clk);
      drive_rst_n     = 1'b1;
      core_reset_high = core_edge + 1;
    endtask

    // The first request after release is taken in the first cycle that
    // req_ready is high, one cycle after the core leaves reset.
    task check_first_ready(input string where);
      while (core_edge + 1 < core_reset_high + 8)
        @(negedge clk);
      if (first_ready_after < core_reset_high + 3 || first_ready_after > core_reset_high + 4)
        fail($sformatf("%s: req_ready first high at edge %0d, rst_n seen high at %0d (expected %0d or %0d)",
                       where, first_ready_after, core_reset_high, core_reset_high + 3, core_reset_high + 4));
      else
        $display("%0t %s: rst_n seen high at edge %0d, first request taken at edge %0d", $time, where,
                 core_reset_high, first_ready_after);
    endtask

    task wait_ready(input string where);
      int count;
      count = 0;
      while (req_ready !== 1'b1 && count < 200) begin
        @(negedge clk);
        count++;
      end
      if (req_ready !== 1'b1)
        fail($sformatf("%s: req_ready not high", where));
    endtask

    task axi_reset_assert();
      @(axi_tick);
      drive_aresetn    = 1'b0;
      axi_reset_low    = axi_edge + 1;
      axi_reset_high   = -1;
      log_select_cache = -1;
    endtask

    task axi_reset_release();
      @(axi_tick);
      drive_aresetn  = 1'b1;
      axi_reset_high = axi_edge + 1;
    endtask

    // -------------------------------------------------------------------------
    // Start and fault sets
    // -------------------------------------------------------------------------

    task start_bench();
      running        = 8'd0;
      errors         = 0;
      tap_state      = TEST_LOGIC_RESET;
      ir_value       = IR_IDCODE;
      ir_shift       = IR_IDCODE;
      tap_monitor_on = 1'b0;
      close_path();
      clear_all();
      clear_engines();
      forget_all();

      repeat (12) @(negedge clk);
      tap_release(1'b0);
      @(negedge clk);
      drive_rst_n = 1'b1;
      @(axi_tick);
      drive_aresetn = 1'b1;
      repeat (4) @(axi_tick);
      bench_live     = 1'b1;
      tap_monitor_on = 1'b1;
      wait_ready("start");
      find_bank_macros();
    endtask

    // A few failing reads per bank, well apart, so that nothing is dropped.
    task sparse_faults(input int variant);
      clear_faults();
      if (variant == 0) begin
        add_fault(0, 5, 0, 1'b1);
        add_fault(1, 100, 63, 1'b0);
        add_fault(2, 511, 17, 1'b1);
        add_fault(2, 0, 2, 1'b1);
        add_fault(4, 300, 40, 1'b1);
        add_fault(5, 7, 5, 1'b0);
        add_fault(7, 256, 31, 1'b1);
      end else begin
        add_fault(0, 77, 12, 1'b0);
        add_fault(1, 3, 1, 1'b1);
        add_fault(3, 400, 50, 1'b1);
        add_fault(3, 401, 51, 1'b0);
        add_fault(4, 9, 33, 1'b1);
        add_fault(6, 200, 8, 1'b1);
        add_fault(6, 210, 9, 1'b0);
        add_fault(7, 60, 62, 1'b1);
      end
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    // Random traffic to every bank, back to back and with gaps.
    task run_request();
      ready_always = 1'b1;
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 16; index++)
          queue_request(1'b1, bank, hot_address(index), random_word(), 0);
      queue_random(6000, 3);
      wait_drained("random traffic");
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 16; index++)
          queue_request(1'b0, bank, hot_address(index), '0, 0);
      wait_drained("read back");
      ready_always = 1'b0;
      $display("%0t request: %0d reads checked of %0d, %0d writes", $time, reads_checked, reads_accepted,
               writes_accepted);
      if (reads_checked < 2000 || reads_checked != reads_accepted)
        fail($sformatf("only %0d of %0d reads answered", reads_checked, reads_accepted));
    endtask

    // Closed segments keep their contents and see no Update-DR.
    task closed_segments();
      logic [63:0] baseline;
      logic [63:0] later;
      logic [15:0] held [8];
      int          done_poll [8];
      logic [31:0] status;
      logic [1:0]  response;
      int          count;

      // log 2 and engines 4 and 5 get a first result
      clear_faults();
      add_fault(4, 10, 3, 1'b1);
      add_fault(4, 11, 4, 1'b0);
      add_fault(5, 20, 7, 1'b0);
      axi_start(8'h30, 4'b0001, "closed segments, first run");
      wait_idle(8'h30, "closed segments, first run");
      check_engines_axi(8'h30, "closed segments, first run");
      check_logs_axi(4'b0100, 1'b1, "closed segments, first run");
      axi_log_word(2, 0, baseline);

      // every SIB open: status requests and a log read, then their answers
      dau_set(1'b1, 1'b0, "closed segments: DAU on-die");
      network_set(9'h1FF, "closed segments: open all");
      clear_wants();
      want_log = log_read_command(2, 0);
      stack_scan(3, "closed segments: requests");
      clear_wants();
      want_log = log_read_command(2, 0);
      stack_scan(3, "closed segments: answers");
      for (int k = 0; k < 8; k++) begin
        held[k] = got_engine[k];
        if (got_engine[k] !== engine_capture(k))
          fail($sformatf("closed segments: engine %0d captured %h, expected %h", k, got_engine[k], engine_capture(k)));
      end
      if (got_log !== {baseline, 1'b1})
        fail($sformatf("closed segments: log-read register captured %h, expected %h", got_log, {baseline, 1'b1}));

      // close all but engine 0; this update still asks every open register
      clear_wants();
      want_log = log_read_command(2, 0);
      for (int k = 1; k < 9; k++)
        want_open[k] = 1'b0;
      want_open[0] = 1'b1;
      stack_scan(3, "closed segments: close");
      tap_idle(8);

      // engines 4 to 7 and log 2 change behind closed SIBs
      clear_faults();
      add_fault(4, 30, 5, 1'b1);
      add_fault(5, 40, 6, 1'b0);
      add_fault(6, 50, 2, 1'b1);
      axi_start(8'hF0, 4'b0010, "closed segments, second run");
      wait_idle(8'hF0, "closed segments, second run");
      check_engines_axi(8'hF0, "closed segments, second run");
      check_logs_axi(4'b1100, 1'b1, "closed segments, second run");
      axi_log_word(2, 0, later);
      if (later === baseline || held[6] === engine_capture(6))
        fail("closed segments: the second run left log 2 word 0 or engine 6 unchanged");

      // engine 0 alone through its own register
      clear_wants();
      want_engine[0] = engine_command(1'b1, 4'b0001);
      stack_scan(3, "closed segments: start engine 0");
      start(8'h01, 4'b0001, running);
      running = running | 8'h01;
      count   = 0;
      do begin
        axi_read(STATUS_ADDRESS, status, response);
        count++;
      end while (status[7:0] == 8'd0 && count < 10);
      if (status[7:0] !== 8'h01)
        fail($sformatf("closed segments: STATUS %h after the start of engine 0, expected engine 0 alone busy", status));
      tap_wait(8'h01, "closed segments: engine 0", done_poll);
      running = running & ~8'h01;
      axi_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_00FF, "closed segments: no engine busy");

      // reopen: the closed registers still hold what they had
      clear_wants();
      for (int k = 0; k < 9; k++)
        want_open[k] = 1'b1;
      stack_scan(3, "closed segments: reopen");
      clear_wants();
      stack_scan(3, "closed segments: held");
      for (int k = 1; k < 8; k++)
        if (got_engine[k] !== held[k])
          fail($sformatf("closed segments: engine %0d register captured %h, held %h before its SIB closed",
                         k, got_engine[k], held[k]));
      if (got_log !== {baseline, 1'b1})
        fail($sformatf("closed segments: log-read register captured %h, held %h before its SIB closed",
                       got_log, {baseline, 1'b1}));
      check_engines_axi(8'hF1, "closed segments, end");
      wait_ready("closed segments, end");
    endtask

    // IDCODE, BYPASS, the four DAU states and the die above.
    task run_dau();
      int updates;

      // scans chained through Update to Select-DR, without Run-Test/Idle
      chain = 1'b1;
      plain_scan(32, IDCODE_VALUE, "IDCODE after reset");
      ir_scan(IR_BYPASS, "BYPASS");
      plain_scan(1, 32'd0, "BYPASS");
      plain_scan(1, 32'd0, "BYPASS again");
      ir_scan(4'b0000, "code 0000");
      plain_scan(1, 32'd0, "code 0000");
      ir_scan(4'b1010, "code 1010");
      plain_scan(1, 32'd0, "code 1010");
      ir_scan(IR_IDCODE, "IDCODE");
      chain = 1'b0;
      plain_scan(32, IDCODE_VALUE, "IDCODE");

      // turn-around, bypass, on-die plus next die, on-die, turn-around
      ir_scan(IR_STACK, "STACK");
      clear_wants();
      stack_scan(2, "state 00");
      dau_set(1'b0, 1'b1, "to state 01");
      die_capture_value = 1'b1;
      clear_wants();
      stack_scan(2, "state 01");
      die_capture_value = 1'b0;
      clear_wants();
      stack_scan(2, "state 01 again");
      dau_set(1'b1, 1'b1, "to state 11");
      die_capture_value = 1'b1;
      clear_wants();
      stack_scan(2, "state 11");
      dau_set(1'b1, 1'b0, "to state 10");
      clear_wants();
      stack_scan(2, "state 10");
      dau_set(1'b0, 1'b0, "to state 00");
      clear_wants();
      stack_scan(2, "state 00 again");

      // the die above hears nothing while STACK is not loaded
      dau_set(1'b1, 1'b1, "to state 11 for other instructions");
      updates = die_updates;
      ir_scan(IR_BYPASS, "BYPASS with SIBb open");
      plain_scan(1, 32'd0, "BYPASS with SIBb open");
      ir_scan(IR_IDCODE, "IDCODE with SIBb open");
      plain_scan(32, IDCODE_VALUE, "IDCODE with SIBb open");
      if (die_updates != updates)
        fail("die above updated while STACK was not loaded");
      ir_scan(IR_STACK, "STACK again");
      clear_wants();
      stack_scan(2, "state 11 kept under other instructions");

      // Test-Logic-Reset through TMS returns the DAU to turn-around
      dau_set(1'b0, 1'b1, "to state 01 before reset");
      tms_reset();
      plain_scan(32, IDCODE_VALUE, "IDCODE after Test-Logic-Reset");
      ir_scan(IR_STACK, "STACK after Test-Logic-Reset");
      clear_wants();
      stack_scan(2, "state 00 after Test-Logic-Reset");

      closed_segments();
    endtask

    // All engines started through their registers, logs read through the TAP.
    task run_bist_tap();
      logic [63:0] image[$];
      logic [63:0] value;
      bit          tap_busy;
      int          done_poll [8];
      int          latest;
      logic [63:0] words[$];
      logic [31:0] status;
      logic [1:0]  response;
      int          count;

      sparse_faults(0);
      ir_scan(IR_STACK, "STACK");
      dau_set(1'b1, 1'b0, "DAU on-die");
      network_set(9'h0FF, "open engine SIBs");
      clear_wants();
      for (int k = 0; k < 8; k++)
        want_engine[k] = engine_command(1'b1, 4'b0001);
      stack_scan(3, "start through the TAP");
      start(8'hFF, 4'b0001, 8'h00);
      running = 8'hFF;

      // AXI and TAP starts of running engines are ignored
      axi_write(CONTROL_ADDRESS, 32'h0000_0108, 4'b0011, response);
      if (response !== OKAY)
        fail($sformatf("CONTROL write during the run answered %0d", response));
      count = 0;
      do begin
        axi_read(STATUS_ADDRESS, status, response);
        count++;
      end while (status[7:0] != 8'hFF && count < 20);
      if (status[7:0] != 8'hFF || status[24] !== 1'b1 || req_ready !== 1'b0)
        fail($sformatf("STATUS %h, req_ready %b during the TAP-started run", status, req_ready));
      clear_wants();
      want_engine[2] = engine_command(1'b1, 4'b0001);
      stack_scan(3, "second start of engine 2");
      clear_wants();
      stack_scan(3, "answer to the second start");
      if (got_engine[2][1:0] !== 2'b11)
        fail($sformatf("engine 2 register captured %h after a start while running, expected busy and valid",
                       got_engine[2]));

      tap_wait(8'hFF, "TAP-started run", done_poll);
      running = 8'h00;
      latest  = 0;
      for (int k = 0; k < 8; k++)
        if (k != 3 && done_poll[k] > latest)
          latest = done_poll[k];
      if (done_poll[3] > latest + 1)
        fail($sformatf("engine 3 finished at poll %0d, the others by %0d: restarted by the AXI start",
                       done_poll[3], latest));

      // logs through the log-read register
      network_set(9'h100, "open the log-read SIB");
      for (int log = 0; log < 4; log++) begin
        tap_read_log(log, 2 * log_total(log), words, $sformatf("TAP read of log %0d", log));
        errors += check_log(log, words, log_total(log), 0, 1'b1, "TAP log readback");
        axi_expect(LOG_STATUS_ADDRESS + 12'(4 * log), 32'(log_total(log)), 32'hFFFF_00FF,
                   $sformatf("LOG_STATUS_%0d", log));
        if (log == 2)
          image = words;
      end

      // TAP and AXI reads of one log at once
      tap_busy = 1'b1;
      fork
        begin
          for (int round = 0; round < 3; round++) begin
            tap_read_log(2, image.size(), words, "TAP read of log 2 beside AXI reads");
            for (int word = 0; word < image.size(); word++)
              if (words[word] !== image[word])
                fail($sformatf("TAP read of log 2 word %0d beside AXI reads gave %h, expected %h",
                               word, words[word], image[word]));
          end
          tap_busy = 1'b0;
        end
        begin
          while (tap_busy) begin
            for (int word = 0; word < image.size() && tap_busy; word++) begin
              repeat ($urandom_range(3)) @(axi_tick);
              axi_log_word(2, word, value);
              if (value !== image[word])
                fail($sformatf("AXI read of log 2 word %0d beside TAP reads gave %h, expected %h",
                               word, value, image[word]));
            end
          end
        end
      join
      wait_ready("after the TAP-started run");
      check_engines_axi(8'hFF, "TAP-started run");
      check_banks(8'hFF, 24, "banks after the TAP-started run");
    endtask

    // Register map, then all engines started through CONTROL under traffic.
    task run_bist_axi();
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0]  response;
      logic [1:0]  read_response;
      int          count;
      int          write_edge;
      int          read_edge;
      bit          write_done;
      bit          read_done;
      bit          write_taken;
      bit          read_taken;
      bit          write_answer;
      bit          read_answer;
      logic [11:0] unlisted [8] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h400, 12'h7FC};

      // register map
      axi_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
      axi_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
      axi_write_okay(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, "write to ID");
      axi_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      foreach (unlisted[i])
        axi_expect(unlisted[i], 32'd0, 32'hFFFF_FFFF, $sformatf("unlisted %h", unlisted[i]));
      axi_write_okay(12'h100, 32'hFFFF_FFFF, 4'hF, "write to an unlisted address");
      axi_read(12'hFFC, data, response);
      if (response !== OKAY)
        fail($sformatf("read of the last window address answered %0d", response));
      axi_write_okay(12'hFF8, 32'hFFFF_FFFF, 4'hF, "write to the log window");
      axi_write_okay(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, "write to STATUS");
      axi_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "STATUS at rest");
      for (int log = 0; log < 4; log++) begin
        axi_write_okay(LOG_SELECT_ADDRESS, 32'(3 - log), 4'h1, "LOG_SELECT");
        axi_expect(LOG_SELECT_ADDRESS, 32'(3 - log), 32'h3, "LOG_SELECT read back");
      end
      log_select_cache = 0;
      axi_write_okay(CONTROL_ADDRESS, 32'h0000_0AFF, 4'b0010, "CONTROL byte lane 1 alone");
      axi_expect(CONTROL_ADDRESS, 32'h0000_0A00, 32'h0000_0FFF, "CONTROL backgrounds read back");
      ready_always = 1'b1;
      axi_write_okay(CONTROL_ADDRESS, 32'h0000_0100, 4'b0011, "CONTROL with no engine named");
      wait_core_cycles(40);
      axi_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "STATUS after a CONTROL write naming no engine");
      axi_expect(CONTROL_ADDRESS, 32'h0000_0100, 32'h0000_0FFF, "CONTROL backgrounds without a start");
      axi_write_okay(CONTROL_ADDRESS, 32'h0000_00FF, 4'b0011, "CONTROL start with no background");
      wait_core_cycles(40);
      ready_always = 1'b0;
      axi_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "STATUS after a start with no background");
      axi_expect(CONTROL_ADDRESS, 32'h0000_0000, 32'h0000_0FFF, "CONTROL backgrounds cleared");
      if (req_ready !== 1'b1)
        fail("req_ready low after a start with no background");

      // a write and a read waiting together: the write goes first
      @(axi_tick);
      drive_awvalid = 1'b1;
      drive_awaddr  = LOG_SELECT_ADDRESS;
      drive_wvalid  = 1'b1;
      drive_wdata   = 32'd2;
      drive_wstrb   = 4'hF;
      drive_arvalid = 1'b1;
      drive_araddr  = LOG_SELECT_ADDRESS;
      axi_read_outstanding++;
      axi_write_outstanding++;
      count      = 0;
      write_done = 1'b0;
      read_done  = 1'b0;
      while (!(write_done && read_done) && count < 200) begin
        write_taken  = drive_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
        read_taken   = drive_arvalid && s_axi_arready === 1'b1;
        write_answer = drive_bready && s_axi_bvalid === 1'b1;
        read_answer  = drive_rready && s_axi_rvalid === 1'b1;
        if (write_taken)
          write_edge = axi_edge + 1;
        if (read_taken)
          read_edge = axi_edge + 1;
        if (write_answer)
          response = s_axi_bresp;
        if (read_answer) begin
          read_response = s_axi_rresp;
          data          = s_axi_rdata;
        end
        @(axi_tick);
        if (write_taken) begin
          drive_awvalid = 1'b0;
          drive_wvalid  = 1'b0;
          drive_bready  = 1'b1;
        end
        if (read_taken) begin
          drive_arvalid = 1'b0;
          drive_rready  = 1'b1;
        end
        if (write_answer) begin
          drive_bready = 1'b0;
          write_done   = 1'b1;
        end
        if (read_answer) begin
          drive_rready = 1'b0;
          read_done    = 1'b1;
        end
        count++;
      end
      axi_read_outstanding--;
      axi_write_outstanding--;
      $display("%0t write and read together: write taken at AXI edge %0d, read at %0d", $time, write_edge, read_edge);
      if (!write_done || !read_done || response !== OKAY || read_response !== OKAY || data[1:0] !== 2'd2)
        fail($sformatf("write and read of LOG_SELECT together: write %0d, read %0d with %h, expected 2",
                       response, read_response, data));
      log_select_cache = -1;

      // start under request traffic
      sparse_faults(1);
      queue_random(400, 0);
      wait_core_cycles(60);
      axi_start(8'hFF, 4'b0001, "AXI start");
      axi_expect(CONTROL_ADDRESS, 32'h0000_0100, 32'h0000_0FFF, "CONTROL after the start");
      count = 0;
      do begin
        axi_read(STATUS_ADDRESS, status, response);
        count++;
      end while ((status[7:0] != 8'hFF || status[24] !== 1'b1) && count < 20);
      if (status[7:0] != 8'hFF || status[15:8] != 8'h00 || status[24] !== 1'b1)
        fail($sformatf("STATUS %h during the run, expected every engine busy and bist_mode", status));
      for (int engine = 0; engine < 8; engine += 3)
        axi_expect(ENGINE_ADDRESS + 12'(4 * engine), 32'h0001_0000, 32'h0007_3000,
                   $sformatf("ENGINE_STATUS_%0d during the run", engine));
      wait_idle(8'hFF, "AXI-started run");
      check_engines_axi(8'hFF, "AXI-started run");
      check_logs_axi(4'hF, 1'b1, "AXI-started run");
      wait_drained("traffic across the run");
      check_banks(8'hFF, 24, "banks after the AXI-started run");
      control_without_start("CONTROL naming no engine after the run");
    endtask

    // Four backgrounds, a second start during the run and faults that only
    // some backgrounds see.
    task run_backgrounds();
      logic [31:0] data;
      logic [1:0]  response;
      int          last_background;

      clear_faults();
      add_fault(0, 3, 1, 1'b1);
      add_fault(1, 200, 6, 1'b0);
      add_fault(2, 1, 10, 1'b1);
      add_conditional_fault(2, 7, 4, 1'b0, 64'h60, 64'h20);
      add_conditional_fault(3, 300, 9, 1'b1, 64'hC00, 64'hC00);
      add_fault(4, 2, 0, 1'b1);
      add_fault(5, 50, 33, 1'b0);
      add_conditional_fault(6, 90, 2, 1'b1, 64'h3, 64'h2);

      axi_start(8'h15, 4'b1111, "first start");
      wait_core_cycles(800);

      // byte lane 0 alone: the command takes the write's backgrounds, the stored field stays
      start_strobe = 4'b0001;
      axi_start(8'hEA, 4'b0110, "second start during the run");
      start_strobe = 4'b0011;
      axi_expect(CONTROL_ADDRESS, 32'h0000_0F00, 32'h0000_0FFF, "CONTROL after a start on byte lane 0");
      last_background = 0;
      for (int i = 0; i < 6; i++) begin
        wait_core_cycles(3000);
        axi_read(ENGINE_ADDRESS, data, response);
        if (int'(data[13:12]) < last_background || data[16] !== 1'b1)
          fail($sformatf("ENGINE_STATUS_0 %h during the run, background was %0d", data, last_background));
        last_background = int'(data[13:12]);
        axi_read(ENGINE_ADDRESS + 12'd4, data, response);
        if (data[16] === 1'b1 && data[13:12] != 2'd1 && data[13:12] != 2'd2)
          fail($sformatf("ENGINE_STATUS_1 %h shows a background it was not given", data));
      end
      wait_idle(8'hFF, "four backgrounds");
      check_engines_axi(8'hFF, "four backgrounds");
      check_logs_axi(4'hF, 1'b1, "four backgrounds");
      check_banks(8'hFF, 16, "banks after four backgrounds");
    endtask

    // Every read of some banks fails, so FIFOs and logs overflow.
    // Engines 0 and 1 fail every read in every background and restart in
    // turn, each while the other runs, so that log 0 is never cleared and
    // its dropped count reaches the ceiling and stays there for one more run.
    task saturate_dropped();
      logic [31:0] status;
      logic [31:0] log_status;
      logic [1:0]  response;
      int          polls;
      int          starts;
      int          last_start;
      clear_faults();
      for (int bank = 0; bank < 2; bank++) begin
        add_fault(bank, -1, 0, 1'b1);
        add_fault(bank, -1, 8, 1'b0);
      end
      axi_start(8'h01, 4'b1111, "first flood of log 0");
      wait_core_cycles(10000);
      axi_start(8'h02, 4'b1111, "second flood of log 0");
      starts     = 2;
      last_start = -1;
      polls      = 0;
      forever begin
        repeat (64) @(axi_tick);
        axi_read(STATUS_ADDRESS, status, response);
        axi_read(LOG_STATUS_ADDRESS, log_status, response);
        running = status[7:0];
        polls++;
        if (log_status[31:16] == 16'hFFFF && last_start < 0)
          last_start = starts + 1;
        if (status[1:0] == 2'b00 || polls > 2000)
          break;
        if ((last_start < 0 || starts < last_start) && status[1:0] != 2'b11) begin
          axi_start(status[0] ? 8'h02 : 8'h01, 4'b1111, "flood of log 0");
          starts++;
        end
      end
      wait_idle(8'h03, "floods of log 0");
      $display("%0t log 0 after %0d flooding runs: LOG_STATUS_0 %h", $time, starts, log_status);
      if (last_start < 0 || starts != last_start)
        fail($sformatf("dropped count of log 0 did not reach its ceiling with one run to spare (%0d runs)", starts));
      axi_expect(LOG_STATUS_ADDRESS, 32'hFFFF_0080, 32'hFFFF_00FF, "LOG_STATUS_0 at the ceiling");
      axi_expect(ENGINE_ADDRESS, 32'h0006_0000, 32'h0007_0000, "ENGINE_STATUS_0 after the floods");
      axi_expect(ENGINE_ADDRESS + 12'd4, 32'h0006_0000, 32'h0007_0000, "ENGINE_STATUS_1 after the floods");
    endtask

    task run_overflow();
      clear_faults();
      add_fault(0, -1, 0, 1'b1);
      add_fault(0, -1, 1, 1'b0);
      add_fault(1, -1, 0, 1'b1);
      add_fault(1, -1, 1, 1'b0);
      add_fault(2, -1, 2, 1'b1);
      add_fault(2, -1, 3, 1'b0);
      for (int address = 100; address < 140; address++) begin
        add_fault(4, address, 9, 1'b1);
        if (address < 124)
          add_fault(5, address, 11, 1'b0);
      end
      add_fault(6, -1, 20, 1'b1);
      for (int address = 30; address < 50; address++)
        add_fault(3, address, 13, 1'b1);
      for (int address = 300; address < 320; address++)
        add_fault(7, address, 40, 1'b0);

      axi_start(8'hFF, 4'b0001, "overflow run");
      wait_idle(8'hFF, "overflow run");
      check_engines_axi(8'hFF, "overflow run");
      check_logs_axi(4'hF, 1'b0, "overflow run");
      for (int log = 0; log < 4; log++)
        if (log_total(log) >= 1000)
          axi_expect(LOG_STATUS_ADDRESS + 12'(4 * log), 32'd128, 32'h0000_00FF,
                     $sformatf("LOG_STATUS_%0d of a flooded log", log));

      saturate_dropped();

      // engine 0 again with its partner idle: log 0 starts afresh
      clear_faults();
      add_fault(0, 8, 8, 1'b1);
      axi_start(8'h01, 4'b0001, "rerun of engine 0");
      wait_idle(8'h01, "rerun of engine 0");
      check_engines_axi(8'h01, "rerun of engine 0");
      check_logs_axi(4'h1, 1'b1, "rerun of engine 0");
      check_banks(8'hFF, 8, "banks after the overflow run");
    endtask

    // A pending AXI log read meets a core reset that falls from a few cycles
    // before its address handshake to after its answer.
    task core_reset_sweep(input int log, input logic [63:0] image[$]);
      logic [31:0] data;
      logic [31:0] expected;
      logic [1:0]  response;
      int          target;
      int          reset_edge;
      int          word;
      int          slverr;
      slverr = 0;
      for (int offset = -5; offset <= 14; offset++) begin
        word     = (offset + 5) % image.size();
        expected = offset % 2 == 0 ? image[word][31:0] : image[word][63:32];
        if (log_select_cache != log) begin
          axi_write_okay(LOG_SELECT_ADDRESS, 32'(log), 4'b0001, "LOG_SELECT");
          log_select_cache = log;
        end
        @(axi_tick);
        target     = core_edge + 1 + 6;
        reset_edge = target + offset;
        fork
          begin
            while (core_edge + 1 != reset_edge)
              @(negedge clk);
            drive_rst_n       = 1'b0;
            core_reset_low    = reset_edge;
            core_reset_high   = -1;
            first_ready_after = -1;
            core_reset(running);
            repeat (6) @(negedge clk);
            drive_rst_n     = 1'b1;
            core_reset_high = core_edge + 1;
          end
          begin
            repeat (2) @(axi_tick);
            axi_read(WINDOW_ADDRESS + 12'(8 * word + 4 * (offset % 2 == 0 ? 0 : 1)), data, response);
          end
        join
        $display("%0t core reset %0d edges after the log read handshake at %0d: response %0d, data %h",
                 $time, reset_edge - last_read_edge, last_read_edge, response, data);
        if (response === SLVERR) begin
          slverr++;
          if (data !== 32'd0)
            fail($sformatf("SLVERR log read returned %h, expected zero", data));
        end else if (response !== OKAY || data !== expected) begin
          fail($sformatf("log read across a core reset: response %0d data %h, expected OKAY %h or SLVERR",
                         response, data, expected));
        end
        wait_ready("after the core reset of the sweep");
        axi_read(WINDOW_ADDRESS + 12'(8 * word + 4 * (offset % 2 == 0 ? 0 : 1)), data, response);
        if (response !== OKAY || data !== expected)
          fail($sformatf("log read after the core reset: response %0d data %h, expected %h", response, data, expected));
      end
      if (slverr == 0)
        fail("no pending log read was answered with SLVERR by a core reset");
    endtask

    // A CONTROL start meets a core reset just after its handshake: it is
    // answered OKAY or SLVERR, and no engine runs after the reset.
    task core_reset_start_sweep();
      logic [1:0] response;
      int         target;
      int         reset_edge;
      int         slverr;
      slverr = 0;
      for (int offset = 0; offset <= 24; offset += 4) begin
        @(axi_tick);
        target     = core_edge + 1 + 6;
        reset_edge = target + offset;
        fork
          begin
            while (core_edge + 1 != reset_edge)
              @(negedge clk);
            drive_rst_n       = 1'b0;
            core_reset_low    = reset_edge;
            core_reset_high   = -1;
            first_ready_after = -1;
            repeat (6) @(negedge clk);
            drive_rst_n     = 1'b1;
            core_reset_high = core_edge + 1;
          end
          begin
            repeat (2) @(axi_tick);
            axi_write(CONTROL_ADDRESS, 32'h0000_0180, 4'b0011, response);
          end
        join
        $display("%0t core reset %0d edges after the CONTROL handshake at %0d: response %0d", $time,
                 reset_edge - last_write_edge, last_write_edge, response);
        if (response === SLVERR)
          slverr++;
        else if (response !== OKAY)
          fail($sformatf("CONTROL write across a core reset answered %0d", response));
        wait_ready("after the core reset of the start sweep");
        for (int i = 0; i < 4; i++) begin
          wait_core_cycles(30);
          axi_expect(STATUS_ADDRESS, 32'd0, 32'h0100_00FF, "no engine running after a start cut by a core reset");
        end
      end
      core_reset(8'h80);
      if (slverr == 0)
        fail("no CONTROL write was answered with SLVERR by a core reset");
    endtask

    task run_reset_core();
      logic [63:0] image[$];
      logic [63:0] value;
      logic [31:0] data;
      logic [1:0]  response;
      int          written;
      int          dropped;
      int          done_poll [8];

      // mid-traffic, with a request and an AXI read waiting at release
      queue_random(800, 2);
      wait_core_cycles(300);
      core_reset_assert();
      wait_core_cycles(8);
      if (requests.size() == 0)
        queue_request(1'b0, 3, 1, '0, 0);
      fork
        core_reset_release();
        begin
          axi_read(STATUS_ADDRESS, data, response);
        end
      join
      check_first_ready("traffic");
      if (last_read_edge >= core_reset_high + 2 && (response !== OKAY || data !== 32'd0))
        fail($sformatf("STATUS read taken at edge %0d after release at %0d: response %0d data %h",
                       last_read_edge, core_reset_high, response, data));
      if (last_read_edge < core_reset_high + 2 && response !== SLVERR)
        fail($sformatf("STATUS read taken at edge %0d in core reset answered %0d", last_read_edge, response));
      wait_drained("traffic across a core reset");

      // TAP start, TCK stopped, core reset: the start is not repeated
      ir_scan(IR_STACK, "STACK");
      dau_set(1'b1, 1'b0, "DAU on-die");
      network_set(9'h002, "open engine 1");
      clear_wants();
      want_engine[1] = engine_command(1'b1, 4'b0001);
      stack_scan(1, "start engine 1");
      tck_run = 1'b0;
      start(8'h02, 4'b0001, running);
      running = 8'h02;
      wait_core_cycles(60);
      axi_expect(STATUS_ADDRESS, 32'h0100_0002, 32'h0100_00FF, "engine 1 running before the core reset");
      core_reset_assert();
      wait_core_cycles(6);
      core_reset_release();
      wait_ready("after the core reset with TCK stopped");
      for (int i = 0; i < 10; i++) begin
        wait_core_cycles(40);
        axi_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "TAP start not repeated after the core reset");
        if (req_ready !== 1'b1)
          fail("req_ready low after the core reset with TCK stopped");
      end
      axi_expect(ENGINE_ADDRESS + 12'd4, 32'd0, ENGINE_MASK, "ENGINE_STATUS_1 cleared");
      tck_run = 1'b1;
      tap_idle(6);
      axi_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "TAP start not repeated once TCK runs");
      clear_wants();
      stack_scan(3, "status request after the core reset");
      clear_wants();
      stack_scan(3, "status after the core reset");
      if (got_engine[1] !== 16'h0001)
        fail($sformatf("engine 1 register captured %h after the core reset, expected 0001", got_engine[1]));

      // log 3 gets records that must outlive the core reset
      sparse_faults(1);
      axi_start(8'hC0, 4'b0001, "run of engines 6 and 7");
      wait_idle(8'hC0, "run of engines 6 and 7");
      check_engines_axi(8'hC0, "run of engines 6 and 7");
      read_log_axi(3, image, written, dropped);
      errors += check_log(3, image, written, dropped, 1'b1, "log 3 before the core reset");

      // mid-BIST, with TAP status requests and a log read in flight
      clear_faults();
      add_fault(0, -1, 5, 1'b1);
      add_fault(2, 50, 7, 1'b0);
      axi_start(8'h3F, 4'b0001, "run cut by a core reset");
      wait_core_cycles(1500);
      network_set(9'h103, "open engines 0 and 1 and the log-read SIB");
      clear_wants();
      want_log = log_read_command(3, 1);
      stack_scan(1, "requests before the core reset");
      core_reset_assert();
      wait_core_cycles(10);
      core_reset_release();
      wait_ready("after the core reset in the run");
      axi_expect(STATUS_ADDRESS, 32'd0, 32'hFFFF_FFFF, "STATUS after the core reset in the run");
      for (int k = 0; k < 8; k++)
        axi_expect(ENGINE_ADDRESS + 12'(4 * k), 32'd0, ENGINE_MASK, $sformatf("ENGINE_STATUS_%0d cleared", k));
      for (int log = 0; log < 4; log++)
        axi_expect(LOG_STATUS_ADDRESS + 12'(4 * log), 32'd0, 32'hFFFF_FFFF, $sformatf("LOG_STATUS_%0d cleared", log));
      for (int word = 0; word < image.size(); word++) begin
        axi_log_word(3, word, value);
        if (value !== image[word])
          fail($sformatf("log 3 word %0d is %h after the core reset, was %h", word, value, image[word]));
      end
      clear_wants();
      want_log = log_read_command(3, 1);
      stack_scan(3, "requests after the cut run");
      clear_wants();
      stack_scan(3, "answers after the cut run");
      for (int k = 0; k < 2; k++)
        if (got_engine[k] !== 16'h0001)
          fail($sformatf("engine %0d register captured %h after the core reset, expected 0001", k, got_engine[k]));
      if (got_log !== {image[1], 1'b1})
        fail($sformatf("log-read register captured %h after the core reset, expected %h", got_log, {image[1], 1'b1}));
      check_banks(8'hC0, 16, "banks 6 and 7 kept over the core reset");

      // pending AXI log reads and start commands across core resets
      core_reset_sweep(3, image);
      core_reset_start_sweep();

      // everything works again
      sparse_faults(0);
      axi_start(8'h03, 4'b0001, "run after the core resets");
      wait_idle(8'h03, "run after the core resets");
      check_engines_axi(8'h03, "run after the core resets");
      check_logs_axi(4'h1, 1'b1, "run after the core resets");
      queue_random(300, 1);
      wait_drained("traffic after the core resets");
    endtask

    // A pending AXI log read meets an AXI reset up to four cycles after its
    // handshake; the read issued right after release gets its own word.
    task axi_reset_sweep(input logic [63:0] image[$]);
      logic [31:0] first;
      logic [31:0] second;
      int          count;
      int          handshake_edge;
      real         handshake_ns;
      int          first_word;
      int          second_word;
      bit          answered;
      for (int offset = 0; offset <= 4; offset++) begin
        first_word  = offset % image.size();
        second_word = (offset + 1) % image.size();
        first       = image[first_word][31:0];
        second      = image[second_word][31:0];
        if (log_select_cache != 0) begin
          axi_write_okay(LOG_SELECT_ADDRESS, 32'd0, 4'b0001, "LOG_SELECT");
          log_select_cache = 0;
        end
        @(axi_tick);
        drive_arvalid = 1'b1;
        drive_araddr  = WINDOW_ADDRESS + 12'(8 * first_word);
        count         = 0;
        while (s_axi_arready !== 1'b1 && count < 100) begin
          @(axi_tick);
          count++;
        end
        axi_read_outstanding++;
        @(axi_tick);
        drive_arvalid = 1'b0;
        drive_rready  = 1'b1;
        answered      = 1'b0;
        for (int tick = 0; tick < offset + 6; tick++) begin
          if (tick == offset) begin
            drive_aresetn  = 1'b0;
            axi_reset_low  = axi_edge + 1;
            axi_reset_high = -1;
          end
          if (s_axi_rvalid === 1'b1 && !answered) begin
            answered = 1'b1;
            if (axi_reset_low >= 0 && axi_edge + 1 > axi_reset_low + 2 && drive_aresetn === 1'b0)
              fail($sformatf("read data returned at AXI edge %0d, AXI reset seen at %0d", axi_edge + 1, axi_reset_low));
            else if (s_axi_rdata !== first || s_axi_rresp !== OKAY)
              fail($sformatf("read before the AXI reset returned %0d %h, expected %h", s_axi_rresp, s_axi_rdata, first));
          end
          @(axi_tick);
          if (answered && drive_rready) begin
            drive_rready = 1'b0;
            axi_read_outstanding--;
          end
        end
        if (!answered) begin
          drive_rready = 1'b0;
          axi_read_outstanding--;
        end
        log_select_cache = -1;

        // release with a read of another word already waiting
        drive_aresetn  = 1'b1;
        axi_reset_high = axi_edge + 1;
        drive_arvalid  = 1'b1;
        drive_araddr   = WINDOW_ADDRESS + 12'(8 * second_word);
        count          = 0;
        while (s_axi_arready !== 1'b1 && count < 100) begin
          @(axi_tick);
          count++;
        end
        if (axi_edge + 1 < axi_reset_high + 3 || axi_edge + 1 > axi_reset_high + 4)
          fail($sformatf("read after the AXI reset taken at AXI edge %0d, aresetn seen high at %0d",
                         axi_edge + 1, axi_reset_high));
        else
          $display("%0t AXI reset %0d cycles after the log read: answered %b, next read taken at AXI edge %0d (release seen at %0d)",
                   $time, offset, answered, axi_edge + 1, axi_reset_high);
        handshake_edge = axi_edge + 1;
        handshake_ns   = $realtime + period_ns / 2.0;
        axi_read_outstanding++;
        @(axi_tick);
        drive_arvalid = 1'b0;
        drive_rready  = 1'b1;
        count         = 0;
        while (s_axi_rvalid !== 1'b1 && count < 200) begin
          @(axi_tick);
          count++;
        end
        if (s_axi_rresp !== OKAY || s_axi_rdata !== second)
          fail($sformatf("first read after the AXI reset returned %0d %h, expected its own word %h (the old one was %h)",
                         s_axi_rresp, s_axi_rdata, second, first));
        check_window_timing(WINDOW_ADDRESS + 12'(8 * second_word), handshake_edge, handshake_ns, axi_edge + 1,
                            s_axi_rresp, "first read after the AXI reset");
        @(axi_tick);
        drive_rready = 1'b0;
        axi_read_outstanding--;
        log_select_cache = 0;
        repeat (4) @(axi_tick);
      end
    endtask

    task axi_reset_start();
      logic [31:0] status;
      logic [1:0]  response;
      int          count;
      @(axi_tick);
      drive_awvalid = 1'b1;
      drive_awaddr  = CONTROL_ADDRESS;
      drive_wvalid  = 1'b1;
      drive_wdata   = 32'h0000_0180;
      drive_wstrb   = 4'b0011;
      count         = 0;
      while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && count < 100) begin
        @(axi_tick);
        count++;
      end
      axi_write_outstanding++;
      @(axi_tick);
      drive_awvalid    = 1'b0;
      drive_wvalid     = 1'b0;
      drive_bready     = 1'b1;
      drive_aresetn    = 1'b0;
      axi_reset_low    = axi_edge + 1;
      axi_reset_high   = -1;
      log_select_cache = -1;
      repeat (5) @(axi_tick);
      drive_bready = 1'b0;
      axi_write_outstanding--;
      axi_reset_release();
      axi_read(STATUS_ADDRESS, status, response);
      $display("%0t start command cut by an AXI reset: STATUS %h", $time, status);
      if (status[7]) begin
        start(8'h80, 4'b0001, running);
        running = running | 8'h80;
        wait_idle(8'h80, "start cut by an AXI reset");
        check_engines_axi(8'h80, "start cut by an AXI reset");
        check_logs_axi(4'h8, 1'b1, "start cut by an AXI reset");
      end else begin
        for (int i = 0; i < 4; i++) begin
          wait_core_cycles(30);
          axi_expect(STATUS_ADDRESS, 32'd0, 32'h0000_00FF, "no engine running after a start cut by an AXI reset");
        end
      end
    endtask

    task run_reset_axi();
      logic [63:0] image[$];
      logic [31:0] data;
      logic [1:0]  response;
      int          written;
      int          dropped;

      // mid-traffic, with a read waiting at release
      queue_random(600, 2);
      wait_core_cycles(200);
      axi_reset_assert();
      repeat (4) @(axi_tick);
      fork
        axi_reset_release();
        axi_read(ID_ADDRESS, data, response);
      join
      if (last_read_axi_edge < axi_reset_high + 3 || last_read_axi_edge > axi_reset_high + 4)
        fail($sformatf("ID read taken at AXI edge %0d, aresetn seen high at %0d", last_read_axi_edge, axi_reset_high));
      if (response !== OKAY || data !== ID_VALUE)
        fail($sformatf("ID read after the AXI reset: %0d %h", response, data));
      wait_drained("traffic across an AXI reset");

      // log 0 and log 3 get records
      sparse_faults(1);
      add_fault(0, 200, 3, 1'b0);
      axi_start(8'hC3, 4'b0001, "first run");
      wait_idle(8'hC3, "first run");
      check_engines_axi(8'hC3, "first run");
      read_log_axi(0, image, written, dropped);
      errors += check_log(0, image, written, dropped, 1'b1, "log 0 before the AXI resets");

      // mid-BIST, with a TAP log read in flight
      clear_faults();
      add_fault(2, 20, 4, 1'b1);
      add_fault(4, 30, 6, 1'b0);
      axi_start(8'h3C, 4'b0001, "run across an AXI reset");
      wait_core_cycles(800);
      ir_scan(IR_STACK, "STACK");
      dau_set(1'b1, 1'b0, "DAU on-die");
      network_set(9'h100, "open the log-read SIB");
      clear_wants();
      want_log = log_read_command(0, 1);
      stack_scan(1, "log read before the AXI reset");
      axi_reset_assert();
      repeat (3) @(axi_tick);
      fork
        axi_reset_release();
        axi_read(STATUS_ADDRESS, data, response);
      join
      if (last_read_axi_edge < axi_reset_high + 3 || last_read_axi_edge > axi_reset_high + 4)
        fail($sformatf("STATUS read taken at AXI edge %0d, aresetn seen high at %0d", last_read_axi_edge, axi_reset_high));
      if (response !== OKAY || data[7:0] !== 8'h3C || data[24] !== 1'b1)
        fail($sformatf("STATUS after the AXI reset in the run: %0d %h, expected the run going on", response, data));
      clear_wants();
      stack_scan(3, "log read answer across the AXI reset");
      if (got_log !== {image[1], 1'b1})
        fail($sformatf("TAP log read across the AXI reset captured %h, expected %h", got_log, {image[1], 1'b1}));
      wait_idle(8'h3C, "run across an AXI reset");
      check_engines_axi(8'h3C, "run across an AXI reset");
      check_logs_axi(4'h6, 1'b1, "run across an AXI reset");

      // a start command cut by an AXI reset runs once or not at all
      axi_reset_start();

      // pending AXI log reads across AXI resets
      axi_reset_sweep(image);
      queue_random(200, 1);
      wait_drained("traffic after the AXI resets");
    endtask

    task run_reset_tap();
      logic [63:0] image[$];
      logic [31:0] data;
      logic [1:0]  response;
      int          written;
      int          dropped;

      // mid-traffic
      queue_random(600, 2);
      wait_core_cycles(200);
      trst_pulse(3, 1'b0);
      wait_drained("traffic across a TAP reset");

      // mid-BIST started through the TAP and through AXI, with a log read in flight
      sparse_faults(0);
      ir_scan(IR_STACK, "STACK");
      dau_set(1'b1, 1'b0, "DAU on-die");
      network_set(9'h10F, "open engines 0 to 3 and the log-read SIB");
      clear_wants();
      for (int k = 0; k < 4; k++)
        want_engine[k] = engine_command(1'b1, 4'b0001);
      stack_scan(3, "start engines 0 to 3");
      start(8'h0F, 4'b0001, running);
      running = 8'h0F;
      axi_start(8'hF0, 4'b0001, "start engines 4 to 7");
      wait_core_cycles(600);
      clear_wants();
      want_log = log_read_command(1, 0);
      stack_scan(1, "log read before the TAP reset");
      trst_pulse(2, 1'b1);

      // the TAP follows TMS from the first edge after release
      plain_scan(32, IDCODE_VALUE, "IDCODE after the TAP reset");
      ir_scan(IR_STACK, "STACK after the TAP reset");
      clear_wants();
      stack_scan(2, "DAU in turn-around after the TAP reset");
      dau_set(1'b1, 1'b0, "DAU on-die after the TAP reset");
      network_set(9'h1FF, "open every SIB after the TAP reset");
      clear_wants();
      stack_scan(3, "capture after the TAP reset");
      for (int k = 0; k < 8; k++)
        if (got_engine[k] !== 16'h0000)
          fail($sformatf("engine %0d register captured %h after the TAP reset, expected zero", k, got_engine[k]));
      if (got_log !== '0)
        fail($sformatf("log-read register captured %h after the TAP reset, expected zero", got_log));

      // the run is not affected
      wait_idle(8'hFF, "run across a TAP reset");
      check_engines_axi(8'hFF, "run across a TAP reset");
      check_logs_axi(4'hF, 1'b1, "run across a TAP reset");
      for (int i = 0; i < 6; i++) begin
        wait_core_cycles(50);
        axi_expect(STATUS_ADDRESS, 32'd0, 32'h0100_00FF, "no engine restarted after the TAP reset");
      end

      // a pending AXI log read across a TAP reset
      read_log_axi(0, image, written, dropped);
      fork
        trst_pulse(3, 1'b0);
        begin
          axi_read(WINDOW_ADDRESS + 12'd12, data, response);
        end
      join
      if (response !== OKAY || data !== image[1][63:32])
        fail($sformatf("log read across a TAP reset: %0d %h, expected %h", response, data, image[1][63:32]));
      check_banks(8'hFF, 8, "banks after the TAP resets");
    endtask

    // -------------------------------------------------------------------------
    // Log reads at the shortest TAP wait
    // -------------------------------------------------------------------------

    // Number of the first core rising edge after a time, or -1 when the time
    // lies within 10 ps of an edge and the order is not certain.
    function int core_edge_after(real at);
      real steps;
      real offset;
      steps  = (at - core_rise) / core_spacing;
      offset = (steps - $rtoi(steps)) * core_spacing;
      if (steps < 0.0 || offset < 0.01 || offset > core_spacing - 0.01)
        return -1;
      return core_edge + $rtoi(steps) + 1;
    endfunction

    // A window read whose request leaves the slave at request_edge, four
    // core edges after the slave first sees arvalid. With cut set, aresetn
    // falls in the cycle of the address handshake.
    task timed_window_read(input int request_edge, input logic [11:0] address, input bit cut,
                           output bit placed, output logic [31:0] data, output logic [1:0] response,
                           input string where);
      int  count;
      int  handshake_edge;
      real handshake_ns;
      placed   = 1'b0;
      data     = '0;
      response = OKAY;
      do
        @(axi_tick);
      while (core_edge + 1 < request_edge - 4);
      if (core_edge + 1 != request_edge - 4)
        return;

      // address handshake
      placed        = 1'b1;
      drive_arvalid = 1'b1;
      drive_araddr  = address;
      @(axi_tick);
      if (s_axi_arready !== 1'b1)
        fail($sformatf("window read of %h not taken at core edge %0d", address, core_edge + 1));
      handshake_edge = axi_edge + 1;
      handshake_ns   = $realtime + period_ns / 2.0;
      axi_read_outstanding++;
      if (cut) begin
        drive_aresetn    = 1'b0;
        axi_reset_low    = axi_edge + 1;
        axi_reset_high   = -1;
        log_select_cache = -1;
        if (window_read_served(handshake_edge, axi_reset_low))
          fail($sformatf("%s: window read cut at AXI edge %0d, after its handshake at %0d", where, axi_reset_low,
                         handshake_edge));
      end
      @(axi_tick);
      drive_arvalid = 1'b0;
      drive_araddr  = 12'($urandom);

      // answer, or release after the reset
      if (cut) begin
        repeat (4) @(axi_tick);
        axi_read_outstanding--;
        axi_reset_release();
        repeat (4) @(axi_tick);
      end else begin
        drive_rready = 1'b1;
        count        = 0;
        while (s_axi_rvalid !== 1'b1 && count < 200) begin
          @(axi_tick);
          count++;
        end
        data     = s_axi_rdata;
        response = s_axi_rresp;
        check_window_timing(address, handshake_edge, handshake_ns, axi_edge + 1, response, where);
        @(axi_tick);
        drive_rready = 1'b0;
        axi_read_outstanding--;
      end
    endtask

    // TAP reads of one log, each captured after the Run-Test/Idle cycles
    // that the specification allows. Beside each read, by kind: nothing on
    // AXI (0); a window read cut by an AXI reset at its handshake, whose
    // request leaves the slave at the first or second core edge after
    // Update-DR (1); an answered window read whose request leaves the slave
    // five or six core edges before the first core edge after Update-DR, so
    // that the Update-DR falls more than 50 ns after the handshake (2); an
    // answered window read that meets the TAP read, its request leaving the
    // slave at the first or second core edge after Update-DR, or at the
    // fourth or fifth, in turn (3).
    task tap_word_race(input int log, input logic [63:0] image[$], input int trials, input int kind,
                       input string where);
      int word;
      int other;
      int previous;
      int placed_count;
      placed_count = 0;
      previous     = -1;
      for (int trial = 0; trial <= trials; trial++) begin
        word  = (3 * trial + kind) % image.size();
        other = (word + 1) % image.size();
        clear_wants();
        if (trial < trials)
          want_log = log_read_command(log, word);

        // The window read may run on into the next scan, so that the TAP
        // never waits for it in Run-Test/Idle.
        if (trial < trials && kind != 0) begin
          fork
            begin
              automatic int          target = other;
              automatic int          offset = trial;
              automatic int          request_edge;
              automatic int          first_edge;
              automatic bit          placed;
              automatic logic [31:0] data;
              automatic logic [1:0]  response;
              wait (!window_busy);
              window_busy = 1'b1;
              @(updates_planned);
              first_edge = core_edge_after(update_time);
              if (first_edge >= 0) begin
                if (kind == 1 || (kind == 3 && offset % 2 == 0))
                  request_edge = first_edge % 2 == 1 ? first_edge : first_edge + 1;
                else if (kind == 3)
                  request_edge = first_edge % 2 == 1 ? first_edge + 4 : first_edge + 3;
                else
                  request_edge = first_edge % 2 == 1 ? first_edge - 6 : first_edge - 5;
                timed_window_read(request_edge, WINDOW_ADDRESS + 12'(8 * target), kind == 1, placed, data,
                                  response, where);
                if (placed)
                  placed_count++;
                if (placed && kind != 1 && (response !== OKAY || data !== image[target][31:0]))
                  fail($sformatf("%s: window read of word %0d returned %0d %h, expected %h", where, target,
                                 response, data, image[target][31:0]));
              end
              window_busy = 1'b0;
            end
          join_none
        end

        // A window read cut at its handshake never reaches the log, so only
        // kind 3 earns the extra cycle.
        stack_scan(tap_read_idle(kind == 3) - 1, where);
        if (previous >= 0 && got_log !== {image[previous], 1'b1})
          fail($sformatf("%s: log %0d word %0d captured %h, expected %h", where, log, previous, got_log,
                         {image[previous], 1'b1}));
        previous = trial < trials ? word : -1;
      end
      wait (!window_busy);
      if (kind != 0 && placed_count < trials / 2)
        fail($sformatf("%s: only %0d of %0d window reads placed against the TAP requests", where,
                       placed_count, trials));
    endtask

    // Log reads through the TAP at the shortest wait, beside window reads and
    // AXI resets that meet them in the core.
    task run_log_wait();
      logic [63:0] image[$];
      int          written;
      int          dropped;
      int          accesses_before [8];

      // banks 2 to 7 hold known words
      for (int bank = 2; bank < 8; bank++)
        for (int index = 0; index < 4; index++)
          queue_request(1'b1, bank, hot_address(index), random_word(), 0);
      wait_drained("words in banks 2 to 7");
      wait_core_cycles(4);
      for (int bank = 0; bank < 8; bank++)
        accesses_before[bank] = bank_accesses(bank);

      // log 0 gets records, read back through the window, and engines 2 to 7 stay idle
      sparse_faults(0);
      axi_start(8'h03, 4'b0001, "run of engines 0 and 1");
      wait_idle(8'h03, "run of engines 0 and 1");
      check_engines_axi(8'h03, "run of engines 0 and 1");
      check_idle_engines(8'hFC, accesses_before, "run of engines 0 and 1");
      read_log_axi(0, image, written, dropped);
      errors += check_log(0, image, written, dropped, 1'b1, "log 0 through the window");
      if (image.size() < 4) begin
        fail($sformatf("log 0 holds %0d words, too few for the TAP reads", image.size()));
        return;
      end

      // TAP reads alone, beside cut window reads, beside answered window reads apart and meeting
      ir_scan(IR_STACK, "STACK");
      dau_set(1'b1, 1'b0, "DAU on-die");
      network_set(9'h100, "open the log-read SIB");
      tap_word_race(0, image, 12, 0, "TAP reads with AXI idle");
      tap_word_race(0, image, 12, 1, "TAP reads beside window reads cut by AXI resets");
      axi_write_okay(LOG_SELECT_ADDRESS, 32'd0, 4'b0001, "LOG_SELECT");
      log_select_cache = 0;
      tap_word_race(0, image, 12, 2, "TAP reads beside window reads 50 ns apart");
      tap_word_race(0, image, 12, 3, "TAP reads meeting window reads");
    endtask

    // All banks, one background, through CONTROL: the sustained power case.
    task run_workload();
      real start_ns;
      queue_random(400, 1);
      wait_drained("traffic before the run");
      measure_low  = 1'b0;
      ready_again  = -1;
      measure_from = core_edge + 1;
      measure_on   = 1'b1;
      start_ns     = $realtime;
      axi_start(8'hFF, 4'b0001, "workload");
      while (ready_again < 0 && core_edge < control_edge + 4 * TIMEOUT)
        @(negedge clk);
      if (ready_again < 0) begin
        fail("req_ready did not return after the workload run");
      end else begin
        $display("FIGURE march_cycles %0d", ready_again - control_edge);
        $display("FIGURE march_start_ns %0d", int'(start_ns));
        $display("FIGURE march_end_ns %0d", int'(ready_again_ns));
        if (ready_again - control_edge > 5200)
          fail($sformatf("all-bank run took %0d core cycles, the limit is 5200", ready_again - control_edge));
      end
      wait_idle(8'hFF, "workload");
      check_engines_axi(8'hFF, "workload");
      check_logs_axi(4'hF, 1'b1, "workload");
      queue_random(400, 1);
      wait_drained("traffic after the run");
    endtask

  endclass

  // ===========================================================================
  // Run selection
  // ===========================================================================

  bench_runner runner;

  initial begin : main
    int seed;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "request";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    runner = new;
    runner.start_bench();
    case (test_name)
      "request":     runner.run_request();
      "dau":         runner.run_dau();
      "bist_tap":    runner.run_bist_tap();
      "bist_axi":    runner.run_bist_axi();
      "backgrounds": runner.run_backgrounds();
      "overflow":    runner.run_overflow();
      "reset_core":  runner.run_reset_core();
      "reset_axi":   runner.run_reset_axi();
      "reset_tap":   runner.run_reset_tap();
      "workload":    runner.run_workload();
      "log_wait":    runner.run_log_wait();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    runner.wait_core_cycles(20);
    $display("%0t %s: %0d reads checked, %0d errors", $time, test_name, reads_checked, errors);
    finish_run();
  end

endmodule
