package rdc_tb_pkg;

  // clocks and resets
  localparam real CLK_NS = 0.943;
  localparam real REF_NS = 10.0;
  localparam real RESET_NS = 50.0;
  // the block may still accept and answer for this many cycles after rst_n falls, while the
  // falling edge passes its synchronizer and reset pipeline
  localparam int RESET_ENTRY_CYCLES = 10;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_CYCLES = 400;

  // memory controller
  localparam int MEMORY_LATENCY = 60;
  localparam int CREDIT_DELAY = 8;
  localparam int MC_CREDITS = 16;
  localparam int WB_DEPTH = 32;
  localparam int TRACKER_ENTRIES = 56;

  localparam int HIT_LATENCY = 10;

  // lines of the bench: sixteen tags in every set of every bank
  localparam int SLOTS = 16;
  localparam int GROUPS = 1024;
  localparam int LINES = GROUPS * SLOTS;
  localparam int TXNS = 1 << 18;

  localparam logic OP_LOOKUP = 1'b0;
  localparam logic OP_UPDATE = 1'b1;
  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] SHARED = 2'd1;
  localparam logic [1:0] OWNED = 2'd2;

  localparam int SOURCE_CACHE = 0;
  localparam int SOURCE_VICTIM = 1;
  localparam int SOURCE_WRITEBACK = 2;
  localparam int SOURCE_MEMORY = 3;
  localparam int SOURCE_ANY = 4;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LOOKUPS = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_MISSES = 12'h018;
  localparam logic [11:0] REG_UPDATES = 12'h01c;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h020;
  localparam logic [11:0] REG_ECC_LOG = 12'h024;
  localparam logic [11:0] REG_RSP_DROP = 12'h028;
  localparam logic [11:0] REG_ERR_INJECT = 12'h030;
  localparam logic [11:0] REG_SENS_CFG = 12'h040;
  localparam logic [11:0] REG_SENS_CODES = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h5244_4301;

  // run state
  longint cycle = 0;
  real now_ns = 0.0;
  int errors = 0;
  string case_name = "power-up";
  int unsigned random_state = 32'h2545_f491;

  // core reset as the bench applies it
  bit core_in_reset = 1'b0;
  longint core_reset_fell = 0;
  longint core_reset_rose = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("ERROR cycle %0d (%0.3f ns) case %s: %s", cycle, now_ns, case_name, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d case %s: %s", cycle, case_name, message);
  endfunction

  function automatic longint core_reset_cycles();
    return cycle - core_reset_fell;
  endfunction

  // xorshift, so that a seed gives the same run in every simulator
  function automatic void seed_random(input int unsigned value);
    random_state = value * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 32'h2545_f491;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // a line's index is slot * 1024 + set * 4 + bank
  function automatic logic [24:0] tag_of(input int slot);
    logic [24:0] multiplier;
    logic [24:0] slot_bits;
    multiplier = 25'h012_3457;
    slot_bits = slot;
    return slot_bits * multiplier + 25'h0a5_a5a5;
  endfunction

  function automatic int index_of(input int group, input int slot);
    return slot * GROUPS + group;
  endfunction

  function automatic int bank_of(input int index);
    return index % 4;
  endfunction

  function automatic int set_of(input int index);
    return (index / 4) % 256;
  endfunction

  function automatic int group_of(input int index);
    return index % GROUPS;
  endfunction

  function automatic logic [34:0] line_of(input int index);
    logic [7:0] set_bits;
    logic [1:0] bank_bits;
    set_bits = set_of(index);
    bank_bits = bank_of(index);
    return {tag_of(index / GROUPS), set_bits, bank_bits};
  endfunction

  function automatic int line_index(input logic [34:0] line);
    int group;
    int found;
    group = line[9:0];
    found = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (tag_of(slot) == line[34:10]) begin
        found = index_of(group, slot);
      end
    end
    return found;
  endfunction

  // records
  function automatic logic [12:0] remote_record();
    logic [1:0] state;
    logic [2:0] owner;
    logic [7:0] presence;
    state = chance(50) ? SHARED : OWNED;
    owner = random32();
    presence = random32();
    return {state, owner, presence};
  endfunction

  function automatic logic [12:0] first_memory_record(input int index);
    int unsigned hash;
    hash = index * 32'h2c1b_3c6d + 32'h297a_2d39;
    hash = hash ^ (hash >> 15);
    if (hash % 5 == 0) begin
      return 13'h0000;
    end
    return {(hash[16] ? SHARED : OWNED), hash[10:8], hash[7:0]};
  endfunction

  function automatic string record_text(input logic [12:0] record);
    return $sformatf("%s owner %0d presence %02h",
                     record[12:11] == INVALID ? "invalid" : record[12:11] == SHARED ? "shared" :
                     record[12:11] == OWNED ? "owned" : "reserved", record[10:8], record[7:0]);
  endfunction

endpackage
