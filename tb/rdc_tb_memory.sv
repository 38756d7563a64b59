module rdc_tb_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mc_cmd_valid,
  input  logic [63:0] mc_cmd_data,
  output logic        mc_cmd_credit,
  output logic        mc_rsp_valid,
  output logic [31:0] mc_rsp_data
);

  import rdc_tb_pkg::*;
  import rdc_tb_ref_pkg::*;

  localparam int SLOTS_HELD = 256;

  // settings that the tests change
  int read_latency = MEMORY_LATENCY;
  int latency_spread = 0;
  int credit_delay = CREDIT_DELAY;
  int credit_spread = 0;
  bit hold_credits = 1'b0;
  int credits_let_through = 0;
  bit hold_responses = 1'b0;
  int responses_let_through = 0;
  bit checking = 1'b0;
  bit trace = 1'b0;

  // the block's credits as the controller counts them
  int block_credits = MC_CREDITS;

  int reads = 0;
  int entry_reads [64];
  int entry_line [64];
  int writes = 0;
  int injected = 0;
  longint last_command = 0;
  int writes_of [LINES];
  logic [12:0] last_write_of [LINES];

  // kind and bank of each command, and the entry of each read, while logging is on
  bit logging = 1'b0;
  logic [2:0] command_log [$];
  int read_entry_log [$];

  // reads waiting for their answer, and credits waiting to go back
  bit response_held [SLOTS_HELD];
  longint response_due [SLOTS_HELD];
  logic [31:0] response_word [SLOTS_HELD];
  bit response_injected [SLOTS_HELD];
  bit credit_held [SLOTS_HELD];
  longint credit_due [SLOTS_HELD];
  bit entry_waiting [64];

  initial begin
    mc_cmd_credit = 1'b0;
    mc_rsp_valid = 1'b0;
    mc_rsp_data = 32'h0;
    clear();
    for (int entry = 0; entry < 64; entry++) begin
      entry_reads[entry] = 0;
      entry_line[entry] = -1;
    end
    for (int index = 0; index < LINES; index++) begin
      writes_of[index] = 0;
      last_write_of[index] = 13'h0;
    end
  end

  function automatic void clear();
    for (int slot = 0; slot < SLOTS_HELD; slot++) begin
      response_held[slot] = 1'b0;
      credit_held[slot] = 1'b0;
    end
    for (int entry = 0; entry < 64; entry++) begin
      entry_waiting[entry] = 1'b0;
    end
    block_credits = MC_CREDITS;
  endfunction

  function automatic int free_slot(input bit credits);
    int found;
    found = -1;
    for (int slot = SLOTS_HELD - 1; slot >= 0; slot--) begin
      if (credits ? !credit_held[slot] : !response_held[slot]) begin
        found = slot;
      end
    end
    if (found < 0) begin
      fail("memory model has no room left");
      found = 0;
    end
    free_slot = found;
  endfunction

  function automatic int reads_waiting();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS_HELD; slot++) begin
      count = count + response_held[slot];
    end
    return count;
  endfunction

  function automatic bit quiet(input int cycles);
    return reads_waiting() == 0 && block_credits == MC_CREDITS && cycle - last_command >= cycles;
  endfunction

  // a response for an entry that is not waiting, which the block must drop
  function automatic void inject(input logic [5:0] entry, input logic [12:0] record);
    int slot;
    slot = free_slot(1'b0);
    response_held[slot] = 1'b1;
    response_due[slot] = cycle;
    response_word[slot] = {13'(random32()), entry, record};
    response_injected[slot] = 1'b1;
    injected = injected + 1;
  endfunction

  function automatic void command(input logic [63:0] data);
    int index;
    int slot;
    logic [5:0] entry;
    logic [12:0] record;
    last_command = cycle;
    if (trace) begin
      $display("trace %0d memory %s line %0d entry %0d record %04h", cycle + 1, data[63] ? "write" : "read",
               line_index(data[47:13]), data[53:48], data[12:0]);
    end
    entry = data[53:48];
    record = data[12:0];
    index = line_index(data[47:13]);
    if (logging) begin
      command_log.push_back({data[63], data[14:13]});
    end
    if (block_credits == 0) begin
      fail($sformatf("memory command %016h sent without a credit", data));
    end else begin
      block_credits = block_credits - 1;
    end
    slot = free_slot(1'b1);
    credit_held[slot] = 1'b1;
    credit_due[slot] = cycle + credit_delay + (credit_spread > 0 ? below(credit_spread + 1) : 0);
    if (data[62:54] != 9'h0) begin
      fail($sformatf("memory command %016h has bits [62:54] set", data));
    end
    if (index < 0) begin
      fail($sformatf("memory command %016h names line %09h, which the bench never used", data, data[47:13]));
      return;
    end
    if (data[63] == 1'b0) begin
      reads = reads + 1;
      entry_reads[entry] = entry_reads[entry] + 1;
      entry_line[entry] = index;
      if (logging) begin
        read_entry_log.push_back(entry);
      end
      if (record != 13'h0) begin
        fail($sformatf("read command %016h has a nonzero record field", data));
      end
      if (entry_waiting[entry]) begin
        fail($sformatf("read for tracker entry %0d while its previous read is unanswered", entry));
      end
      entry_waiting[entry] = 1'b1;
      slot = free_slot(1'b0);
      response_held[slot] = 1'b1;
      response_due[slot] = cycle + read_latency + (latency_spread > 0 ? below(latency_spread + 1) : 0);
      response_word[slot] = {13'(random32()), entry, memory[index]};
      response_injected[slot] = 1'b0;
    end else begin
      writes = writes + 1;
      if (entry != 6'h0) begin
        fail($sformatf("write command %016h has a nonzero entry field", data));
      end
      memory_write(index, record);
      writes_of[index] = writes_of[index] + 1;
      last_write_of[index] = record;
    end
  endfunction

  // commands arrive at the coming edge, and credits and responses are driven for it
  always @(negedge clk) begin : channel
    int pick;
    if (!rst_n) begin
      clear();
      // credits while the reset acts must be ignored
      mc_cmd_credit = checking && core_reset_cycles() > RESET_ENTRY_CYCLES &&
                      core_reset_cycles() < RESET_ENTRY_CYCLES + 30 && chance(50);
      mc_rsp_valid = 1'b0;
      mc_rsp_data = 32'h0;
      if (checking && mc_cmd_valid === 1'b1 && core_reset_cycles() > RESET_ENTRY_CYCLES) begin
        fail($sformatf("memory command %016h sent while the block is in reset", mc_cmd_data));
      end
    end else begin
      if (checking && mc_cmd_valid === 1'b1) begin
        command(mc_cmd_data);
      end

      pick = -1;
      if (!hold_credits || credits_let_through > 0) begin
        for (int slot = 0; slot < SLOTS_HELD; slot++) begin
          if (credit_held[slot] && credit_due[slot] <= cycle && (pick < 0 || credit_due[slot] < credit_due[pick])) begin
            pick = slot;
          end
        end
      end
      mc_cmd_credit = pick >= 0;
      if (trace && pick >= 0) begin
        $display("trace %0d memory credit", cycle + 1);
      end
      if (pick >= 0) begin
        credit_held[pick] = 1'b0;
        block_credits = block_credits + 1;
        if (hold_credits) begin
          credits_let_through = credits_let_through - 1;
        end
      end

      pick = -1;
      if (!hold_responses || responses_let_through > 0) begin
        for (int slot = 0; slot < SLOTS_HELD; slot++) begin
          if (response_held[slot] && response_due[slot] <= cycle && (pick < 0 || response_due[slot] < response_due[pick])) begin
            pick = slot;
          end
        end
      end
      if (pick >= 0 && hold_responses) begin
        responses_let_through = responses_let_through - 1;
      end
      mc_rsp_valid = pick >= 0;
      mc_rsp_data = 32'h0;
      if (pick >= 0) begin
        response_held[pick] = 1'b0;
        mc_rsp_data = response_word[pick];
        if (trace) begin
          $display("trace %0d memory answer entry %0d record %04h", cycle + 1, response_word[pick][18:13],
                   response_word[pick][12:0]);
        end
        if (!response_injected[pick]) begin
          entry_waiting[response_word[pick][18:13]] = 1'b0;
        end
      end
    end
  end

endmodule
