`timescale 1ns / 1ps

module rdc_tb;

  import rdc_tb_pkg::*;
  import rdc_tb_ref_pkg::*;
  import rdc_tb_sensor_pkg::*;

  localparam int SCAN_CHAINS = 50;
  localparam int REG_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 30000;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_STREAM = 3;

  typedef struct packed {
    logic pause;
    logic [2:0] rule;
    logic op;
    logic watch;
    logic [12:0] record;
    logic [15:0] index;
  } item_t;

  // ports of the block
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sens_ref_clk = 1'b0;
  logic sens_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic ha_req_valid = 1'b0;
  logic ha_req_ready;
  logic [71:0] ha_req_data = 72'h0;
  logic ha_rsp_valid;
  logic ha_rsp_ready = 1'b0;
  logic [47:0] ha_rsp_data;
  logic mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic mc_cmd_credit;
  logic mc_rsp_valid;
  logic [31:0] mc_rsp_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic droop_alarm;

  rdc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sens_ref_clk (sens_ref_clk),
    .sens_rst_n   (sens_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ha_req_valid (ha_req_valid),
    .ha_req_ready (ha_req_ready),
    .ha_req_data  (ha_req_data),
    .ha_rsp_valid (ha_rsp_valid),
    .ha_rsp_ready (ha_rsp_ready),
    .ha_rsp_data  (ha_rsp_data),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_credit(mc_cmd_credit),
    .mc_rsp_valid (mc_rsp_valid),
    .mc_rsp_data  (mc_rsp_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .droop_alarm  (droop_alarm)
  );

  rdc_tb_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_data  (mc_cmd_data),
    .mc_cmd_credit(mc_cmd_credit),
    .mc_rsp_valid (mc_rsp_valid),
    .mc_rsp_data  (mc_rsp_data)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = CLK_NS;
  longint cycle_limit = 400000;
  bit checks_on = 1'b1;
  bit outputs_known = 1'b0;
  bit sens_in_reset = 1'b1;
  bit trace = 1'b0;
  bit reg_busy = 1'b0;
  real core_fall_ns = 0.0;
  real sens_fall_ns = 0.0;
  int resets_seen = 0;

  // memory responses that the block must drop
  int drops_expected = 0;
  int drops_unsure = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CLK_NS;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the reference clock starts at a phase of its own in every seed
  initial begin
    int unsigned ref_seed;
    if (!$value$plusargs("seed=%d", ref_seed)) begin
      ref_seed = 1;
    end
    #(0.1 + (ref_seed * 37 % 97) / 10.0);
    forever begin
      #(REF_NS / 2.0);
      sens_ref_clk = ~sens_ref_clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    now_ns = $realtime;
  end

  // watchdog
  always @(negedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // resets as applied
  always @(negedge rst_n) begin
    resets_seen = resets_seen + 1;
    core_fall_ns = $realtime;
    core_in_reset = 1'b1;
    core_reset_fell = cycle;
  end

  always @(posedge rst_n) begin
    core_in_reset = 1'b0;
    core_reset_rose = cycle;
    core_reset();
    drops_expected = 0;
    drops_unsure = 0;
  end

  always @(negedge sens_rst_n) begin
    resets_seen = resets_seen + 1;
    sens_in_reset = 1'b1;
    sens_fall_ns = $realtime;
  end

  always @(posedge sens_rst_n) begin
    sens_in_reset = 1'b0;
  end

  function automatic bit core_reset_acting();
    return core_in_reset && core_reset_cycles() > RESET_ENTRY_CYCLES;
  endfunction

  function automatic bit core_settled();
    return !core_in_reset && cycle - core_reset_rose > 20;
  endfunction

  // request port
  logic [$bits(item_t)-1:0] request_queue [$];
  item_t offered;
  bit offering = 1'b0;
  logic [17:0] offered_txn = 18'h0;
  int pause_left = 0;
  longint requests_accepted = 0;
  longint last_accept_cycle = 0;
  logic [4:0] slice = 5'h0b;

  int generator = GEN_NONE;
  int gen_update_percent = 50;
  int gen_invalid_percent = 12;
  int gen_gap_percent = 0;
  int gen_hot_groups = 0;
  int gen_hot_slots = SLOTS;
  int hot_group [16];
  logic [3:0] gen_bank_mask = 4'hf;

  // slots held in the cache through a request stream
  localparam int STREAM_WAYS = 4;

  function automatic item_t make_item(input bit pause, input int rule, input logic op, input bit watch,
                                      input logic [12:0] record, input int index);
    item_t item;
    item.pause = pause;
    item.rule = rule;
    item.op = op;
    item.watch = watch;
    item.record = record;
    item.index = index;
    return item;
  endfunction

  function automatic item_t generated_item();
    int index;
    int group;
    logic [12:0] record;
    if (generator == GEN_WORKLOAD) begin
      index = below(LINES);
    end else if (generator == GEN_STREAM) begin
      index = index_of(below(GROUPS), chance(50) ? below(STREAM_WAYS) : STREAM_WAYS + below(SLOTS - STREAM_WAYS));
    end else if (gen_hot_groups > 0) begin
      index = index_of(hot_group[below(gen_hot_groups)], below(gen_hot_slots));
    end else begin
      group = below(GROUPS);
      while (!gen_bank_mask[bank_of(group)]) begin
        group = below(GROUPS);
      end
      index = index_of(group, below(SLOTS));
    end
    if (chance(gen_update_percent)) begin
      record = remote_record();
      if (chance(gen_invalid_percent)) begin
        record[12:11] = INVALID;
      end
      return make_item(1'b0, SOURCE_ANY, OP_UPDATE, 1'b0, record, index);
    end
    return make_item(1'b0, SOURCE_ANY, OP_LOOKUP, 1'b0, random32(), index);
  endfunction

  // requests are driven at the falling edge and taken at the next rising edge when ready is high
  always @(negedge clk) begin : request_driver
    item_t item;
    if (!offering) begin
      if (pause_left > 0) begin
        pause_left = pause_left - 1;
      end else if (request_queue.size() > 0) begin
        item = request_queue.pop_front();
        if (item.pause) begin
          pause_left = item.index - 1;
        end else begin
          offered = item;
          offering = 1'b1;
          offered_txn = new_txn();
        end
      end else if (generator != GEN_NONE && checks_on && !chance(gen_gap_percent)) begin
        offered = generated_item();
        offering = 1'b1;
        offered_txn = new_txn();
      end
    end

    ha_req_valid = offering;
    if (offering) begin
      ha_req_data = {offered.op, offered_txn, line_of(offered.index), slice, offered.record};
    end else begin
      ha_req_data = {random32(), random32(), random32()};
    end

    if (checks_on && ha_req_ready === 1'b1) begin
      if (core_reset_acting()) begin
        fail("ha_req_ready is high while the block is in reset");
      end else if (!core_in_reset && cycle - core_reset_rose < SWEEP_CYCLES) begin
        fail($sformatf("ha_req_ready rose %0d cycles after rst_n, before a sweep of 256 sets can end",
                       cycle - core_reset_rose));
      end
    end

    if (offering && ha_req_ready === 1'b1) begin
      if (trace) begin
        $display("trace %0d request %s txn %05h line %0d bank %0d set %0d record %04h", cycle + 1,
                 offered.op == OP_UPDATE ? "UPDATE" : "LOOKUP", offered_txn, offered.index, bank_of(offered.index),
                 set_of(offered.index), offered.record);
      end
      if (offered.op == OP_UPDATE) begin
        accept_update(offered.index, offered.record);
      end else begin
        accept_lookup(offered_txn, offered.index, offered.rule, offered.watch);
      end
      requests_accepted = requests_accepted + 1;
      last_accept_cycle = cycle + 1;
      offering = 1'b0;
    end
  end

  // a response word is shown for one cycle and taken at the edge that ends it when ready is high
  int ready_percent = 100;

  // with a period set, ready is high at edges ready_anchor + ready_phase + k * ready_period only,
  // and low until an anchor is given
  int ready_period = 0;
  int ready_phase = 0;
  longint ready_anchor = -1;

  // txn of every word taken while order_logging is set, in transfer order
  bit order_logging = 1'b0;
  int taken_order [$];

  always @(negedge clk) begin : response_taker
    if (ready_period > 0) begin
      ha_rsp_ready = ready_anchor >= 0 && (cycle + 1 - ready_anchor) % ready_period == ready_phase;
    end else begin
      ha_rsp_ready = ready_percent >= 100 || (ready_percent > 0 && chance(ready_percent));
    end
    if (checks_on && ha_rsp_valid === 1'b1 && core_reset_acting()) begin
      fail("ha_rsp_valid is high while the block is in reset");
    end else if (checks_on && ha_rsp_valid === 1'b1 && ha_rsp_ready) begin
      if (outputs_known && (^ha_rsp_data === 1'bx)) begin
        fail($sformatf("response data %012h is unknown", ha_rsp_data));
      end
      if (trace) begin
        $display("trace %0d response txn %05h record %04h status %0h", cycle + 1, ha_rsp_data[17:0],
                 ha_rsp_data[30:18], ha_rsp_data[33:31]);
      end
      if (order_logging) begin
        taken_order.push_back(int'(ha_rsp_data[17:0]));
      end
      response(ha_rsp_data);
    end
  end

  // port state during reset, and no unknown control output once reset has acted
  // unknown bits are found by a reduction, because Icarus calls every concatenation unknown in
  // $isunknown
  always @(negedge clk) begin : port_monitor
    if (checks_on && core_reset_acting() && reg_ack === 1'b1) begin
      fail("reg_ack is high while the block is in reset");
    end
    if (checks_on && !reg_busy && reg_ack === 1'b1 && core_settled()) begin
      fail("reg_ack is high with no request on the register port");
    end
    // the reference domain clears the sensor's configuration within 40 ns of either reset
    if (checks_on && cfg_now !== 4'h0 && ((!rst_n && $realtime - core_fall_ns > 44.0) ||
                                          (!sens_rst_n && $realtime - sens_fall_ns > 44.0))) begin
      fail($sformatf("the sensor's configuration input is %0h late in a reset", cfg_now));
    end
    if (checks_on && droop_alarm !== alarm_level) begin
      fail($sformatf("droop_alarm is %b while the sensor's alarm is %b", droop_alarm, alarm_level));
    end
    if (outputs_known && checks_on && core_settled() &&
        (^{ha_req_ready, ha_rsp_valid, mc_cmd_valid, reg_ack, droop_alarm} === 1'bx)) begin
      fail($sformatf("a control output is unknown: ha_req_ready %b ha_rsp_valid %b mc_cmd_valid %b reg_ack %b droop_alarm %b",
                     ha_req_ready, ha_rsp_valid, mc_cmd_valid, reg_ack, droop_alarm));
    end
    if (outputs_known && checks_on && mc_cmd_valid === 1'b1 && (^mc_cmd_data === 1'bx)) begin
      fail($sformatf("memory command %016h is unknown", mc_cmd_data));
    end
  end

  // register port, four-phase
  localparam int REG_ACK_CYCLES = 9;

  int reg_hold_after_ack = 0;
  longint last_ack_cycle = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    int first_resets;
    bit timed;
    while (reg_busy) begin
      @(negedge clk);
    end
    first_resets = resets_seen;
    timed = core_settled() && !(write && address == REG_SENS_CFG);
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d cycles for %s of %03h", REG_TIMEOUT, write ? "a write" : "a read", address));
    end else if (timed && resets_seen == first_resets && waited > REG_ACK_CYCLES) begin
      fail($sformatf("reg_ack rose %0d cycles after reg_req for %03h", waited, address));
    end
    last_ack_cycle = cycle;
    read_data = reg_rdata;
    if (write && reg_rdata !== 32'h0 && resets_seen == first_resets) begin
      fail($sformatf("reg_rdata is %08h with the ack of a write", reg_rdata));
    end
    if (!write && outputs_known && (^reg_rdata === 1'bx)) begin
      fail($sformatf("read of %03h returned unknown bits %08h", address, reg_rdata));
    end
    for (int hold = 0; hold < reg_hold_after_ack; hold++) begin
      @(negedge clk);
      if (reg_ack !== 1'b1 && !core_in_reset) begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = random32();
    reg_wdata = random32();
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0 || (waited > REG_ACK_CYCLES && resets_seen == first_resets)) begin
      fail($sformatf("reg_ack fell %0d cycles after reg_req", waited));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lookup(input int index);
    request_queue.push_back(make_item(1'b0, SOURCE_ANY, OP_LOOKUP, 1'b0, 13'h0, index));
  endtask

  task automatic lookup_from(input int index, input int rule);
    request_queue.push_back(make_item(1'b0, rule, OP_LOOKUP, 1'b0, 13'h0, index));
  endtask

  task automatic lookup_watched(input int index, input int rule);
    request_queue.push_back(make_item(1'b0, rule, OP_LOOKUP, 1'b1, 13'h0, index));
  endtask

  task automatic update(input int index, input logic [12:0] record);
    request_queue.push_back(make_item(1'b0, SOURCE_ANY, OP_UPDATE, 1'b0, record, index));
  endtask

  task automatic pause(input int count);
    if (count > 0) begin
      request_queue.push_back(make_item(1'b1, SOURCE_ANY, OP_LOOKUP, 1'b0, 13'h0, count));
    end
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || offering || pause_left > 0) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= DRAIN_TIMEOUT) begin
      fail($sformatf("requests still waiting for ha_req_ready after %0d cycles", DRAIN_TIMEOUT));
      finish_bench();
    end
  endtask

  task automatic wait_answered();
    int waited;
    wait_sent();
    waited = 0;
    while (outstanding > 0 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (outstanding > 0) begin
      fail($sformatf("%0d LOOKUPs still unanswered after %0d cycles", outstanding, DRAIN_TIMEOUT));
      list_outstanding();
      finish_bench();
    end
  endtask

  // every request answered, and the block and the memory channel quiet for 100 cycles
  task automatic drain();
    int waited;
    wait_answered();
    waited = 0;
    while ((!u_memory.quiet(100) || cycle - last_accept_cycle < 100) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!u_memory.quiet(100)) begin
      fail($sformatf("memory channel still busy after %0d cycles: %0d reads unanswered, %0d of %0d credits back",
                     DRAIN_TIMEOUT, u_memory.reads_waiting(), u_memory.block_credits, MC_CREDITS));
      finish_bench();
    end
  endtask

  // one watched LOOKUP, answered before the task returns
  task automatic probe(input int index, input int rule, output int source);
    watched_txn = -1;
    lookup_watched(index, rule);
    wait_answered();
    source = watched_poisoned ? -1 : watched_source;
  endtask

  int fresh_count = 0;
  int group_count = 0;

  // a line that no UPDATE has named, whose memory record is not invalid
  function automatic int fresh_line();
    int index;
    do begin
      index = index_of(GROUPS / 2 + fresh_count % (GROUPS / 2), (fresh_count / (GROUPS / 2)) % SLOTS);
      fresh_count = fresh_count + 1;
    end while (updated[index] || current[index][12:11] == INVALID);
    return index;
  endfunction

  function automatic int fresh_line_in(input int bank);
    int index;
    do begin
      index = fresh_line();
    end while (bank_of(index) != bank);
    return index;
  endfunction

  function automatic int fresh_line_outside(input int bank);
    int index;
    do begin
      index = fresh_line();
    end while (bank_of(index) == bank);
    return index;
  endfunction

  // a set of its own for a directed case, banks in turn
  function automatic int fresh_group();
    group_count = group_count + 1;
    return (group_count - 1) % (GROUPS / 2);
  endfunction

  function automatic logic [12:0] other_record(input logic [12:0] record);
    logic [12:0] value;
    do begin
      value = remote_record();
    end while (value == record);
    return value;
  endfunction

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ha_req_ready !== 1'b1 && waited < READY_CYCLES + 100) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (ha_req_ready !== 1'b1) begin
      fail($sformatf("ha_req_ready did not rise within %0d cycles of rst_n", READY_CYCLES + 100));
      finish_bench();
    end
    if (cycle - core_reset_rose > READY_CYCLES) begin
      fail($sformatf("ha_req_ready rose %0d cycles after rst_n, later than %0d", cycle - core_reset_rose, READY_CYCLES));
    end
    outputs_known = 1'b1;
  endtask

  // resets at their minimum length, starting offset_ns after the call
  // a zero delay would change the pin in a time step that Verilator has already settled
  task automatic pulse_core_reset(input real offset_ns);
    #(offset_ns > 0.01 ? offset_ns : 0.01);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_sens_reset(input real offset_ns);
    #(offset_ns > 0.01 ? offset_ns : 0.01);
    sens_rst_n = 1'b0;
    #(RESET_NS);
    sens_rst_n = 1'b1;
  endtask

  task automatic resync();
    @(negedge clk);
  endtask

  // once STATUS[1] is clear the sensor's input holds SENS_CFG
  task automatic check_sensor_config(input int settle);
    logic [31:0] status;
    logic [31:0] data;
    int waited;
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited = waited + 1;
    end while (status[1] !== 1'b0 && waited < settle);
    if (status[1] !== 1'b0) begin
      fail($sformatf("STATUS[1] stayed high through %0d reads", settle));
    end
    reg_read(REG_SENS_CFG, data);
    if (data[31:4] !== 28'h0 || cfg_now !== data[3:0]) begin
      fail($sformatf("SENS_CFG reads %08h with STATUS[1] clear, but the sensor's input is %0h", data, cfg_now));
    end
  endtask

  logic [3:0] config_value = 4'h0;

  // a write, and its transfer, which ends within 55 ns of the ack unless a reset comes between
  task automatic write_config(input logic [3:0] value);
    int first_resets;
    longint acked;
    cfg_legal[value] = 1'b1;
    config_value = value;
    first_resets = resets_seen;
    reg_write_word(REG_SENS_CFG, {28'h0, value});
    acked = last_ack_cycle;
    while (cfg_now !== value && resets_seen == first_resets && cycle - acked < 200) begin
      @(negedge clk);
    end
    if (resets_seen == first_resets && (cfg_now !== value || (cycle - acked) * period_ns > 60.0)) begin
      fail($sformatf("the sensor's input reached %0h %0d cycles after the ack of its write", value, cycle - acked));
    end
  endtask

  function automatic logic [7:0] droop_for(input logic [11:0] temperature_value);
    return temperature_value[7:0] ^ {temperature_value[11:8], temperature_value[11:8]} ^ 8'h5a;
  endfunction

  task automatic set_codes(input logic [11:0] value);
    temperature = value;
    droop = droop_for(value);
  endtask

  task automatic check_codes(input bit exact);
    logic [31:0] data;
    reg_read(REG_SENS_CODES, data);
    if (data[30:20] !== 11'h0) begin
      fail($sformatf("SENS_CODES reads %08h, with bits [30:20] set", data));
    end
    if (data[31] !== 1'b1) begin
      if (exact || data !== 32'h0) begin
        fail($sformatf("SENS_CODES reads %08h without its valid bit", data));
      end
    end else if (data[19:12] !== droop_for(data[11:0])) begin
      fail($sformatf("SENS_CODES reads temperature %03h with droop %02h, which were never launched together",
                     data[11:0], data[19:12]));
    end else if (exact && (data[11:0] !== temperature || data[19:12] !== droop)) begin
      fail($sformatf("SENS_CODES reads %03h %02h, the sensor launched %03h %02h", data[11:0], data[19:12],
                     temperature, droop));
    end
  endtask

  // end of a run

  // the counters match the bench's own count of the answers since the last core reset
  task automatic check_counters();
    logic [31:0] data;
    int misses;
    int hits;
    drain();
    reg_read(REG_LOOKUPS, data);
    if (data != answered) begin
      fail($sformatf("LOOKUPS reads %0d, the bench saw %0d answers since reset", data, answered));
    end
    reg_read(REG_UPDATES, data);
    if (data != updates_accepted) begin
      fail($sformatf("UPDATES reads %0d, the bench sent %0d since reset", data, updates_accepted));
    end
    misses = answered_from[SOURCE_WRITEBACK] + answered_from[SOURCE_MEMORY];
    reg_read(REG_MISSES, data);
    if (data != misses) begin
      fail($sformatf("MISSES reads %0d, the bench saw %0d answers from the writeback queue or memory", data, misses));
    end
    hits = answered_from[SOURCE_CACHE] + answered_from[SOURCE_VICTIM];
    reg_read(REG_HITS, data);
    if (data != hits) begin
      fail($sformatf("HITS reads %0d, the bench saw %0d answers from the cache or a victim buffer", data, hits));
    end
    reg_read(REG_RSP_DROP, data);
    if (data < drops_expected || data > drops_expected + drops_unsure) begin
      fail($sformatf("RSP_DROP reads %0d, the bench expected %0d to %0d", data, drops_expected,
                     drops_expected + drops_unsure));
    end
  endtask

  task automatic final_checks();
    logic [31:0] data;
    case_name = "final counters";
    check_counters();
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h", data));
    end
    case_name = "final sensor";
    check_sensor_config(200);
    if (cfg_illegal != 0) begin
      fail($sformatf("the sensor saw %0d configuration values that were never written, last %0h", cfg_illegal,
                     cfg_illegal_value));
    end
  endtask

  task automatic finish_bench();
    $display("bench: test %s seed %0d, %0d cycles, %0d requests, %0d answers, longest latency %0d cycles",
             test_name, seed, cycle, requests_accepted, answered, longest_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // workload

  task automatic run_workload();
    longint first_count;
    longint first_cycle;
    int hits_before;
    int answers_before;
    int hits;
    int answers;
    real rate;
    case_name = "workload warm-up";
    for (int slot = 0; slot < 8; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        update(index_of(group, slot), remote_record());
      end
    end
    wait_sent();

    case_name = "workload";
    generator = GEN_WORKLOAD;
    gen_update_percent = 50;
    gen_invalid_percent = 12;
    gen_gap_percent = 0;
    wait_cycles(500);
    first_count = requests_accepted;
    first_cycle = cycle;
    hits_before = answered_from[SOURCE_CACHE] + answered_from[SOURCE_VICTIM];
    answers_before = answered;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    wait_cycles(20000);
    rate = 1000.0 * (requests_accepted - first_count) / (cycle - first_cycle);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE lookups_per_kcycle %0.1f", rate);
    hits = answered_from[SOURCE_CACHE] + answered_from[SOURCE_VICTIM] - hits_before;
    answers = answered - answers_before;
    $display("workload: %0d requests in %0d cycles, %0d LOOKUPs answered, %0d of them hits (%0d%%)",
             requests_accepted - first_count, cycle - first_cycle, answers, hits, 100 * hits / (answers > 0 ? answers : 1));
    generator = GEN_NONE;
    drain();

    case_name = "idle";
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(2100);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // collisions

  // eight lines in a fresh set, the first with the given record
  task automatic fill_set(input int group, input logic [12:0] first_record);
    update(index_of(group, 0), first_record);
    for (int slot = 1; slot < 8; slot++) begin
      update(index_of(group, slot), remote_record());
    end
  endtask

  // update new lines into the set until the probe finds line 0 outside the cache
  task automatic evict_first(input int group, input int tries, output int next_slot);
    int source;
    next_slot = 8;
    source = SOURCE_CACHE;
    while (source == SOURCE_CACHE && next_slot < 8 + tries) begin
      update(index_of(group, next_slot), remote_record());
      next_slot = next_slot + 1;
      probe(index_of(group, 0), SOURCE_ANY, source);
    end
    if (source == SOURCE_CACHE) begin
      fail($sformatf("line %0d stayed in the cache through %0d allocations in its set", index_of(group, 0), tries));
    end
  endtask

  // sixteen reads that use every credit while the controller keeps them
  task automatic use_all_credits();
    int first_reads;
    drain();
    u_memory.hold_credits = 1'b1;
    first_reads = u_memory.reads;
    for (int count = 0; count < MC_CREDITS; count++) begin
      lookup(fresh_line());
    end
    wait_answered();
    wait_cycles(20);
    if (u_memory.reads - first_reads != MC_CREDITS || u_memory.block_credits != 0) begin
      fail($sformatf("%0d reads left with the credits held, expected %0d", u_memory.reads - first_reads, MC_CREDITS));
    end
  endtask

  task automatic release_credits();
    u_memory.hold_credits = 1'b0;
  endtask

  task automatic check_memory(input int index, input logic [12:0] record);
    if (u_memory.checking && memory[index] !== record) begin
      fail($sformatf("memory holds %s for line %0d, expected %s", record_text(memory[index]), index, record_text(record)));
    end
  endtask

  task automatic case_hit_latency();
    int group;
    int source;
    case_name = "hit latency";
    group = fresh_group();
    update(index_of(group, 0), remote_record());
    drain();
    probe(index_of(group, 0), SOURCE_CACHE, source);
    $display("FIGURE hit_latency_cycles %0d", watched_latency);
    if (watched_latency > HIT_LATENCY) begin
      fail($sformatf("a hit in an idle block took %0d cycles, more than %0d", watched_latency, HIT_LATENCY));
    end
  endtask

  task automatic case_r1_written();
    int group;
    int next_slot;
    int line;
    case_name = "R1 old victim written";
    group = fresh_group();
    line = index_of(group, 0);
    fill_set(group, {OWNED, 3'd3, 8'h00});
    evict_first(group, 8, next_slot);
    drain();
    check_memory(line, {OWNED, 3'd3, 8'h00});
    update(line, 13'h0);
    lookup(line);
    drain();
    check_memory(line, 13'h0);
    lookup_from(line, SOURCE_MEMORY);
    drain();
  endtask

  task automatic case_r1_writeback_queue();
    int group;
    int next_slot;
    int line;
    case_name = "R1 old victim in the writeback queue";
    group = fresh_group();
    line = index_of(group, 0);
    use_all_credits();
    fill_set(group, {OWNED, 3'd3, 8'h00});
    evict_first(group, 8, next_slot);
    update(line, 13'h0);
    lookup(line);
    wait_answered();
    wait_cycles(40);
    lookup_from(line, SOURCE_WRITEBACK);
    wait_answered();
    release_credits();
    drain();
    check_memory(line, 13'h0);
    lookup_from(line, SOURCE_MEMORY);
    drain();
  endtask

  task automatic case_r1_victim_buffer();
    int group;
    int next_slot;
    int line;
    int filler;
    int source;
    case_name = "R1 old victim in the victim buffer";
    group = fresh_group();
    while (bank_of(group) != 0) begin
      group = fresh_group();
    end
    line = index_of(group, 0);
    use_all_credits();
    // fill the writeback queue from the other banks, so that bank 0 keeps its victims
    for (int count = 0; count < WB_DEPTH; count++) begin
      do begin
        filler = fresh_line();
      end while (bank_of(filler) == 0);
      update(filler, 13'h0);
    end
    wait_sent();
    wait_cycles(60);
    fill_set(group, {OWNED, 3'd3, 8'h00});
    evict_first(group, 3, next_slot);
    probe(line, SOURCE_VICTIM, source);
    update(line, 13'h0);
    wait_sent();
    wait_cycles(20);
    lookup_from(line, SOURCE_VICTIM);
    wait_answered();
    release_credits();
    drain();
    check_memory(line, 13'h0);
    lookup_from(line, SOURCE_MEMORY);
    drain();
  endtask

  task automatic case_r2();
    int gaps_first [8];
    int gaps_second [4];
    int line;
    gaps_first = '{0, 1, 3, 8, 30, 58, 62, 70};
    gaps_second = '{0, 1, 4, 20};
    for (int invalid = 0; invalid < 2; invalid++) begin
      case_name = invalid ? "R2 LOOKUP, UPDATE to invalid, LOOKUP" : "R2 LOOKUP, UPDATE, LOOKUP";
      for (int first = 0; first < 8; first++) begin
        for (int second = 0; second < 4; second++) begin
          line = fresh_line();
          lookup_from(line, SOURCE_MEMORY);
          pause(gaps_first[first]);
          update(line, invalid ? 13'h0 : {OWNED, 3'd5, 8'h20});
          pause(gaps_second[second]);
          lookup(line);
        end
      end
      drain();
    end
  endtask

  // a victim of the line that reaches the tracker around the cycle when its older entry is sent
  task automatic case_c2();
    int group;
    int line;
    int next_slot;
    int first_writes;
    int replaced;
    int both;
    replaced = 0;
    both = 0;
    case_name = "C2 victim meets the writeback being sent";
    for (int offset = 0; offset < 24; offset++) begin
      group = fresh_group();
      line = index_of(group, 0);
      use_all_credits();
      fill_set(group, {OWNED, 3'd5, 8'h00});
      evict_first(group, 8, next_slot);
      first_writes = u_memory.writes_of[line];
      update(line, 13'h0);
      wait_sent();
      wait_cycles(offset);
      release_credits();
      drain();
      check_memory(line, 13'h0);
      lookup_from(line, SOURCE_MEMORY);
      if (u_memory.writes_of[line] - first_writes > 1) begin
        both = both + 1;
      end else begin
        replaced = replaced + 1;
      end
    end
    drain();
    note($sformatf("the older record was replaced at %0d offsets and sent ahead at %0d", replaced, both));
  endtask

  // LOOKUPs that match writeback entries while the queue is being sent
  task automatic case_c3();
    int group [2];
    case_name = "C3 LOOKUP answered from the writeback queue while it sends";
    for (int offset = 0; offset < 16; offset++) begin
      group[0] = fresh_group();
      group[1] = fresh_group();
      use_all_credits();
      for (int half = 0; half < 2; half++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          update(index_of(group[half], slot), remote_record());
        end
      end
      wait_sent();
      wait_cycles(30);
      release_credits();
      pause(offset);
      for (int slot = 0; slot < 8; slot++) begin
        lookup(index_of(group[0], slot));
        lookup(index_of(group[1], slot));
      end
      drain();
    end
  endtask

  // a second victim of the line in writeback entry 16 arrives while no write can leave. entries 0
  // and 1 are sent before it, so a victim that missed entry 16 would take entry 0.
  task automatic case_victim_replaces_entry_16();
    int line;
    int first_writes;
    int first_line_writes;
    logic [12:0] first_record;
    logic [12:0] second_record;
    case_name = "victim replaces the record queued in writeback entry 16";
    use_all_credits();
    for (int count = 0; count < 16; count++) begin
      update(fresh_line(), {INVALID, 3'(count), 8'(count * 19 + 2)});
    end
    wait_sent();
    wait_cycles(40);
    line = fresh_line();
    first_record = {INVALID, 3'd1, 8'h16};
    second_record = {INVALID, 3'd2, 8'h61};
    first_line_writes = u_memory.writes_of[line];
    update(line, first_record);
    wait_sent();
    wait_cycles(40);

    first_writes = u_memory.writes;
    u_memory.credits_let_through = 2;
    wait_cycles(60);
    if (u_memory.writes - first_writes != 2 || u_memory.writes_of[line] != first_line_writes) begin
      fail($sformatf("%0d writes left for two credits, %0d of them of the line in entry 16, expected 2 and 0",
                     u_memory.writes - first_writes, u_memory.writes_of[line] - first_line_writes));
    end

    update(line, second_record);
    wait_sent();
    wait_cycles(40);
    lookup_from(line, SOURCE_WRITEBACK);
    wait_answered();
    release_credits();
    drain();
    if (u_memory.writes_of[line] - first_line_writes != 1) begin
      fail($sformatf("%0d writes of the line reached memory, expected one with the newest record",
                     u_memory.writes_of[line] - first_line_writes));
    end
    check_memory(line, second_record);
    lookup_from(line, SOURCE_MEMORY);
    drain();
  endtask

  // a writeback waits for the read of its line that was accepted before it
  task automatic case_read_before_writeback();
    int line;
    case_name = "writeback behind an earlier read of the line";
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      use_all_credits();
      line = fresh_line();
      lookup_from(line, SOURCE_MEMORY);
      pause(repeat_count * 3);
      update(line, 13'h0);
      pause(20);
      lookup(line);
      wait_sent();
      wait_cycles(30);
      lookup_from(line, SOURCE_WRITEBACK);
      wait_sent();
      wait_cycles(10);
      release_credits();
      drain();
      check_memory(line, 13'h0);
    end
  endtask

  // the sequences of the protocol models' counterexamples, with memory holding invalid for X

  task automatic start_clean_line(input int line);
    memory[line] = 13'h0;
    current[line] = 13'h0;
  endtask

  // the eviction of line 0 of the set by the UPDATEs of lines 1 to 8
  task automatic evict_by_eight(input int group);
    for (int slot = 1; slot < 9; slot++) begin
      update(index_of(group, slot), remote_record());
    end
  endtask

  task automatic use_credits_but(input int spare);
    drain();
    u_memory.hold_credits = 1'b1;
    for (int count = 0; count < MC_CREDITS - spare; count++) begin
      lookup(fresh_line());
    end
    wait_sent();
    wait_cycles(30);
  endtask

  task automatic case_model_r2();
    int group;
    int line;
    case_name = "model counterexample R2, LOOKUP, UPDATE owned(5), eviction, LOOKUP";
    group = fresh_group();
    line = index_of(group, 0);
    start_clean_line(line);
    u_memory.read_latency = 300;
    lookup_from(line, SOURCE_MEMORY);
    pause(2);
    update(line, {OWNED, 3'd5, 8'h00});
    pause(5);
    evict_by_eight(group);
    pause(10);
    lookup(line);
    drain();
    u_memory.read_latency = MEMORY_LATENCY;

    case_name = "model counterexample R2, memory owned(3), LOOKUP, UPDATE invalid, LOOKUP";
    group = fresh_group();
    line = index_of(group, 0);
    start_clean_line(line);
    update(line, {OWNED, 3'd3, 8'h00});
    evict_by_eight(group);
    drain();
    check_memory(line, {OWNED, 3'd3, 8'h00});
    u_memory.read_latency = 300;
    lookup_from(line, SOURCE_MEMORY);
    pause(2);
    update(line, 13'h0);
    pause(8);
    lookup(line);
    drain();
    u_memory.read_latency = MEMORY_LATENCY;
  endtask

  task automatic case_model_c2();
    int group;
    int line;
    for (int offset = 0; offset < 16; offset++) begin
      case_name = $sformatf("model counterexample C2, one credit %0d cycles after the last UPDATE", offset);
      group = fresh_group();
      line = index_of(group, 0);
      start_clean_line(line);
      use_credits_but(1);
      lookup_from(line, SOURCE_MEMORY);
      pause(2);
      update(line, {INVALID, 3'd1, 8'h11});
      pause(4);
      update(line, {OWNED, 3'd6, 8'h00});
      pause(5);
      evict_by_eight(group);
      wait_sent();
      wait_cycles(offset);
      u_memory.credits_let_through = 1;
      wait_cycles(40);
      release_credits();
      drain();
      check_memory(line, {OWNED, 3'd6, 8'h00});
      lookup_from(line, SOURCE_MEMORY);
    end
    drain();
  endtask

  task automatic case_model_c3();
    int group;
    int line;
    int release_cycles [3];
    release_cycles = '{30, 40, 100};
    for (int round = 0; round < 3; round++) begin
      case_name = $sformatf("model counterexample C3, credits back %0d cycles after the eviction", release_cycles[round]);
      group = fresh_group();
      line = index_of(group, 0);
      start_clean_line(line);
      use_credits_but(1);
      update(line, {INVALID, 3'd1, 8'h11});
      wait_sent();
      while (u_memory.block_credits > 0) begin
        @(negedge clk);
      end
      update(line, {INVALID, 3'd2, 8'h22});
      wait_sent();
      wait_cycles(30);
      lookup_from(line, SOURCE_WRITEBACK);
      pause(1);
      update(line, {OWNED, 3'd7, 8'h00});
      pause(5);
      evict_by_eight(group);
      wait_sent();
      wait_cycles(release_cycles[round]);
      release_credits();
      drain();
      check_memory(line, {OWNED, 3'd7, 8'h00});
      lookup_from(line, SOURCE_MEMORY);
    end
    drain();
  endtask

  task automatic run_collisions();
    case_hit_latency();
    case_r1_written();
    case_r1_writeback_queue();
    case_r1_victim_buffer();
    case_r2();
    case_c2();
    case_c3();
    case_victim_replaces_entry_16();
    case_read_before_writeback();
    case_model_r2();
    case_model_c2();
    case_model_c3();
  endtask

  // credits

  task automatic case_r3();
    int lines [200];
    case_name = "R3 UPDATEs after reset";
    for (int count = 0; count < 200; count++) begin
      lines[count] = fresh_line();
      update(lines[count], remote_record());
    end
    for (int count = 0; count < 200; count++) begin
      lookup(lines[count]);
      if (count % 4 == 0) begin
        lookup(fresh_line());
      end
    end
    drain();
  endtask

  task automatic case_r11();
    int first_writes;
    int line;
    case_name = "R11 isolated writes from an idle block";
    first_writes = u_memory.writes;
    for (int count = 0; count < 40; count++) begin
      line = fresh_line();
      update(line, 13'h0);
      wait_sent();
      wait_cycles(150);
      check_memory(line, 13'h0);
    end
    if (u_memory.writes - first_writes != 40) begin
      fail($sformatf("%0d writes reached memory, expected 40", u_memory.writes - first_writes));
    end
    lookup_from(fresh_line(), SOURCE_MEMORY);
    drain();
  endtask

  // the block may send sixteen commands after reset before any credit returns, and no more
  task automatic case_credit_count(input string name);
    int first_reads;
    case_name = name;
    u_memory.hold_credits = 1'b1;
    first_reads = u_memory.reads;
    for (int count = 0; count < 24; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(200);
    if (u_memory.reads - first_reads != MC_CREDITS) begin
      fail($sformatf("%0d reads left while the controller kept its credits, expected %0d",
                     u_memory.reads - first_reads, MC_CREDITS));
    end
    release_credits();
    drain();
  endtask

  task automatic case_r7();
    case_name = "R7 reset with credits used and reads outstanding";
    u_memory.hold_credits = 1'b1;
    u_memory.read_latency = 400;
    for (int count = 0; count < 30; count++) begin
      lookup(fresh_line());
    end
    wait_sent();
    wait_cycles(40);
    fork
      pulse_core_reset(0.3);
      begin
        @(posedge rst_n);
        @(negedge clk);
        u_memory.inject(6'd5, 13'h1abc);
        drops_unsure = drops_unsure + 1;
      end
    join
    u_memory.hold_credits = 1'b0;
    u_memory.read_latency = MEMORY_LATENCY;
    wait_ready();
    case_name = "R7 stale responses after reset";
    u_memory.inject(6'd0, 13'h0aaa);
    wait_cycles(3);
    u_memory.inject(6'd7, 13'h1555);
    drops_expected = drops_expected + 2;
    wait_cycles(20);
    case_credit_count("C1 credits after a reset with credits outstanding");
    case_name = "R7 misses after reset";
    for (int count = 0; count < 40; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end

    // entries above the table's depth, while entries 24 and 31 of their low five bits wait
    case_name = "responses naming entries beyond the table";
    wait_sent();
    wait_cycles(30);
    u_memory.inject(6'(TRACKER_ENTRIES), 13'h0f0f);
    wait_cycles(3);
    u_memory.inject(6'd63, 13'h10f0);
    drops_expected = drops_expected + 2;
    drain();
  endtask

  // credits come back one at a time with gaps while commands wait, so the counter sits at zero
  // and one, and no command may leave without a credit
  task automatic case_credit_trickle();
    case_name = "credits returned one at a time";
    use_all_credits();
    for (int count = 0; count < 24; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
      update(fresh_line(), {INVALID, 3'(count), 8'(count + 100)});
    end
    wait_sent();
    for (int count = 0; count < 60; count++) begin
      u_memory.credits_let_through = 1;
      wait_cycles(1 + below(7));
    end
    release_credits();
    drain();
  endtask

  // entry 36 has sent its read and been answered, so a second response naming it is dropped
  task automatic case_stale_response();
    int first_reads;
    logic [31:0] first_drops;
    logic [31:0] data;
    case_name = "second response to entry 36";
    drain();
    first_reads = u_memory.entry_reads[36];
    u_memory.read_latency = 300;
    for (int count = 0; count < 40; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    drain();
    u_memory.read_latency = MEMORY_LATENCY;
    if (u_memory.entry_reads[36] == first_reads) begin
      fail("entry 36 sent no read while 40 misses were in flight");
    end
    reg_read(REG_RSP_DROP, first_drops);
    u_memory.inject(6'd36, 13'h0b6d);
    drops_expected = drops_expected + 1;
    wait_cycles(30);
    reg_read(REG_RSP_DROP, data);
    if (data != first_drops + 1) begin
      fail($sformatf("RSP_DROP went from %0d to %0d for one response to an entry that was answered",
                     first_drops, data));
    end
    drain();
  endtask

  task automatic run_credits();
    case_r3();
    case_credit_trickle();
    case_credit_count("C1 credits after power-up");
    case_r11();
    case_stale_response();
    case_r7();
  endtask

  // full tables

  task automatic case_r4();
    case_name = "R4 burst of misses with ha_rsp_ready low";
    ready_percent = 0;
    for (int count = 0; count < 120; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    wait_cycles(200);
    ready_percent = 100;
    drain();
  endtask

  task automatic case_tracker_full();
    case_name = "tracker full with slow memory";
    u_memory.read_latency = 300;
    for (int count = 0; count < 100; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    drain();
    u_memory.read_latency = MEMORY_LATENCY;
  endtask

  task automatic case_c4();
    int hit_lines [48];
    int miss_line;
    longint raised;
    int group;
    case_name = "C4 hits against a completed miss";
    for (int count = 0; count < 48; count++) begin
      do begin
        group = fresh_group();
      end while (bank_of(group) == 0);
      hit_lines[count] = index_of(group, 0);
      update(hit_lines[count], remote_record());
    end
    drain();
    ready_percent = 0;
    miss_line = fresh_line();
    while (bank_of(miss_line) != 0) begin
      miss_line = fresh_line();
    end
    watched_txn = -1;
    lookup_watched(miss_line, SOURCE_MEMORY);
    for (int count = 0; count < 400; count++) begin
      lookup_from(hit_lines[count % 48], SOURCE_CACHE);
    end
    wait_cycles(120);
    raised = cycle;
    ready_percent = 100;
    while (watched_txn < 0 && cycle - raised < 100) begin
      @(negedge clk);
    end
    if (watched_txn < 0 || cycle - raised > 12) begin
      fail($sformatf("the completed miss waited %0d cycles behind a stream of hits", cycle - raised));
    end
    drain();
  endtask

  // records of UPDATEs to invalid keep their owner and presence bits, so every queued write differs
  task automatic case_writeback_full();
    int lines [48];
    logic [12:0] records [48];
    case_name = "writeback queue full";
    use_all_credits();
    for (int count = 0; count < 48; count++) begin
      lines[count] = fresh_line();
      records[count] = {INVALID, 3'(count), 8'(count * 37 + 1)};
    end
    for (int count = 0; count < 24; count++) begin
      update(lines[count], records[count]);
    end
    wait_sent();
    wait_cycles(80);
    for (int count = 0; count < 24; count++) begin
      lookup_from(lines[count], SOURCE_WRITEBACK);
    end
    wait_answered();
    case_name = "writeback queue and victim buffers full";
    for (int count = 24; count < 48; count++) begin
      update(lines[count], records[count]);
    end
    for (int count = 47; count >= 0; count--) begin
      lookup(lines[count]);
    end
    wait_cycles(300);
    release_credits();
    drain();
    for (int count = 0; count < 48; count++) begin
      check_memory(lines[count], records[count]);
      lookup_from(lines[count], SOURCE_MEMORY);
    end
    drain();
  endtask

  task automatic case_bank_queue_full();
    int group;
    case_name = "bank queue full behind one set";
    group = fresh_group();
    for (int count = 0; count < 64; count++) begin
      update(index_of(group, count % SLOTS), count % 5 == 4 ? 13'h0 : remote_record());
      if (count % 3 == 0) begin
        lookup(index_of(group, (count * 7) % SLOTS));
      end
    end
    drain();
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup(index_of(group, slot));
    end
    drain();
  endtask

  // with credits back within 10 cycles the channel carries one command a cycle. reads and writes
  // wait in equal numbers, the writeback queue full, while the controller keeps its credits, and
  // then leave in turn as the credits return.
  task automatic case_command_rate(input int delay);
    int first_commands;
    longint first_cycle;
    int waited;
    case_name = $sformatf("one command a cycle with credits back after %0d cycles", delay);
    use_all_credits();
    u_memory.credit_delay = delay;
    for (int count = 0; count < WB_DEPTH; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
      update(fresh_line(), {INVALID, 3'(count), 8'(count)});
    end
    wait_sent();
    wait_cycles(60);
    first_commands = u_memory.reads + u_memory.writes;
    release_credits();
    waited = 0;
    while (u_memory.reads + u_memory.writes == first_commands && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
    first_cycle = cycle;
    while (u_memory.reads + u_memory.writes < first_commands + 2 * WB_DEPTH && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    note($sformatf("%0d waiting commands left in %0d cycles", 2 * WB_DEPTH, cycle - first_cycle + 1));
    if (cycle - first_cycle + 1 > 2 * WB_DEPTH + 1) begin
      fail($sformatf("%0d waiting commands took %0d cycles on the memory channel", 2 * WB_DEPTH, cycle - first_cycle + 1));
    end
    drain();
    u_memory.credit_delay = CREDIT_DELAY;
  endtask

  // every in-flight entry waits for memory while all four banks hold miss reports, and one entry
  // is freed at a time, so the new reads come from the banks in turn
  task automatic case_miss_rotation();
    logic [2:0] command;
    int previous;
    case_name = "miss reports of four banks taken in turn";
    drain();
    u_memory.hold_responses = 1'b1;
    for (int count = 0; count < TRACKER_ENTRIES; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(80);
    for (int count = 0; count < 12; count++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_from(fresh_line_in(bank), SOURCE_MEMORY);
      end
    end
    wait_sent();
    wait_cycles(100);
    u_memory.command_log.delete();
    u_memory.logging = 1'b1;
    for (int count = 0; count < 16; count++) begin
      u_memory.responses_let_through = 1;
      wait_cycles(40);
    end
    u_memory.logging = 1'b0;
    u_memory.hold_responses = 1'b0;
    u_memory.responses_let_through = 0;
    if (u_memory.command_log.size() != 16) begin
      fail($sformatf("%0d commands left while 16 entries were freed one at a time", u_memory.command_log.size()));
    end
    previous = -1;
    while (u_memory.command_log.size() > 0) begin
      command = u_memory.command_log.pop_front();
      if (command[2]) begin
        fail($sformatf("a write of bank %0d left while only reads were waiting", command[1:0]));
      end else if (previous >= 0 && command[1:0] != (previous + 1) % 4) begin
        fail($sformatf("a read of bank %0d followed one of bank %0d, with miss reports of every bank waiting",
                       command[1:0], previous));
        u_memory.command_log.delete();
      end
      previous = command[1:0];
    end
    drain();
  endtask

  // the writebacks in entries 16 and 19 wait behind unsent reads of their lines while the picker
  // sends the rest of a full queue, and it meets both again when it wraps. reads and writebacks
  // take turns meanwhile.
  task automatic case_blocked_writebacks();
    int first_line;
    int second_line;
    int lines [WB_DEPTH];
    logic [12:0] records [WB_DEPTH];
    int first_entry_reads [64];
    int writes;
    case_name = "writebacks behind unsent reads with both tables full";
    use_all_credits();
    for (int count = 0; count < 23; count++) begin
      lookup_from(fresh_line_outside(3), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(40);
    first_line = fresh_line_in(3);
    lookup_from(first_line, SOURCE_MEMORY);
    wait_sent();
    wait_cycles(20);
    for (int count = 0; count < 7; count++) begin
      lookup_from(fresh_line_outside(3), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(40);
    second_line = fresh_line_in(3);
    lookup_from(second_line, SOURCE_MEMORY);
    for (int count = 32; count < TRACKER_ENTRIES; count++) begin
      lookup_from(fresh_line_outside(3), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(40);
    for (int slot = 0; slot < WB_DEPTH; slot++) begin
      lines[slot] = slot == 16 ? first_line : (slot == 19 ? second_line : fresh_line_in(3));
      records[slot] = {INVALID, 3'(slot), 8'(slot * 29 + 3)};
      update(lines[slot], records[slot]);
    end
    wait_sent();
    wait_cycles(200);
    u_memory.command_log.delete();
    u_memory.logging = 1'b1;
    first_entry_reads = u_memory.entry_reads;
    release_credits();
    drain();
    u_memory.logging = 1'b0;

    // with the credits held, every in-flight entry took a miss, so each sends exactly one read
    for (int entry = 0; entry < 64; entry++) begin
      if (u_memory.entry_reads[entry] - first_entry_reads[entry] != (entry < TRACKER_ENTRIES ? 1 : 0)) begin
        fail($sformatf("entry %0d sent %0d reads with the in-flight table full", entry,
                       u_memory.entry_reads[entry] - first_entry_reads[entry]));
      end
    end

    writes = 0;
    for (int count = 0; count < 16 && count < u_memory.command_log.size(); count++) begin
      writes = writes + u_memory.command_log[count][2];
    end
    note($sformatf("%0d of the first 16 commands were writes", writes));
    if (writes < 6) begin
      fail($sformatf("%0d of the first 16 commands were writes, with 30 writebacks free to go", writes));
    end
    u_memory.command_log.delete();
    for (int slot = 0; slot < WB_DEPTH; slot++) begin
      check_memory(lines[slot], records[slot]);
      lookup_from(lines[slot], SOURCE_MEMORY);
    end
    drain();
  endtask

  // the victim of a line whose read is unsent waits while the writeback queue is full, and is
  // applied once the first writeback leaves. its writeback must still follow the read.
  task automatic case_victim_waits_behind_read();
    int line;
    logic [12:0] record;
    case_name = "victim waiting for a writeback entry behind an unsent read of its line";
    use_all_credits();
    for (int count = 0; count < 20; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    line = fresh_line();
    lookup_from(line, SOURCE_MEMORY);
    wait_sent();
    wait_cycles(20);
    for (int count = 0; count < WB_DEPTH; count++) begin
      update(fresh_line(), {INVALID, 3'(count), 8'(count * 41 + 7)});
    end
    wait_sent();
    wait_cycles(60);
    record = {INVALID, 3'd5, 8'h5a};
    update(line, record);
    wait_sent();
    wait_cycles(60);
    release_credits();
    drain();
    check_memory(line, record);
  endtask

  // in-flight entries 6, 19, 24, 40 and 44 hold unsent reads whose lines' victims take writeback
  // entries 0 to 4. those five writebacks are the only ones queued, so any of them that is not
  // held would leave ahead of its read.
  task automatic case_blocked_spread();
    int targets [5] = '{6, 19, 24, 40, 44};
    int lines [5];
    logic [12:0] records [5];
    int entry;
    case_name = "writebacks behind unsent reads in entries 6, 19, 24, 40 and 44";
    use_all_credits();
    entry = 0;
    for (int target = 0; target < 5; target++) begin
      while (entry < targets[target]) begin
        lookup_from(fresh_line(), SOURCE_MEMORY);
        entry = entry + 1;
      end
      wait_sent();
      wait_cycles(40);
      lines[target] = fresh_line();
      lookup_from(lines[target], SOURCE_MEMORY);
      entry = entry + 1;
      wait_sent();
      wait_cycles(20);
    end
    while (entry < TRACKER_ENTRIES) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
      entry = entry + 1;
    end
    wait_sent();
    wait_cycles(40);
    for (int target = 0; target < 5; target++) begin
      records[target] = {INVALID, 3'(target + 4), 8'(target * 53 + 9)};
      update(lines[target], records[target]);
    end
    wait_sent();
    wait_cycles(60);
    release_credits();
    drain();
    for (int target = 0; target < 5; target++) begin
      if (u_memory.entry_line[targets[target]] != lines[target]) begin
        fail($sformatf("entry %0d read line %0d, expected line %0d", targets[target],
                       u_memory.entry_line[targets[target]], lines[target]));
      end
      check_memory(lines[target], records[target]);
      lookup_from(lines[target], SOURCE_MEMORY);
    end
    drain();
  endtask

  // the picker holds the read of in-flight entry 25 while no credit is free, and the victim of its
  // line arrives then. the read must still leave first, though a read was the last command.
  task automatic case_held_read();
    int first_reads;
    int line;
    logic [12:0] record;
    case_name = "writeback behind the read that the picker holds";
    drain();
    u_memory.read_latency = 1500;
    first_reads = u_memory.reads;
    for (int count = 0; count < 25; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(60);
    u_memory.hold_credits = 1'b1;
    for (int count = 0; count < 15; count++) begin
      update(fresh_line(), {INVALID, 3'(count), 8'(count + 7)});
    end
    wait_sent();
    wait_cycles(60);
    u_memory.read_latency = MEMORY_LATENCY;
    lookup_from(fresh_line(), SOURCE_MEMORY);
    wait_sent();
    wait_cycles(150);
    if (u_memory.reads - first_reads != 26 || u_memory.block_credits != 0) begin
      fail($sformatf("%0d reads and %0d credits left before the held read, expected 26 and 0",
                     u_memory.reads - first_reads, u_memory.block_credits));
    end
    line = fresh_line();
    record = {INVALID, 3'd6, 8'h5a};
    lookup_from(line, SOURCE_MEMORY);
    wait_sent();
    wait_cycles(30);
    update(line, record);
    wait_sent();
    wait_cycles(60);
    release_credits();
    drain();
    check_memory(line, record);
    lookup_from(line, SOURCE_MEMORY);
    drain();
  endtask

  // the picker holds in-flight entry 22 while no credit is free, with entry 23 also waiting. entry
  // 21 is then answered, freed and taken by a new miss, so the rotation must send 23 before it
  // comes back to 21.
  task automatic case_read_rotation();
    int first_reads;
    int expected [3] = '{22, 23, 21};
    case_name = "pending reads rotate in entry order";
    drain();
    u_memory.read_latency = 1500;
    first_reads = u_memory.reads;
    for (int count = 0; count < 21; count++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
    end
    wait_sent();
    wait_cycles(60);
    u_memory.hold_responses = 1'b1;
    u_memory.read_latency = MEMORY_LATENCY;
    lookup_from(fresh_line(), SOURCE_MEMORY);
    wait_sent();
    wait_cycles(60);

    // writebacks take every credit
    u_memory.hold_credits = 1'b1;
    for (int count = 0; count < MC_CREDITS; count++) begin
      update(fresh_line(), {INVALID, 3'(count), 8'(count * 13 + 5)});
    end
    wait_sent();
    wait_cycles(60);
    if (u_memory.reads - first_reads != 22 || u_memory.block_credits != 0) begin
      fail($sformatf("%0d reads and %0d credits left before the held reads, expected 22 and 0",
                     u_memory.reads - first_reads, u_memory.block_credits));
    end

    lookup_from(fresh_line(), SOURCE_MEMORY);
    lookup_from(fresh_line(), SOURCE_MEMORY);
    wait_sent();
    wait_cycles(30);
    u_memory.responses_let_through = 1;
    wait_cycles(60);
    lookup_from(fresh_line(), SOURCE_MEMORY);
    wait_sent();
    wait_cycles(30);

    u_memory.read_entry_log.delete();
    u_memory.logging = 1'b1;
    release_credits();
    wait_cycles(60);
    u_memory.logging = 1'b0;
    u_memory.command_log.delete();
    if (u_memory.read_entry_log.size() != 3) begin
      fail($sformatf("%0d reads left once the credits came back, expected 3", u_memory.read_entry_log.size()));
    end else begin
      note($sformatf("reads left for entries %0d, %0d, %0d", u_memory.read_entry_log[0], u_memory.read_entry_log[1],
                     u_memory.read_entry_log[2]));
      for (int position = 0; position < 3; position++) begin
        if (u_memory.read_entry_log[position] != expected[position]) begin
          fail($sformatf("reads left for entries %0d, %0d, %0d, expected %0d, %0d, %0d",
                         u_memory.read_entry_log[0], u_memory.read_entry_log[1], u_memory.read_entry_log[2],
                         expected[0], expected[1], expected[2]));
          break;
        end
      end
    end
    u_memory.read_entry_log.delete();
    u_memory.hold_responses = 1'b0;
    u_memory.responses_let_through = 0;
    drain();
  endtask

  task automatic run_full();
    case_miss_rotation();
    case_blocked_writebacks();
    case_victim_waits_behind_read();
    case_held_read();
    case_blocked_spread();
    case_read_rotation();
    case_command_rate(8);
    case_command_rate(10);
    case_r4();
    case_tracker_full();
    case_c4();
    case_writeback_full();
    case_bank_queue_full();
  endtask

  // ECC

  function automatic logic [31:0] inject_word(input int bank, input int way, input int bit0, input int bit1,
                                              input bit double);
    logic [31:0] word;
    word = 32'h0;
    word[0] = 1'b1;
    word[2:1] = bank;
    word[5:3] = way;
    word[11:6] = bit0;
    word[17:12] = bit1;
    word[18] = double;
    return word;
  endfunction

  function automatic int group_in_bank(input int bank);
    int group;
    group = fresh_group();
    while (bank_of(group) != bank) begin
      group = fresh_group();
    end
    return group;
  endfunction

  // an error in one way of a set, and the corrected set written back by the next UPDATE
  task automatic case_single_error(input int bank, input int way, input int bit_index);
    int group;
    int line;
    logic [31:0] count [5];
    logic [12:0] record;
    case_name = $sformatf("ECC single error, bank %0d way %0d bit %0d", bank, way, bit_index);
    group = group_in_bank(bank);
    line = index_of(group, 0);
    record = remote_record();
    reg_write_word(REG_ERR_INJECT, inject_word(bank, way, bit_index, 0, 1'b0));
    update(line, record);
    drain();
    reg_read(REG_ECC_CORRECTED, count[0]);
    lookup_from(line, SOURCE_CACHE);
    drain();
    reg_read(REG_ECC_CORRECTED, count[1]);
    lookup_from(line, SOURCE_CACHE);
    drain();
    reg_read(REG_ECC_CORRECTED, count[2]);
    update(line, record);
    drain();
    reg_read(REG_ECC_CORRECTED, count[3]);
    lookup_from(line, SOURCE_CACHE);
    drain();
    reg_read(REG_ECC_CORRECTED, count[4]);
    if (count[1] != count[0] + 1 || count[2] != count[1] + 1) begin
      fail($sformatf("ECC_CORRECTED went %0d, %0d, %0d over two reads of a set with a single error",
                     count[0], count[1], count[2]));
    end
    if (count[4] != count[3]) begin
      fail($sformatf("ECC_CORRECTED rose from %0d to %0d after the set was written back corrected", count[3], count[4]));
    end
  endtask

  // one corrected error in each way of a full set in turn, every line still readable
  task automatic case_every_way(input int bank);
    int group;
    logic [31:0] count_before;
    logic [31:0] count_after;
    case_name = $sformatf("ECC single error in every way, bank %0d", bank);
    group = group_in_bank(bank);
    for (int slot = 0; slot < 8; slot++) begin
      update(index_of(group, slot), remote_record());
    end
    drain();
    for (int way = 0; way < 8; way++) begin
      reg_write_word(REG_ERR_INJECT, inject_word(bank, way, (way * 7 + 3 + bank * 11) % 45, 0, 1'b0));
      update(index_of(group, way), current[index_of(group, way)]);
      drain();
      reg_read(REG_ECC_CORRECTED, count_before);
      for (int slot = 0; slot < 8; slot++) begin
        lookup_from(index_of(group, slot), SOURCE_CACHE);
      end
      drain();
      reg_read(REG_ECC_CORRECTED, count_after);
      if (count_after != count_before + 8) begin
        fail($sformatf("ECC_CORRECTED rose by %0d over eight reads of a set with an error in way %0d", count_after - count_before, way));
      end
    end
  endtask

  // bit numbers past the codeword flip nothing, and a second bit equal to the first flips one
  task automatic case_bit_numbers(input int bank);
    int group;
    int line;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int bit0 [4];
    int bit1 [4];
    bit double [4];
    int expected [4];
    bit0 = '{50, 7, 9, 31};
    bit1 = '{0, 7, 60, 47};
    double = '{1'b0, 1'b1, 1'b1, 1'b1};
    expected = '{0, 1, 1, 1};
    for (int round = 0; round < 4; round++) begin
      case_name = $sformatf("ECC injection of bits %0d and %0d, bank %0d", bit0[round], bit1[round], bank);
      group = group_in_bank(bank);
      line = index_of(group, 0);
      reg_write_word(REG_ERR_INJECT, inject_word(bank, 0, bit0[round], bit1[round], double[round]));
      update(line, remote_record());
      drain();
      reg_read(REG_ECC_CORRECTED, count_before);
      lookup_from(line, SOURCE_CACHE);
      drain();
      reg_read(REG_ECC_CORRECTED, count_after);
      if (count_after - count_before != expected[round]) begin
        fail($sformatf("ECC_CORRECTED rose by %0d, expected %0d", count_after - count_before, expected[round]));
      end
    end
  endtask

  // every bit number of the injector in one way after another, alone and as both bits of a pair.
  // numbers 0 to 44 give a corrected error at the next read, and 45 to 63 give none.
  task automatic case_every_bit(input int bank);
    int group;
    int way;
    logic [31:0] count;
    logic [31:0] expected;
    bit pending_error;
    case_name = $sformatf("ECC every injector bit, bank %0d", bank);
    group = group_in_bank(bank);
    for (int slot = 0; slot < 8; slot++) begin
      update(index_of(group, slot), remote_record());
    end
    drain();
    reg_read(REG_ECC_CORRECTED, expected);
    pending_error = 1'b0;
    for (int round = 0; round < 128; round++) begin
      way = round % 8;
      reg_write_word(REG_ERR_INJECT, inject_word(bank, way, round % 64, round % 64, round >= 64));
      update(index_of(group, 0), current[index_of(group, 0)]);
      lookup_from(index_of(group, way), SOURCE_CACHE);
      wait_answered();
      expected = expected + pending_error;
      pending_error = round % 64 < 45;
      expected = expected + pending_error;
      reg_read(REG_ECC_CORRECTED, count);
      if (count != expected) begin
        fail($sformatf("ECC_CORRECTED reads %0d after bit %0d%s in way %0d, expected %0d", count, round % 64,
                       round >= 64 ? " given twice" : "", way, expected));
        expected = count;
      end
    end
  endtask

  task automatic case_double_error(input int bank, input int bit0, input int bit1);
    int group;
    int line;
    logic [31:0] data;
    logic [31:0] first_log;
    case_name = $sformatf("R8 double error, bank %0d bits %0d and %0d", bank, bit0, bit1);
    group = group_in_bank(bank);
    line = index_of(group, 0);
    reg_write_word(REG_ECC_LOG, 32'h8000_0000);
    expect_register(REG_ECC_LOG, 32'h0, 32'h8000_0000);
    reg_write_word(REG_ERR_INJECT, inject_word(bank, 0, bit0, bit1, 1'b1));
    update(line, {OWNED, 3'd3, 8'h00});
    drain();
    poisoned_group[group] = 1'b1;
    lost[line] = 1'b1;
    lookup(line);
    drain();
    reg_read(REG_ECC_LOG, first_log);
    if (first_log[31] !== 1'b1 || first_log[9:8] !== bank || first_log[7:0] !== set_of(line) ||
        first_log[23:16] == 8'h0) begin
      fail($sformatf("ECC_LOG reads %08h after a double error in bank %0d set %0d", first_log, bank, set_of(line)));
    end
    for (int slot = 1; slot < 12; slot++) begin
      update(index_of(group, slot), remote_record());
    end
    drain();
    for (int slot = 0; slot < 12; slot++) begin
      lookup(index_of(group, slot));
    end
    drain();
    reg_read(REG_ECC_LOG, data);
    if (data[23:16] <= first_log[23:16] && first_log[23:16] != 8'hff) begin
      fail($sformatf("the poison count stayed at %0d over more reads of the set", data[23:16]));
    end
    reg_write_word(REG_ECC_LOG, 32'h8000_0000);
    expect_register(REG_ECC_LOG, 32'h0, 32'h8000_0000);
  endtask

  // every way poisoned: an UPDATE goes to memory, and its line is answered poisoned
  task automatic case_all_ways_poisoned(input int bank);
    int group;
    int line;
    logic [12:0] record;
    case_name = $sformatf("R8 every way poisoned, bank %0d", bank);
    group = group_in_bank(bank);
    poisoned_group[group] = 1'b1;
    for (int way = 0; way < 8; way++) begin
      reg_write_word(REG_ERR_INJECT, inject_word(bank, way, 2 + way, 20 + way, 1'b1));
      update(index_of(group, way), remote_record());
      drain();
      lost[index_of(group, way)] = 1'b1;
      lookup(index_of(group, way));
      drain();
    end
    line = index_of(group, 8);
    record = remote_record();
    update(line, record);
    wait_sent();
    lost[line] = 1'b1;
    lookup(line);
    drain();
    check_memory(line, record);
    lookup(line);
    for (int way = 0; way < 8; way++) begin
      lookup(index_of(group, way));
    end
    drain();
  endtask

  // the tree names a pair whose ways are both poisoned, so the walk takes the other half
  task automatic case_poisoned_pair(input int bank);
    int group;
    int first_writes;
    int line;
    case_name = $sformatf("pseudo-LRU walk around a poisoned pair, bank %0d", bank);
    group = group_in_bank(bank);
    for (int slot = 0; slot < 8; slot++) begin
      update(index_of(group, slot), remote_record());
    end
    drain();
    for (int way = 6; way < 8; way++) begin
      reg_write_word(REG_ERR_INJECT, inject_word(bank, way, 4, 30, 1'b1));
      update(index_of(group, 0), current[index_of(group, 0)]);
      drain();
      lost[index_of(group, way)] = 1'b1;
    end
    poisoned_group[group] = 1'b1;
    // touches of ways 5 then 0 leave p[0] on ways 4 to 7 and p[2] on the poisoned pair
    update(index_of(group, 5), current[index_of(group, 5)]);
    update(index_of(group, 0), current[index_of(group, 0)]);
    drain();
    line = index_of(group, 4);
    first_writes = u_memory.writes_of[line];
    update(index_of(group, 8), remote_record());
    drain();
    if (u_memory.writes_of[line] != first_writes + 1) begin
      fail($sformatf("the allocation did not evict way 4 (line %0d)", line));
    end
    check_memory(line, current[line]);
    for (int slot = 0; slot < 9; slot++) begin
      if (slot != 4) begin
        lookup(index_of(group, slot));
      end
    end
    drain();
  endtask

  task automatic run_ecc();
    for (int bank = 0; bank < 4; bank++) begin
      case_single_error(bank, 0, 13 + bank);
      case_every_way(bank);
      case_bit_numbers(bank);
      case_every_bit(bank);
      case_double_error(bank, 15, 30 + bank);
      case_double_error(bank, 2 + bank, 40 + bank);
      case_all_ways_poisoned(bank);
      case_poisoned_pair(bank);
    end
    case_single_error(1, 3, 0);
    case_single_error(2, 5, 12);
    case_single_error(3, 7, 37);
    case_single_error(0, 1, 44);
    case_double_error(3, 38, 44);
    case_double_error(0, 9, 2);
    case_name = "ECC reset clears poisoned sets";
    fork
      pulse_core_reset(0.2);
    join
    wait_ready();
    for (int group = 0; group < 64; group++) begin
      lookup(index_of(group, 0));
    end
    drain();
  endtask

  // register port

  task automatic run_regs();
    logic [31:0] data;
    logic [11:0] addresses [8];
    logic [31:0] values [8];
    case_name = "R5 register reads back to back";
    for (int count = 0; count < 5; count++) begin
      lookup(fresh_line());
    end
    for (int count = 0; count < 3; count++) begin
      update(fresh_line(), remote_record());
    end
    drain();
    write_config(4'h9);
    addresses = '{REG_ID, REG_LOOKUPS, 12'h100, REG_UPDATES, REG_SENS_CFG, REG_MISSES, 12'hffc, REG_HITS};
    values = '{ID_VALUE, 32'd5, 32'h0, 32'd3, 32'h9, 32'd5, 32'h0, 32'h0};
    for (int round = 0; round < 6; round++) begin
      reg_hold_after_ack = round % 3;
      for (int position = 0; position < 8; position++) begin
        expect_register(addresses[(position + round) % 8], values[(position + round) % 8],
                        addresses[(position + round) % 8] == REG_SENS_CFG ? 32'h0000_000f : 32'hffff_ffff);
      end
    end
    reg_hold_after_ack = 0;

    case_name = "registers read-only and status";
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_LOOKUPS, 32'h1234);
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff);
    expect_register(REG_LOOKUPS, 32'd5, 32'hffff_ffff);
    expect_register(REG_STATUS, 32'h1, 32'h1);
    for (int value = 1; value < 16; value++) begin
      write_config(value);
      expect_register(REG_SENS_CFG, value, 32'h0000_000f);
    end
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h1, 32'h3);
    check_sensor_config(200);

    case_name = "register port during traffic";
    generator = GEN_RANDOM;
    gen_hot_groups = 0;
    gen_bank_mask = 4'hf;
    ready_percent = 80;
    for (int count = 0; count < 40; count++) begin
      expect_register(REG_ID, ID_VALUE, 32'hffff_ffff);
      reg_read(REG_LOOKUPS, data);
      expect_register(12'h080 + 4 * count, 32'h0, 32'hffff_ffff);
    end
    generator = GEN_NONE;
    ready_percent = 100;
    drain();
  endtask

  // sensor

  task automatic run_sensor();
    logic [3:0] first;
    logic [3:0] second;
    case_name = "R9 configuration writes close together";
    for (int gap = 0; gap < 6; gap++) begin
      first = 4'h1 + gap;
      second = 4'hf - gap;
      write_config(first);
      wait_cycles(gap);
      write_config(second);
      check_sensor_config(200);
      if (cfg_now !== second) begin
        fail($sformatf("the sensor holds %0h after writes of %0h then %0h", cfg_now, first, second));
      end
    end

    case_name = "R9 configuration after a sensor reset";
    write_config(4'h6);
    fork
      pulse_sens_reset(0.4);
    join
    wait_cycles(3);
    write_config(4'h7);
    check_sensor_config(300);
    expect_register(REG_SENS_CFG, 32'h7, 32'hf);
    fork
      pulse_sens_reset(3.1);
    join
    check_sensor_config(300);
    expect_register(REG_SENS_CFG, 32'h7, 32'hf);

    case_name = "R9 configuration after a core reset";
    write_config(4'h5);
    fork
      pulse_core_reset(0.6);
    join
    wait_ready();
    check_sensor_config(300);

    case_name = "sensor codes";
    for (int round = 0; round < 6; round++) begin
      set_codes(random32());
      wait_cycles(260);
      check_codes(1'b1);
    end
    expect_register(REG_STATUS, 32'h5, 32'h5);

    case_name = "sensor codes while they change";
    fork
      begin
        for (int step = 0; step < 400; step++) begin
          #(1.01 + below(700) / 100.0);
          set_codes(random32());
        end
      end
      begin
        for (int read = 0; read < 80; read++) begin
          check_codes(1'b0);
          wait_cycles(below(20));
        end
      end
    join

    case_name = "droop alarm";
    for (int toggle = 0; toggle < 20; toggle++) begin
      wait_cycles(below(30));
      #(0.05 + below(85) / 100.0);
      alarm_level = ~alarm_level;
      if (trace) begin
        $display("trace %0d alarm %b at %0.3f ns", cycle, alarm_level, $realtime);
      end
      #0.2;
      if (droop_alarm !== alarm_level) begin
        fail($sformatf("droop_alarm is %b 200 ps after the sensor's alarm went %b", droop_alarm, alarm_level));
      end
    end
    alarm_level = 1'b0;
    wait_cycles(2);
  endtask

  // resets

  task automatic start_traffic(input logic [3:0] banks);
    generator = GEN_RANDOM;
    gen_hot_groups = 0;
    gen_bank_mask = banks;
    gen_update_percent = 45;
    gen_invalid_percent = 15;
    gen_gap_percent = 10;
    ready_percent = 85;
  endtask

  task automatic stop_traffic();
    generator = GEN_NONE;
    ready_percent = 100;
  endtask

  // a register read raised in the first cycle after rst_n rises finds the sweep still running
  task automatic read_status_after_reset();
    logic [31:0] data;
    @(posedge rst_n);
    @(negedge clk);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h straight after reset, with the sweep done", data));
    end
  endtask

  task automatic case_core_reset_alone();
    int line;
    int group;
    logic [12:0] record;
    case_name = "core reset alone in traffic";
    group = fresh_group();
    while (bank_of(group) != 3) begin
      group = fresh_group();
    end
    line = index_of(group, 0);
    record = other_record(memory[line]);
    update(line, record);
    drain();
    start_traffic(4'b0111);
    wait_cycles(600);
    fork
      pulse_core_reset(0.37);
      read_status_after_reset();
      begin
        @(posedge rst_n);
        @(negedge clk);
        u_memory.inject(6'd1, 13'h0123);
        drops_unsure = drops_unsure + 1;
      end
    join
    wait_ready();
    case_name = "R6 line of an idle bank after a core reset";
    lookup(line);
    wait_cycles(800);
    stop_traffic();
    check_counters();
    check_sensor_config(200);
  endtask

  task automatic case_sens_reset_alone();
    case_name = "sensor reset alone in traffic";
    write_config(4'ha);
    start_traffic(4'hf);
    wait_cycles(300);
    fork
      pulse_sens_reset(0.55);
      begin
        @(negedge sens_rst_n);
        wait_cycles(20);
        expect_register(REG_SENS_CODES, 32'h0, 32'hffff_ffff);
        expect_register(REG_STATUS, 32'h0, 32'h4);
        @(posedge sens_rst_n);
        @(negedge clk);
        write_config(4'hb);
      end
    join
    check_codes(1'b0);
    wait_cycles(300);
    stop_traffic();
    drain();
    check_sensor_config(200);
    expect_register(REG_SENS_CFG, 32'hb, 32'hf);
    wait_cycles(260);
    check_codes(1'b1);
  endtask

  task automatic case_both_resets();
    case_name = "both resets together";
    write_config(4'hc);
    start_traffic(4'hf);
    wait_cycles(400);
    fork
      pulse_core_reset(0.21);
      pulse_sens_reset(0.21);
      read_status_after_reset();
    join
    wait_ready();
    wait_cycles(300);
    stop_traffic();
    drain();
    check_sensor_config(300);
    wait_cycles(260);
    check_codes(1'b1);

    case_name = "core reset during the sweep";
    fork
      pulse_core_reset(0.8);
    join
    wait_cycles(120);
    fork
      pulse_core_reset(0.1);
    join
    wait_ready();
    start_traffic(4'hf);
    wait_cycles(500);
    stop_traffic();
    drain();
  endtask

  // words waiting in every response queue are lost with the reset
  task automatic case_reset_full_queues();
    int lines [16];
    case_name = "core reset with the response queues full";
    for (int count = 0; count < 16; count++) begin
      lines[count] = index_of(fresh_group(), 0);
      update(lines[count], remote_record());
    end
    drain();
    ready_percent = 0;
    for (int count = 0; count < 120; count++) begin
      lookup(count % 10 == 9 ? fresh_line() : lines[count % 16]);
    end
    wait_cycles(200);
    if (ha_req_ready !== 1'b0) begin
      fail("ha_req_ready is still high with every response queue full");
    end
    fork
      pulse_core_reset(0.3);
    join
    ready_percent = 100;
    wait_ready();
    for (int count = 0; count < 16; count++) begin
      lookup(lines[count]);
    end
    check_counters();
  endtask

  // a reset in a stream of answers, with words in every flight register and queue
  task automatic case_reset_stream(input int percent);
    int lines [16];
    case_name = $sformatf("core reset in a stream of hits, ha_rsp_ready high %0d%% of cycles", percent);
    for (int count = 0; count < 16; count++) begin
      lines[count] = index_of(fresh_group(), 0);
      update(lines[count], remote_record());
    end
    drain();
    ready_percent = percent;
    for (int count = 0; count < 600; count++) begin
      lookup(count % 8 == 7 ? fresh_line() : lines[count % 16]);
    end
    wait_cycles(150 + below(50));
    fork
      pulse_core_reset(0.1 + below(80) / 100.0);
    join
    request_queue.delete();
    ready_percent = 100;
    wait_ready();
    for (int count = 0; count < 16; count++) begin
      lookup(lines[count]);
    end
    check_counters();
  endtask

  // with test_mode high both reset inputs bypass their synchronizers and act directly
  task automatic case_test_mode_resets();
    case_name = "both resets in test mode";
    write_config(4'h6);
    start_traffic(4'hf);
    wait_cycles(300);
    test_mode = 1'b1;
    fork
      pulse_core_reset(0.45);
      pulse_sens_reset(0.45);
    join
    wait_cycles(20);
    test_mode = 1'b0;
    wait_ready();
    wait_cycles(300);
    stop_traffic();
    check_counters();
    check_sensor_config(300);
    wait_cycles(260);
    check_codes(1'b1);
  endtask

  task automatic run_resets();
    case_test_mode_resets();
    case_reset_stream(100);
    case_reset_stream(50);
    case_reset_full_queues();
    case_core_reset_alone();
    case_sens_reset_alone();
    case_both_resets();
  endtask

  // resets during clock crossings

  task automatic cross_reset(input bit core);
    if (core) begin
      pulse_core_reset(0.05);
    end else begin
      pulse_sens_reset(0.05);
    end
  endtask

  task automatic run_reset_cross();
    logic [31:0] data;
    logic [3:0] value;
    int previous;
    for (int core = 1; core >= 0; core--) begin
      for (int offset = 0; offset < 48; offset = offset + (core ? 1 : 3)) begin
        case_name = $sformatf("%s reset %0d cycles into a configuration write", core ? "core" : "sensor", offset);
        value = 4'h1 + offset % 15;
        if (value == config_value) begin
          value = value + 4'h1;
        end
        cfg_legal[value] = 1'b1;
        fork
          write_config(value);
          begin
            wait_cycles(offset);
            cross_reset(core);
          end
        join
        if (core) begin
          wait_ready();
        end
        reg_read(REG_SENS_CFG, data);
        if (data[3:0] !== value && !(core && data[3:0] == 4'h0)) begin
          fail($sformatf("SENS_CFG reads %0h after a write of %0h", data[3:0], value));
        end
        check_sensor_config(200);
      end
    end

    for (int core = 1; core >= 0; core--) begin
      for (int offset = 0; offset < 26; offset = offset + (core ? 1 : 2)) begin
        case_name = $sformatf("%s reset %0d cycles into a code snapshot", core ? "core" : "sensor", offset);
        set_codes(random32());
        previous = snapshots;
        while (snapshots == previous) begin
          @(negedge clk);
        end
        wait_cycles(offset);
        cross_reset(core);
        if (core) begin
          wait_ready();
        end
        wait_cycles(260);
        check_codes(1'b1);
      end
    end
  endtask

  // random start and random resets

  task automatic run_reset_random();
    int kind;
    int line;
    logic [12:0] record;
    real offset;
    case_name = "random start";
    for (int round = 0; round < 8; round++) begin
      line = fresh_line();
      record = other_record(memory[line]);
      update(line, record);
      lookup(line);
      start_traffic(4'hf);
      gen_hot_groups = round % 2 ? 6 : 0;
      wait_cycles(200 + below(900));
      kind = below(4);
      offset = below(1000) / 100.0;
      case_name = $sformatf("random reset %0d kind %0d", round, kind);
      write_config(random32());
      fork
        if (kind != 1) begin
          pulse_core_reset(below(100) / 100.0);
        end
        if (kind != 0) begin
          pulse_sens_reset(kind == 3 ? offset : below(100) / 100.0);
        end
      join
      if (kind != 1) begin
        wait_ready();
        lookup(line);
      end
      wait_cycles(300);
      stop_traffic();
      drain();
      check_sensor_config(300);
      wait_cycles(260);
      check_codes(1'b1);
    end
  endtask

  // random traffic

  task automatic run_random();
    case_name = "random traffic";
    for (int group = 0; group < 16; group++) begin
      hot_group[group] = fresh_group();
    end
    generator = GEN_RANDOM;
    gen_hot_groups = 6;
    gen_hot_slots = 12;
    gen_update_percent = 45;
    gen_invalid_percent = 20;
    gen_gap_percent = 10;
    ready_percent = 70;
    u_memory.read_latency = 20;
    u_memory.latency_spread = 100;
    u_memory.credit_delay = 2;
    u_memory.credit_spread = 12;
    for (int phase = 0; phase < 12; phase++) begin
      case_name = $sformatf("random traffic phase %0d", phase);
      gen_hot_groups = 2 + below(15);
      gen_hot_slots = 9 + below(8);
      wait_cycles(900);
      if (phase % 3 == 1) begin
        u_memory.hold_credits = 1'b1;
        wait_cycles(150);
        u_memory.hold_credits = 1'b0;
      end
      if (phase % 4 == 2) begin
        ready_percent = 0;
        wait_cycles(150);
        ready_percent = 70;
      end
      if (phase % 4 == 3) begin
        write_config(random32());
      end
    end
    generator = GEN_NONE;
    ready_percent = 100;
    drain();
    u_memory.read_latency = MEMORY_LATENCY;
    u_memory.latency_spread = 0;
    u_memory.credit_delay = CREDIT_DELAY;
    u_memory.credit_spread = 0;
    for (int group = 0; group < 16; group++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        lookup(index_of(hot_group[group], slot));
      end
    end
    drain();
  endtask

  // throttled response port

  localparam int BURST_LOOKUPS = 12;

  // every LOOKUP of count from first_txn on is taken within bound cycles of its acceptance. the
  // wait ends once each one is taken or reported late.
  task automatic expect_taken(input int first_txn, input int count, input int bound);
    int txn;
    int left;
    bit late [BURST_LOOKUPS];
    for (int offset = 0; offset < count; offset++) begin
      late[offset] = 1'b0;
    end
    do begin
      @(negedge clk);
      left = 0;
      for (int offset = 0; offset < count; offset++) begin
        txn = (first_txn + offset) % TXNS;
        if (pending[txn] && !late[offset]) begin
          if (cycle + 1 - accepted_cycle[txn] > bound) begin
            late[offset] = 1'b1;
            fail($sformatf("transaction %05h line %0d accepted at edge %0d is not taken within %0d cycles",
                           txn, lookup_index[txn], accepted_cycle[txn], bound));
          end else begin
            left = left + 1;
          end
        end
      end
    end while (left > 0);
  endtask

  // ready goes back to every cycle, so a word that was held back is still taken and checked
  task automatic end_pattern();
    ready_period = 0;
    ready_anchor = -1;
    ready_percent = 100;
    wait_answered();
  endtask

  // one hit in an idle block, ready high one cycle in period from the edge that accepted it
  task automatic case_throttled_hit(input int line, input int period, input int phase);
    int first_txn;
    int bound;
    case_name = $sformatf("one hit, ha_rsp_ready high one cycle in %0d at phase %0d", period, phase);
    drain();
    ready_period = period;
    ready_phase = phase;
    ready_anchor = -1;
    watched_txn = -1;
    first_txn = next_txn;
    lookup_watched(line, SOURCE_CACHE);
    wait_sent();
    ready_anchor = accepted_cycle[first_txn];

    // the word is on the pins within HIT_LATENCY cycles of acceptance. a port that holds it passes
    // it at the next high cycle, and two more periods allow for a replay that waits for the pattern.
    bound = HIT_LATENCY + 3 * period;
    expect_taken(first_txn, 1, bound);
    end_pattern();
    note($sformatf("taken %0d cycles after acceptance, bound %0d", watched_latency, bound));
  endtask

  // hits and misses in flight together. with no period, ready stays high and only the longest
  // latency is measured.
  task automatic case_throttled_burst(input int hit_lines [8], input int period, input int phase,
                                      input int unthrottled, output int longest);
    int first_txn;
    int hit_count;
    int bound;
    int saved_longest;
    if (period > 0) begin
      case_name = $sformatf("%0d LOOKUPs in flight, ha_rsp_ready high one cycle in %0d at phase %0d", BURST_LOOKUPS,
                            period, phase);
    end else begin
      case_name = $sformatf("%0d LOOKUPs in flight, ha_rsp_ready high", BURST_LOOKUPS);
    end
    drain();
    ready_period = period;
    ready_phase = phase;
    ready_anchor = -1;
    first_txn = next_txn;
    hit_count = 0;
    for (int position = 0; position < BURST_LOOKUPS; position++) begin
      if (position % 3 == 1) begin
        lookup_from(fresh_line(), SOURCE_MEMORY);
      end else begin
        lookup_from(hit_lines[hit_count], SOURCE_CACHE);
        hit_count = hit_count + 1;
      end
    end
    saved_longest = longest_latency;
    longest_latency = 0;
    wait_sent();
    ready_anchor = accepted_cycle[first_txn];

    // the port passes one word in each high cycle, so beyond the burst's longest latency with ready
    // held high, its words need BURST_LOOKUPS periods and two more for the pattern's start
    bound = period > 0 ? unthrottled + (BURST_LOOKUPS + 2) * period : DRAIN_TIMEOUT;
    expect_taken(first_txn, BURST_LOOKUPS, bound);
    end_pattern();
    longest = longest_latency;
    if (saved_longest > longest_latency) begin
      longest_latency = saved_longest;
    end
    note($sformatf("longest latency %0d cycles%s", longest, period > 0 ? $sformatf(", bound %0d", bound) : ""));
  endtask

  task automatic run_throttle();
    int hit_lines [8];
    int unthrottled;
    int longest;
    case_name = "throttle setup";
    for (int count = 0; count < 8; count++) begin
      hit_lines[count] = index_of(fresh_group(), 0);
      update(hit_lines[count], remote_record());
    end
    drain();

    for (int period = 2; period <= 8; period = period + 2) begin
      for (int phase = 0; phase < period; phase++) begin
        case_throttled_hit(hit_lines[(period + phase) % 8], period, phase);
      end
    end

    case_throttled_burst(hit_lines, 0, 0, 0, unthrottled);
    for (int period = 2; period <= 8; period = period + 2) begin
      for (int phase = 0; phase < period; phase++) begin
        case_throttled_burst(hit_lines, period, phase, unthrottled, longest);
      end
    end
  endtask

  // response merge

  localparam int MERGE_SOURCES = 5;
  localparam int TRACKER_SOURCE = 4;
  localparam int TRACKER_QUEUE = 6;
  localparam int EPISODE_WORDS = 24;

  int merge_lines [4][4];
  int tracker_pushes = 0;
  bit tracker_full_at [TRACKER_QUEUE];

  function automatic string source_text(input int source);
    return source == TRACKER_SOURCE ? "tracker" : $sformatf("bank %0d", source);
  endfunction

  // the words of one episode wait at the merge with ha_rsp_ready low, then ready rises in a
  // period or at a percentage and stays so until all are taken. no source gets more LOOKUPs than
  // its credits carry, except that the tracker may have two more when the banks have none,
  // because the first two words taken free their credits.
  task automatic merge_episode(input int hits [4], input int misses, input int period, input int percent);
    int source_of [EPISODE_WORDS];
    int count;
    int first_txn;
    int waited;
    int ahead [MERGE_SOURCES];
    int offset;
    int source;
    int closest;
    bit gap_seen;

    wait_answered();
    wait_cycles(10);
    ready_period = 0;
    ready_anchor = -1;
    ready_percent = 0;
    wait_cycles(2);

    // misses first, so that they leave their banks while every response credit is free
    first_txn = next_txn;
    count = 0;
    for (int miss = 0; miss < misses; miss++) begin
      lookup_from(fresh_line(), SOURCE_MEMORY);
      source_of[count] = TRACKER_SOURCE;
      count = count + 1;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (slot < hits[bank]) begin
          lookup_from(merge_lines[bank][slot], SOURCE_CACHE);
          source_of[count] = bank;
          count = count + 1;
        end
      end
    end
    wait_sent();

    // memory answers every miss, and the completions reach the merge
    wait_cycles(20);
    waited = 0;
    while (u_memory.reads_waiting() > 0 && waited < 1000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(40);
    if (ha_rsp_valid !== 1'b1) begin
      fail("no word on the pins with every word of the episode waiting");
    end

    // release
    taken_order.delete();
    order_logging = 1'b1;
    if (period > 0) begin
      ready_phase = 0;
      ready_anchor = cycle + 1;
      ready_period = period;
    end else begin
      ready_percent = percent;
    end

    // with every word at the merge the pins must never go empty, whatever the ready pattern
    gap_seen = 1'b0;
    waited = 0;
    while (taken_order.size() < count && waited < 100 * count) begin
      if (ha_rsp_valid !== 1'b1 && !gap_seen) begin
        gap_seen = 1'b1;
        fail($sformatf("ha_rsp_valid is low after %0d of %0d waiting words were taken", taken_order.size(), count));
      end
      @(negedge clk);
      waited = waited + 1;
    end
    order_logging = 1'b0;
    ready_period = 0;
    ready_anchor = -1;
    ready_percent = 100;
    if (taken_order.size() < count) begin
      fail($sformatf("%0d of %0d waiting words were taken in %0d cycles", taken_order.size(), count, waited));
    end
    wait_answered();

    // bound: a word with j words of its own source ahead of it is taken after those j, at most
    // four words of the other sources before each of them and before itself, and the two words
    // that stood in the pin and skid registers at the release, so after at most 5j + 6 words
    for (int s = 0; s < MERGE_SOURCES; s++) begin
      ahead[s] = 0;
    end
    closest = -1000;
    for (int position = 0; position < taken_order.size(); position++) begin
      offset = (taken_order[position] - first_txn + TXNS) % TXNS;
      if (offset >= count) begin
        fail($sformatf("word %0d taken after the release, txn %05h, is not one of the episode's", position,
                       taken_order[position]));
      end else if (position >= 2) begin
        source = source_of[offset];
        if (position > 5 * ahead[source] + 6) begin
          fail($sformatf("%s word with %0d of its own ahead (txn %05h) was taken after %0d words, more than %0d",
                         source_text(source), ahead[source], taken_order[position], position,
                         5 * ahead[source] + 6));
        end
        if (position - 5 * ahead[source] - 6 > closest) begin
          closest = position - 5 * ahead[source] - 6;
        end
        ahead[source] = ahead[source] + 1;
      end
    end

    // the tracker's words behind the pin and skid registers all went through its queue
    if (ahead[TRACKER_SOURCE] == TRACKER_QUEUE) begin
      tracker_full_at[tracker_pushes % TRACKER_QUEUE] = 1'b1;
    end
    tracker_pushes = tracker_pushes + ahead[TRACKER_SOURCE];
    note($sformatf("%0d words, closest to the bound %0d, %0d tracker words queued", count, closest,
                   ahead[TRACKER_SOURCE]));
  endtask

  // each round passes one tracker word through its queue and then fills it, so the queue is full
  // with its pointers at each of the six positions once
  task automatic run_merge();
    int full_hits [6][4];
    int full_misses [6];
    int full_period [6];
    int full_percent [6];
    int step_hits [4];
    string pattern;
    case_name = "response merge setup";
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        merge_lines[bank][slot] = index_of(group_in_bank(bank), 0);
        update(merge_lines[bank][slot], remote_record());
      end
    end
    drain();
    tracker_pushes = 0;
    for (int position = 0; position < TRACKER_QUEUE; position++) begin
      tracker_full_at[position] = 1'b0;
    end

    full_hits = '{'{4, 4, 4, 4}, '{4, 0, 4, 0}, '{0, 0, 0, 0}, '{1, 4, 0, 2}, '{0, 4, 4, 4}, '{4, 4, 4, 4}};
    full_misses = '{6, 6, 8, 6, 6, 6};
    full_period = '{0, 2, 0, 3, 0, 4};
    full_percent = '{100, 100, 100, 100, 50, 100};
    for (int round = 0; round < 6; round++) begin
      case_name = $sformatf("response merge round %0d, one word through the tracker's queue", round);
      step_hits = '{0, 0, 0, 0};
      step_hits[round % 4] = 1;
      step_hits[(round + 1) % 4] = 1;
      merge_episode(step_hits, 1, 0, 100);

      pattern = full_period[round] > 0 ? $sformatf("one cycle in %0d", full_period[round]) :
                $sformatf("%0d%% of cycles", full_percent[round]);
      case_name = $sformatf("response merge round %0d, hits %0d %0d %0d %0d and %0d misses, ha_rsp_ready high %s",
                            round, full_hits[round][0], full_hits[round][1], full_hits[round][2],
                            full_hits[round][3], full_misses[round], pattern);
      merge_episode(full_hits[round], full_misses[round], full_period[round], full_percent[round]);
    end

    case_name = "response merge";
    for (int position = 0; position < TRACKER_QUEUE; position++) begin
      if (!tracker_full_at[position]) begin
        fail($sformatf("the tracker's queue was never full at pointer offset %0d (words passed through it, modulo 6)",
                       position));
      end
    end
  endtask

  // request stream

  localparam int STREAM_START = 500;
  localparam int STREAM_WINDOW = 1000;
  localparam int STREAM_WINDOWS = 6;

  // one request offered in every cycle, counted at the clock edges that accept them
  task automatic stream_windows(input int update_percent);
    int counts [STREAM_WINDOWS];
    longint first_count;
    int worst;
    int hits_before;
    int answers_before;
    int hits;
    int answers;
    string listed;
    case_name = $sformatf("request stream, %0d%% UPDATE", update_percent);
    generator = GEN_STREAM;
    gen_update_percent = update_percent;
    gen_invalid_percent = 0;
    gen_gap_percent = 0;
    ready_percent = 100;
    repeat (STREAM_START) @(posedge clk);
    hits_before = answered_from[SOURCE_CACHE] + answered_from[SOURCE_VICTIM];
    answers_before = answered;
    for (int window = 0; window < STREAM_WINDOWS; window++) begin
      first_count = requests_accepted;
      repeat (STREAM_WINDOW) @(posedge clk);
      counts[window] = int'(requests_accepted - first_count);
    end
    hits = answered_from[SOURCE_CACHE] + answered_from[SOURCE_VICTIM] - hits_before;
    answers = answered - answers_before;
    generator = GEN_NONE;

    worst = STREAM_WINDOW;
    listed = "";
    for (int window = 0; window < STREAM_WINDOWS; window++) begin
      listed = $sformatf("%s %0d", listed, counts[window]);
      if (counts[window] < worst) begin
        worst = counts[window];
      end
    end
    note($sformatf("accepted per %0d cycles:%s; worst window %0d, hit share %0.2f (%0d of %0d LOOKUPs)",
                   STREAM_WINDOW, listed, worst, 1.0 * hits / (answers > 0 ? answers : 1), hits, answers));
    for (int window = 0; window < STREAM_WINDOWS; window++) begin
      if (counts[window] < STREAM_WINDOW) begin
        fail($sformatf("window %0d accepted %0d requests in %0d cycles with one offered in every cycle", window,
                       counts[window], STREAM_WINDOW));
      end
    end
    drain();
  endtask

  // STREAM_WAYS ways of every set hold remote records, and half of the requests name those lines
  task automatic run_lookup_stream();
    case_name = "request stream warm-up";
    for (int slot = 0; slot < STREAM_WAYS; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        update(index_of(group, slot), remote_record());
      end
    end
    drain();
    stream_windows(0);
    stream_windows(25);
  endtask

  // main

  task automatic run_test(input string name);
    if (name == "workload") begin
      run_workload();
    end else if (name == "collisions") begin
      run_collisions();
    end else if (name == "credits") begin
      run_credits();
    end else if (name == "full") begin
      run_full();
    end else if (name == "ecc") begin
      run_ecc();
    end else if (name == "regs") begin
      run_regs();
    end else if (name == "sensor") begin
      run_sensor();
    end else if (name == "resets") begin
      run_resets();
    end else if (name == "reset_cross") begin
      run_reset_cross();
    end else if (name == "reset_random") begin
      run_reset_random();
    end else if (name == "random") begin
      run_random();
    end else if (name == "throttle") begin
      run_throttle();
    end else if (name == "merge") begin
      run_merge();
    end else if (name == "lookup_stream") begin
      run_lookup_stream();
    end else begin
      fail($sformatf("no test named %s", name));
      finish_bench();
    end
  endtask

  initial begin
    string then_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    u_memory.trace = trace;
    seed_random(seed);
    slice = random32();
    for (int group = 0; group < 16; group++) begin
      hot_group[group] = group * 37 % (GROUPS / 2);
    end
    start_model();
    cfg_legal[0] = 1'b1;
    alarm_level = 1'b0;
    set_codes(12'h2c4);

    if (test_name == "reset_random") begin
      // no reset yet: the block starts from whatever state the simulator gave it
      checks_on = 1'b0;
      u_memory.checking = 1'b0;
      rst_n = 1'b1;
      sens_rst_n = 1'b1;
      ha_rsp_ready = 1'b1;
      wait_cycles(40);
      #0.3;
      cfg_legal[0] = 1'b1;
      fork
        pulse_core_reset(0.0);
        pulse_sens_reset(0.17);
        begin
          wait_cycles(RESET_ENTRY_CYCLES + 2);
          checks_on = 1'b1;
          u_memory.checking = 1'b1;
        end
      join
    end else begin
      // rst_n is low from time 0, so the power-up reset counts from cycle 0. its entry cycles show
      // the start state at the ports rather than answers, so the ports are judged after them.
      core_in_reset = 1'b1;
      checks_on = 1'b0;
      u_memory.checking = 1'b1;
      fork
        begin
          #(RESET_NS);
          rst_n = 1'b1;
          sens_rst_n = 1'b1;
        end
        begin
          wait_cycles(RESET_ENTRY_CYCLES + 2);
          checks_on = 1'b1;
        end
      join
    end
    cfg_judged = 1'b1;
    wait_ready();
    wait_cycles(2);
    case_name = "start";
    write_config(4'h3);

    run_test(test_name);
    // a second test may follow in the same run
    if ($value$plusargs("then=%s", then_name)) begin
      test_name = {test_name, " then ", then_name};
      run_test(then_name);
    end
    final_checks();
    finish_bench();
  end

endmodule
