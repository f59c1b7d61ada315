// ============================================================================
// stack_test_faults_pkg.sv    Stuck-at fault table for the bank models
// ============================================================================

package stack_test_faults_pkg;

  localparam int FAULTS = 128;
  localparam int MACROS = 32;

  // ---------------------------------------------------------------------------
  // Fault table
  // ---------------------------------------------------------------------------

  typedef struct {
    bit active;
    int bank;
    int address;       // below zero: every address of the bank
    int bit_index;
    bit value;
    logic [63:0] condition_mask;    // the fault acts only where the stored word
    logic [63:0] condition_value;   // matches this value under this mask
  } fault_t;

  fault_t fault_table [FAULTS];
  bit     bank_faulty [8];

  // ---------------------------------------------------------------------------
  // Bank macros, found by the bench after reset
  // ---------------------------------------------------------------------------

  int          macros;
  int          bank_of_macro [MACROS];
  logic [63:0] last_write    [MACROS];
  int          accesses      [MACROS];

  function automatic void clear_faults();
    for (int i = 0; i < FAULTS; i++)
      fault_table[i].active = 1'b0;
    for (int bank = 0; bank < 8; bank++)
      bank_faulty[bank] = 1'b0;
  endfunction

  function automatic void clear_all();
    clear_faults();
    macros = 0;
    for (int id = 0; id < MACROS; id++) begin
      bank_of_macro[id] = -1;
      last_write[id]    = '0;
      accesses[id]      = 0;
    end
  endfunction

  function automatic void add_conditional_fault(int bank, int address, int bit_index, bit value,
                                               logic [63:0] condition_mask, logic [63:0] condition_value);
    for (int i = 0; i < FAULTS; i++)
      if (!fault_table[i].active) begin
        fault_table[i].active          = 1'b1;
        fault_table[i].bank            = bank;
        fault_table[i].address         = address;
        fault_table[i].bit_index       = bit_index;
        fault_table[i].value           = value;
        fault_table[i].condition_mask  = condition_mask;
        fault_table[i].condition_value = condition_value;
        bank_faulty[bank]              = 1'b1;
        return;
      end
    $error("fault table full");
  endfunction

  function automatic void add_fault(int bank, int address, int bit_index, bit value);
    add_conditional_fault(bank, address, bit_index, value, '0, '0);
  endfunction

  // Conditions look at the stored word. Later entries win where two faults hit one bit.
  function automatic logic [63:0] read_through(int bank, int address, logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (bank < 0 || bank > 7 || !bank_faulty[bank])
      return result;
    for (int i = 0; i < FAULTS; i++)
      if (fault_table[i].active && fault_table[i].bank == bank &&
          (fault_table[i].address < 0 || fault_table[i].address == address) &&
          (data & fault_table[i].condition_mask) == fault_table[i].condition_value)
        result[fault_table[i].bit_index] = fault_table[i].value;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Calls from the bank models
  // ---------------------------------------------------------------------------

  function automatic int register_macro();
    int id;
    id = macros;
    if (macros < MACROS)
      macros = macros + 1;
    else
      $error("too many bank macros");
    return id;
  endfunction

  function automatic void note_write(int id, logic [63:0] data);
    if (id >= 0 && id < MACROS) begin
      last_write[id] = data;
      accesses[id]++;
    end
  endfunction

  function automatic logic [63:0] macro_read(int id, int address, logic [63:0] data);
    if (id < 0 || id >= MACROS)
      return data;
    accesses[id]++;
    return read_through(bank_of_macro[id], address, data);
  endfunction

  // reads and writes at the pins of every macro of one bank
  function automatic int bank_accesses(int bank);
    int total;
    total = 0;
    for (int id = 0; id < macros; id++)
      if (bank_of_macro[id] == bank)
        total += accesses[id];
    return total;
  endfunction

endpackage
