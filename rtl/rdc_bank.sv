module rdc_bank
  import rdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic                        req_valid,
  input  logic                        req_op,
  input  logic [TXN_W-1:0]            req_txn,
  input  logic [SET_W-1:0]            req_set,
  input  logic [TAG_W-1:0]            req_tag,
  input  logic [REC_W-1:0]            req_record,
  output logic                        req_credit,

  output logic                        rsp_valid,
  output logic [TXN_W-1:0]            rsp_txn,
  output logic [STATUS_W-1:0]         rsp_status,
  output logic [REC_W-1:0]            rsp_record,
  input  logic                        rsp_credit,

  output logic                        trk_valid,
  output logic                        trk_kind,
  output logic [TXN_W-1:0]            trk_txn,
  output logic [SET_W-1:0]            trk_set,
  output logic [TAG_W-1:0]            trk_tag,
  output logic [REC_W-1:0]            trk_record,
  input  logic                        trk_credit,
  input  logic                        trk_victim_ack,

  input  logic                        cfg_inject_valid,
  input  logic [WAY_W-1:0]            cfg_inject_way,
  input  logic [INJECT_BIT_W-1:0]     cfg_inject_bit0,
  input  logic [INJECT_BIT_W-1:0]     cfg_inject_bit1,
  input  logic                        cfg_inject_double,

  output logic                        stat_busy,
  output logic                        stat_sweep_done,
  output logic                        stat_lookup,
  output logic                        stat_hit,
  output logic                        stat_update,
  output logic                        stat_corrected,
  output logic                        stat_poison,
  output logic [SET_W-1:0]            stat_poison_set
);

  localparam int REQUEST_W = 1 + TXN_W + SET_W + TAG_W + REC_W;
  localparam int SET_LSB = TAG_W + REC_W;
  localparam int WORDS_W = WAYS * CODE_W;
  localparam int USED_ROW_W = PLRU_W + WORDS_W;
  localparam int CREDIT_W = 3;

  assign scan_out = '0;

  // reset and input registers
  logic                    reset_n;
  logic                    in_valid;
  logic [REQUEST_W-1:0]    in_request;
  logic                    in_rsp_credit;
  logic                    in_trk_credit;
  logic                    in_victim_ack;
  logic                    in_inject_valid;
  logic [WAY_W-1:0]        in_inject_way;
  logic [INJECT_BIT_W-1:0] in_inject_bit0;
  logic [INJECT_BIT_W-1:0] in_inject_bit1;
  logic                    in_inject_double;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_rsp_credit <= 1'b0;
      in_trk_credit <= 1'b0;
      in_victim_ack <= 1'b0;
      in_inject_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
      in_rsp_credit <= rsp_credit;
      in_trk_credit <= trk_credit;
      in_victim_ack <= trk_victim_ack;
      in_inject_valid <= cfg_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_request <= {req_op, req_txn, req_set, req_tag, req_record};
    in_inject_way <= cfg_inject_way;
    in_inject_bit0 <= cfg_inject_bit0;
    in_inject_bit1 <= cfg_inject_bit1;
    in_inject_double <= cfg_inject_double;
  end

  // input queue
  logic                 head_valid;
  logic [REQUEST_W-1:0] head_request;
  logic                 head_op;
  logic [TXN_W-1:0]     head_txn;
  logic [SET_W-1:0]     head_set;
  logic [TAG_W-1:0]     head_tag;
  logic [REC_W-1:0]     head_record;
  logic                 queue_occupied;
  // verilator lint_off UNUSEDSIGNAL
  logic [REQUEST_W-1:0] held_request;
  // verilator lint_on UNUSEDSIGNAL
  logic                 pop;

  rdc_bank_queue #(
    .WIDTH (REQUEST_W)
  ) u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (in_valid),
    .push_data  (in_request),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_request),
    .held       (queue_occupied),
    .held_data  (held_request)
  );

  assign {head_op, head_txn, head_set, head_tag, head_record} = head_request;

  // B0 head check and arbitration
  logic                 b0_valid;
  logic                 b0_op;
  logic [TXN_W-1:0]     b0_txn;
  logic [SET_W-1:0]     b0_set;
  logic [TAG_W-1:0]     b0_tag;
  logic [REC_W-1:0]     b0_record;
  logic                 b1_valid;
  logic                 b1_op;
  logic [TXN_W-1:0]     b1_txn;
  logic [SET_W-1:0]     b1_set;
  logic [TAG_W-1:0]     b1_tag;
  logic [REC_W-1:0]     b1_record;
  logic                 b2_valid;
  logic                 b2_op;
  logic [TXN_W-1:0]     b2_txn;
  logic [SET_W-1:0]     b2_set;
  logic [TAG_W-1:0]     b2_tag;
  logic [REC_W-1:0]     b2_record;
  logic                 b3_valid;
  logic                 b3_op;
  logic [TXN_W-1:0]     b3_txn;
  logic [SET_W-1:0]     b3_set;
  logic [TAG_W-1:0]     b3_tag;
  logic [REC_W-1:0]     b3_record;
  logic                 write_valid;
  logic [SET_W-1:0]     write_set;
  logic [USED_ROW_W-1:0] write_row;

  logic [CREDIT_W-1:0]  rsp_credits;
  logic [CREDIT_W-1:0]  trk_credits;
  logic                 victim_slot_free;
  logic                 lookup_ready;
  logic                 update_ready;
  logic                 sweep_done;
  logic                 sram_ce;
  logic                 sram_we;
  logic [SET_W-1:0]     sram_addr;
  logic [ROW_W-1:0]     sram_wdata;
  logic [ROW_W-1:0]     sram_rdata;

  logic [3:0]           update_in_flight;
  logic                 reserve_victim;

  assign update_in_flight[0] = b0_valid & (b0_op == OP_UPDATE);
  assign update_in_flight[1] = b1_valid & (b1_op == OP_UPDATE);
  assign update_in_flight[2] = b2_valid & (b2_op == OP_UPDATE);
  assign update_in_flight[3] = b3_valid & (b3_op == OP_UPDATE);
  assign reserve_victim = pop & (head_op == OP_UPDATE);

  assign lookup_ready = (rsp_credits != '0) & (trk_credits != '0);
  assign update_ready = victim_slot_free & (trk_credits != '0);

  rdc_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (reset_n),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_set     (head_set),
    .head_held    (queue_occupied),
    .held_set     (held_request[SET_LSB +: SET_W]),
    .arriving_set (in_request[SET_LSB +: SET_W]),
    .update_valid (update_in_flight),
    .update_set   ({b3_set, b2_set, b1_set, b0_set}),
    .lookup_ready (lookup_ready),
    .update_ready (update_ready),
    .write_valid  (write_valid),
    .write_set    (write_set),
    .write_row    ({{(ROW_W - USED_ROW_W){1'b0}}, write_row}),
    .pop          (pop),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sweep_done   (sweep_done)
  );

  for (genvar index = 0; index < ROW_W / SRAM_W; index++) begin : g_sram
    rdc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[index * SRAM_W +: SRAM_W]),
      .rdata (sram_rdata[index * SRAM_W +: SRAM_W])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= pop;
    end
  end

  // stage registers load every cycle, since every use is qualified by the stage's valid bit
  always_ff @(posedge clk) begin
    b0_op <= head_op;
    b0_txn <= head_txn;
    b0_set <= head_set;
    b0_tag <= head_tag;
    b0_record <= head_record;
  end

  // B1 SRAM access
  // the read data is captured beside the macros with no logic in front of the flops
  // verilator lint_off UNUSEDSIGNAL
  logic [ROW_W-1:0] b1_row;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    b1_row <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_op <= b0_op;
    b1_txn <= b0_txn;
    b1_set <= b0_set;
    b1_tag <= b0_tag;
    b1_record <= b0_record;
  end

  // B2 check and correction
  logic [WORDS_W-1:0] check_words;
  logic [WAYS-1:0]    way_corrected;
  logic [WAYS-1:0]    way_poisoned;
  logic [WORDS_W-1:0] b2_words;
  logic [WAYS-1:0]    b2_poisoned;
  logic [WAYS-1:0]    b2_corrected;
  logic [PLRU_W-1:0]  b2_tree;

  for (genvar index = 0; index < WAYS; index++) begin : g_check
    rdc_secded_dec u_dec (
      .code                (b1_row[index * CODE_W +: CODE_W]),
      .corrected           (check_words[index * CODE_W +: CODE_W]),
      .error_corrected     (way_corrected[index]),
      .error_uncorrectable (way_poisoned[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_op <= b1_op;
    b2_txn <= b1_txn;
    b2_set <= b1_set;
    b2_tag <= b1_tag;
    b2_record <= b1_record;
    b2_words <= check_words;
    b2_poisoned <= way_poisoned;
    b2_corrected <= way_corrected;
    b2_tree <= b1_row[WORDS_W +: PLRU_W];
  end

  // the error pulses are taken from the B2 registers, one cycle after the check
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_corrected <= 1'b0;
      stat_poison <= 1'b0;
    end else begin
      stat_corrected <= b2_valid & (|b2_corrected);
      stat_poison <= b2_valid & (|b2_poisoned);
    end
  end

  always_ff @(posedge clk) begin
    if (b2_valid & (|b2_poisoned)) begin
      stat_poison_set <= b2_set;
    end
  end

  // B3 compare and way select
  logic               compare_hit;
  logic [WAYS-1:0]    compare_match;
  logic [WAYS-1:0]    compare_free;
  logic [WAYS-1:0]    compare_victim;
  logic [REC_W-1:0]   compare_record;
  logic               compare_free_found;
  logic               compare_any_poisoned;
  logic               compare_all_poisoned;
  logic               buffer_hit;
  logic [REC_W-1:0]   buffer_record;
  logic               victim_occupied;
  logic               b3_hit;
  logic [WAYS-1:0]    b3_match;
  logic [WAYS-1:0]    b3_first_free;
  logic [WAYS-1:0]    b3_victim;
  logic [REC_W-1:0]   b3_hit_record;
  logic [REC_W-1:0]   b3_buffer_record;
  logic               b3_free_found;
  logic               b3_any_poisoned;
  logic               b3_all_poisoned;
  logic [WAYS-1:0]    b3_poisoned;
  logic               b3_buffer_hit;
  logic [ENTRY_W-1:0] new_entry;
  logic [CODE_W-1:0]  new_code;
  logic [CODE_W-1:0]  b3_new_code;
  logic [WORDS_W-1:0] b3_words;
  logic [PLRU_W-1:1]  b3_tree;

  rdc_bank_compare u_compare (
    .tag           (b2_tag),
    .words         (b2_words),
    .poisoned      (b2_poisoned),
    .tree          (b2_tree),
    .hit           (compare_hit),
    .way_match     (compare_match),
    .first_free    (compare_free),
    .victim_select (compare_victim),
    .hit_record    (compare_record),
    .free_found    (compare_free_found),
    .any_poisoned  (compare_any_poisoned),
    .all_poisoned  (compare_all_poisoned)
  );

  // the new entry is encoded here, beside the compare, to keep B4 down to the set mux. an
  // update to invalid frees its way with the all-zero codeword.
  assign new_entry = (b2_record[REC_W-1 -: 2] == STATE_INVALID) ? '0 : {b2_tag, b2_record};

  rdc_secded_enc u_encode (
    .entry (new_entry),
    .code  (new_code)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    b3_op <= b2_op;
    b3_txn <= b2_txn;
    b3_set <= b2_set;
    b3_tag <= b2_tag;
    b3_record <= b2_record;
    b3_hit <= compare_hit;
    b3_match <= compare_match;
    b3_first_free <= compare_free;
    b3_victim <= compare_victim;
    b3_hit_record <= compare_record;
    b3_buffer_record <= buffer_record;
    b3_free_found <= compare_free_found;
    b3_any_poisoned <= compare_any_poisoned;
    b3_all_poisoned <= compare_all_poisoned;
    b3_poisoned <= b2_poisoned;
    b3_buffer_hit <= buffer_hit;
    b3_new_code <= new_code;
    b3_words <= b2_words;
    b3_tree <= b2_tree[PLRU_W-1:1];
  end

  // B4 outcome and set rewrite
  logic                  lookup;
  logic                  update;
  logic                  remote;
  logic                  lookup_poisoned;
  logic                  lookup_victim;
  logic                  lookup_miss;
  logic                  respond;
  logic                  allocate;
  logic                  evict;
  logic                  victim_own;
  logic                  victim;
  logic                  message;
  logic                  write;
  logic [TAG_W-1:0]      victim_tag;
  logic [REC_W-1:0]      victim_record;
  logic [USED_ROW_W-1:0] new_row;
  logic [ENTRY_W-1:0]    old_entry;
  logic [WORDS_W-1:0]    inject_mask;
  logic [WORDS_W-1:0]    applied_mask;
  logic [WAYS-1:0]       way_select;

  assign lookup = b3_valid & (b3_op == OP_LOOKUP);
  assign update = b3_valid & (b3_op == OP_UPDATE);
  assign remote = b3_record[REC_W-1 -: 2] != STATE_INVALID;

  // a poisoned way may hold a newer record of the line than the victim buffer, so it answers first
  assign lookup_poisoned = lookup & !b3_hit & b3_any_poisoned;
  assign lookup_victim = lookup & !b3_hit & !b3_any_poisoned & b3_buffer_hit;
  assign lookup_miss = lookup & !b3_hit & !b3_any_poisoned & !b3_buffer_hit;
  assign respond = lookup & !lookup_miss;

  assign allocate = update & remote & !b3_hit & !b3_all_poisoned;
  assign evict = allocate & !b3_free_found;
  assign victim_own = update & (!remote | (!b3_hit & b3_all_poisoned));
  assign victim = evict | victim_own;
  assign message = lookup_miss | victim;
  assign write = update & (b3_hit | allocate);

  // the hit way, else the lowest free way, else the pseudo-LRU victim
  assign way_select = b3_hit ? b3_match : (b3_free_found ? b3_first_free : b3_victim);

  assign victim_tag = evict ? old_entry[ENTRY_W-1 -: TAG_W] : b3_tag;
  assign victim_record = evict ? old_entry[REC_W-1:0] : b3_record;

  rdc_bank_injector u_injector (
    .clk        (clk),
    .rst_n      (reset_n),
    .arm        (in_inject_valid),
    .arm_way    (in_inject_way),
    .arm_bit0   (in_inject_bit0),
    .arm_bit1   (in_inject_bit1),
    .arm_double (in_inject_double),
    .consume    (write),
    .mask       (inject_mask)
  );

  // a flip on a way that is already poisoned can turn it into a miscorrected, clean-looking
  // word, so the injector leaves poisoned ways alone
  for (genvar index = 0; index < WAYS; index++) begin : g_inject_guard
    assign applied_mask[index * CODE_W +: CODE_W] = inject_mask[index * CODE_W +: CODE_W] & {CODE_W{!b3_poisoned[index]}};
  end

  rdc_bank_rewrite u_rewrite (
    .words       (b3_words),
    .tree        (b3_tree),
    .way_select  (way_select),
    .new_code    (b3_new_code),
    .inject_mask (applied_mask),
    .row         (new_row),
    .old_entry   (old_entry)
  );

  rdc_bank_victim_buffer u_victims (
    .clk           (clk),
    .rst_n         (reset_n),
    .reserve       (reserve_victim),
    .cancel        (update & !victim),
    .push          (victim),
    .push_set      (b3_set),
    .push_tag      (victim_tag),
    .push_record   (victim_record),
    .ack           (in_victim_ack),
    .lookup_set    (b2_set),
    .lookup_tag    (b2_tag),
    .lookup_hit    (buffer_hit),
    .lookup_record (buffer_record),
    .slot_free     (victim_slot_free),
    .occupied      (victim_occupied)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      trk_valid <= 1'b0;
      write_valid <= 1'b0;
      stat_lookup <= 1'b0;
      stat_hit <= 1'b0;
      stat_update <= 1'b0;
    end else begin
      rsp_valid <= respond;
      trk_valid <= message;
      write_valid <= write;
      stat_lookup <= lookup;
      stat_hit <= lookup & (b3_hit | lookup_victim);
      stat_update <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      rsp_txn <= b3_txn;
      rsp_status <= {lookup_poisoned, lookup_victim ? SRC_VICTIM : SRC_CACHE};
      rsp_record <= b3_hit ? b3_hit_record : (lookup_poisoned ? '0 : b3_buffer_record);
    end
  end

  always_ff @(posedge clk) begin
    if (message) begin
      trk_kind <= victim;
      trk_txn <= b3_txn;
      trk_set <= b3_set;
      trk_tag <= victim_tag;
      trk_record <= victim ? victim_record : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= b3_set;
    write_row <= new_row;
  end

  // credits are spent as the head enters B1 and come back at B4 when nothing is sent on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credits <= CREDIT_W'(BANK_RSP_CREDITS);
      trk_credits <= CREDIT_W'(TRK_FIFO_DEPTH);
      req_credit <= 1'b0;
    end else begin
      rsp_credits <= rsp_credits - CREDIT_W'(pop & (head_op == OP_LOOKUP)) + CREDIT_W'(lookup_miss) + CREDIT_W'(in_rsp_credit);
      trk_credits <= trk_credits - CREDIT_W'(pop) + CREDIT_W'(b3_valid & !message) + CREDIT_W'(in_trk_credit);
      req_credit <= pop;
    end
  end

  // status
  logic busy;

  assign stat_sweep_done = sweep_done;

  assign busy = in_valid
              | queue_occupied
              | b0_valid
              | b1_valid
              | b2_valid
              | b3_valid
              | stat_lookup
              | stat_update
              | in_inject_valid
              | victim_occupied
              | (rsp_credits != CREDIT_W'(BANK_RSP_CREDITS))
              | (trk_credits != CREDIT_W'(TRK_FIFO_DEPTH))
              | !sweep_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_busy <= 1'b1;
    end else begin
      stat_busy <= busy;
    end
  end

endmodule
