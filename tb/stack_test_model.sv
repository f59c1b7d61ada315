// ============================================================================
// stack_test_model.sv    Reference model of banks, March C- and fail logs
// ============================================================================

package stack_test_model_pkg;

  import stack_test_faults_pkg::*;

  localparam int ENGINES     = 8;
  localparam int LOGS        = 4;
  localparam int LOG_RECORDS = 128;
  localparam int WORDS       = 512;

  // ---------------------------------------------------------------------------
  // Data backgrounds
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] background(int index);
    case (index)
      0:       return 64'h0000_0000_0000_0000;
      1:       return 64'h5555_5555_5555_5555;
      2:       return 64'h3333_3333_3333_3333;
      default: return 64'h0F0F_0F0F_0F0F_0F0F;
    endcase
  endfunction

  function automatic int last_background(bit [3:0] backgrounds);
    int last;
    last = 0;
    for (int index = 0; index < 4; index++)
      if (backgrounds[index])
        last = index;
    return last;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank image seen through the request port
  // ---------------------------------------------------------------------------

  logic [63:0] image [ENGINES][WORDS];
  bit          known [ENGINES][WORDS];

  function automatic void forget_bank(int bank);
    for (int address = 0; address < WORDS; address++)
      known[bank][address] = 1'b0;
  endfunction

  function automatic void forget_all();
    for (int bank = 0; bank < ENGINES; bank++)
      forget_bank(bank);
  endfunction

  function automatic void bank_write(int bank, int address, logic [63:0] data);
    image[bank][address] = data;
    known[bank][address] = 1'b1;
  endfunction

  function automatic void bank_forget(int bank, int address);
    known[bank][address] = 1'b0;
  endfunction

  function automatic logic [63:0] bank_read(int bank, int address, output bit valid);
    valid = known[bank][address];
    return read_through(bank, address, image[bank][address]);
  endfunction

  // ---------------------------------------------------------------------------
  // Expected engine results
  // ---------------------------------------------------------------------------

  logic [63:0] expect_word0 [ENGINES][$];
  logic [63:0] expect_mask  [ENGINES][$];
  int          engine_total      [ENGINES];
  int          engine_background [ENGINES];
  bit          engine_done       [ENGINES];
  bit          log_source [LOGS][2];

  function automatic void clear_engines();
    for (int engine = 0; engine < ENGINES; engine++) begin
      expect_word0[engine].delete();
      expect_mask[engine].delete();
      engine_total[engine]      = 0;
      engine_background[engine] = 0;
      engine_done[engine]       = 1'b0;
    end
    for (int log = 0; log < LOGS; log++) begin
      log_source[log][0] = 1'b0;
      log_source[log][1] = 1'b0;
    end
  endfunction

  // March C- over one bank: every failing read in the order that the engine meets it
  function automatic void march(int engine, bit [3:0] backgrounds);
    logic [63:0] pattern;
    logic [63:0] expected;
    logic [63:0] seen;
    int          sequence_number;
    int          address;
    sequence_number = 0;
    expect_word0[engine].delete();
    expect_mask[engine].delete();
    for (int index = 0; index < 4; index++) begin
      if (!backgrounds[index])
        continue;
      pattern = background(index);
      for (int element = 1; element <= 5; element++) begin
        expected = (element == 2 || element == 4) ? ~pattern : pattern;
        for (int step = 0; step < WORDS; step++) begin
          address = (element == 3 || element == 4) ? WORDS - 1 - step : step;
          seen    = read_through(engine, address, expected);
          if (seen != expected) begin
            expect_word0[engine].push_back({32'd0, 12'(sequence_number), 3'd0, 2'(index),
                                            3'(element), 9'(address), 3'(engine)});
            expect_mask[engine].push_back(seen ^ expected);
            sequence_number++;
          end
        end
      end
    end
    engine_total[engine] = sequence_number;
  endfunction

  // One start command; busy gives the engines that run at that moment.
  function automatic void start(bit [7:0] engines, bit [3:0] backgrounds, bit [7:0] busy);
    bit [7:0] starting;
    if (backgrounds == 4'd0)
      return;
    starting = engines & ~busy;
    for (int log = 0; log < LOGS; log++)
      for (int side = 0; side < 2; side++)
        if (starting[2 * log + side] && !busy[2 * log + 1 - side]) begin
          log_source[log][0] = 1'b0;
          log_source[log][1] = 1'b0;
        end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!starting[engine])
        continue;
      march(engine, backgrounds);
      engine_background[engine] = last_background(backgrounds);
      engine_done[engine]       = 1'b1;
      log_source[engine / 2][engine % 2] = 1'b1;
      for (int address = 0; address < WORDS; address++)
        bank_write(engine, address, background(last_background(backgrounds)));
    end
  endfunction

  // Core reset: engine status and log counts are cleared, log words stay.
  function automatic void core_reset(bit [7:0] busy);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (busy[engine])
        forget_bank(engine);
      engine_total[engine]      = 0;
      engine_background[engine] = 0;
      engine_done[engine]       = 1'b0;
      expect_word0[engine].delete();
      expect_mask[engine].delete();
    end
    for (int log = 0; log < LOGS; log++) begin
      log_source[log][0] = 1'b0;
      log_source[log][1] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] engine_status(int engine);
    logic [31:0] status;
    status        = '0;
    status[11:0]  = 12'(engine_total[engine]);
    status[13:12] = 2'(engine_background[engine]);
    status[17]    = engine_done[engine];
    status[18]    = engine_total[engine] != 0;
    return status;
  endfunction

  function automatic int log_total(int log);
    int total;
    total = 0;
    for (int side = 0; side < 2; side++)
      if (log_source[log][side])
        total += engine_total[2 * log + side];
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Log read timing
  // ---------------------------------------------------------------------------

  // s_axi_aclk edges from the address handshake of a window read to the
  // first edge at which s_axi_rvalid is high
  localparam int  WINDOW_READ_EDGES  = 6;
  localparam int  WINDOW_READ_LATEST = 8;

  // Run-Test/Idle cycles between a log-read Update-DR and the capture that
  // shows valid = 1
  localparam int  TAP_READ_IDLE        = 2;
  localparam int  TAP_READ_IDLE_BESIDE = 3;

  localparam real READS_MEET_NS = 50.0;

  // A TAP read meets a window read when its Update-DR lies within 50 ns of
  // the window read's address handshake, before or after.
  function automatic bit reads_meet(real handshake_ns, real update_ns);
    return update_ns > handshake_ns - READS_MEET_NS && update_ns < handshake_ns + READS_MEET_NS;
  endfunction

  function automatic bit window_answer_in_time(int edges, bit beside_tap_read);
    if (beside_tap_read)
      return edges >= WINDOW_READ_EDGES && edges <= WINDOW_READ_LATEST;
    return edges == WINDOW_READ_EDGES;
  endfunction

  // A window read whose s_axi_aresetn is already low at its handshake edge
  // never reaches the log, so it delays no TAP read. reset_edge is the first
  // edge that sees s_axi_aresetn low, -1 for none.
  function automatic bit window_read_served(int handshake_edge, int reset_edge);
    return reset_edge < 0 || reset_edge > handshake_edge;
  endfunction

  function automatic int tap_read_idle(bit beside_served_window_read);
    return beside_served_window_read ? TAP_READ_IDLE_BESIDE : TAP_READ_IDLE;
  endfunction

  // ---------------------------------------------------------------------------
  // Log contents
  // ---------------------------------------------------------------------------

  // words holds 2 * written words read from the log. complete: nothing may be dropped.
  function automatic int check_log(int log, logic [63:0] words[$], int written, int dropped,
                                   bit complete, string where);
    int errors;
    int engine;
    int sequence_number;
    int last_sequence [2];
    int kept [2];
    errors = 0;
    last_sequence = '{-1, -1};
    kept          = '{0, 0};
    if (written > LOG_RECORDS) begin
      $display("%0t ERROR %s: log %0d written %0d above %0d", $time, where, log, written, LOG_RECORDS);
      errors++;
    end
    if (written + dropped != log_total(log)) begin
      $display("%0t ERROR %s: log %0d written %0d + dropped %0d, expected a sum of %0d records",
             $time, where, log, written, dropped, log_total(log));
      errors++;
    end
    if (complete && dropped != 0) begin
      $display("%0t ERROR %s: log %0d dropped %0d records, expected none", $time, where, log, dropped);
      errors++;
    end
    for (int record = 0; record < written && record < LOG_RECORDS && 2 * record + 1 < words.size(); record++) begin
      engine          = int'(words[2 * record][2:0]);
      sequence_number = int'(words[2 * record][31:20]);
      if (engine / 2 != log || !log_source[log][engine % 2]) begin
        $display("%0t ERROR %s: log %0d record %0d from bank %0d, which has no run in this log (word 0 %h)",
               $time, where, log, record, engine, words[2 * record]);
        errors++;
        continue;
      end
      if (sequence_number <= last_sequence[engine % 2]) begin
        $display("%0t ERROR %s: log %0d record %0d engine %0d sequence %0d after %0d",
               $time, where, log, record, engine, sequence_number, last_sequence[engine % 2]);
        errors++;
      end
      last_sequence[engine % 2] = sequence_number;
      kept[engine % 2]++;
      if (sequence_number >= expect_word0[engine].size()) begin
        $display("%0t ERROR %s: log %0d record %0d engine %0d sequence %0d beyond the %0d expected",
               $time, where, log, record, engine, sequence_number, expect_word0[engine].size());
        errors++;
        continue;
      end
      if (words[2 * record] !== expect_word0[engine][sequence_number] ||
          words[2 * record + 1] !== expect_mask[engine][sequence_number]) begin
        $display("%0t ERROR %s: log %0d record %0d seen %h %h, expected %h %h", $time, where, log, record,
               words[2 * record], words[2 * record + 1],
               expect_word0[engine][sequence_number], expect_mask[engine][sequence_number]);
        errors++;
      end
    end
    if (complete)
      for (int side = 0; side < 2; side++)
        if (log_source[log][side] && kept[side] != engine_total[2 * log + side]) begin
          $display("%0t ERROR %s: log %0d holds %0d records of engine %0d, expected %0d",
                 $time, where, log, kept[side], 2 * log + side, engine_total[2 * log + side]);
          errors++;
        end
    return errors;
  endfunction

endpackage
