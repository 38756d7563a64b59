module rdc_tracker
  import rdc_pkg::*;
#(
  parameter int TRACKER_DEPTH = TRACKER_ENTRIES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [TRACKER_SCAN_CHAINS-1:0] scan_in,
  output logic [TRACKER_SCAN_CHAINS-1:0] scan_out,

  input  logic [BANKS-1:0]               trk_valid,
  input  logic [BANKS-1:0]               trk_kind,
  input  logic [BANKS*TXN_W-1:0]         trk_txn,
  input  logic [BANKS*SET_W-1:0]         trk_set,
  input  logic [BANKS*TAG_W-1:0]         trk_tag,
  input  logic [BANKS*REC_W-1:0]         trk_record,
  output logic [BANKS-1:0]               trk_credit,
  output logic [BANKS-1:0]               trk_victim_ack,

  input  logic                           mc_ready,
  output logic                           mc_valid,
  output logic [MC_CMD_W-1:0]            mc_data,
  input  logic                           mc_rsp_valid,
  input  logic [MC_RSP_W-1:0]            mc_rsp_data,

  output logic                           cpl_valid,
  output logic [TXN_W-1:0]               cpl_txn,
  output logic [STATUS_W-1:0]            cpl_status,
  output logic [REC_W-1:0]               cpl_record,
  input  logic                           cpl_credit,

  output logic                           stat_busy,
  output logic                           stat_rsp_drop,
  output logic                           stat_miss
);

  localparam int WB_INDEX_W = 5;
  localparam int MESSAGE_W = 1 + TXN_W + TAG_W + SET_W;
  localparam int PAYLOAD_W = 64;
  localparam int PAYLOAD_PAD_W = PAYLOAD_W - TXN_W;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset and input registers
  logic reset_n;
  logic mc_ready_q;
  logic response_valid;
  logic [ENTRY_IDX_W-1:0] response_index;
  logic [REC_W-1:0] response_record;
  logic cpl_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mc_ready_q <= 1'b0;
      response_valid <= 1'b0;
      cpl_credit_q <= 1'b0;
    end else begin
      mc_ready_q <= mc_ready;
      response_valid <= mc_rsp_valid;
      cpl_credit_q <= cpl_credit;
    end
  end

  always_ff @(posedge clk) begin
    response_index <= mc_rsp_data[REC_W+ENTRY_IDX_W-1:REC_W];
    response_record <= mc_rsp_data[REC_W-1:0];
  end

  // bank channels
  logic [BANKS-1:0] head_valid;
  logic [BANKS-1:0] remain_valid;
  logic [BANKS-1:0] remain_kind;
  logic [TXN_W-1:0] head_payload [BANKS];
  logic [LINE_W-1:0] head_line [BANKS];
  logic [BANKS-1:0] pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_channel
    logic [TXN_W-1:0] payload;
    logic [MESSAGE_W-1:0] head_data;
    logic [MESSAGE_W-1:0] remain_data;

    // a miss report carries its txn, a victim its record
    assign payload = trk_kind[b] ? TXN_W'(trk_record[REC_W*b +: REC_W]) : trk_txn[TXN_W*b +: TXN_W];

    rdc_trk_fifo #(.WIDTH(MESSAGE_W), .DEPTH(TRK_FIFO_DEPTH)) u_fifo (
      .clk        (clk),
      .reset_n    (reset_n),
      .push       (trk_valid[b]),
      .push_data  ({trk_kind[b], payload, trk_tag[TAG_W*b +: TAG_W], trk_set[SET_W*b +: SET_W]}),
      .pop        (pop[b]),
      .head_valid   (head_valid[b]),
      .head_data    (head_data),
      .remain_valid (remain_valid[b]),
      .remain_data  (remain_data)
    );

    assign remain_kind[b] = remain_data[MESSAGE_W-1];
    assign head_payload[b] = head_data[TAG_W+SET_W +: TXN_W];
    assign head_line[b] = {head_data[TAG_W+SET_W-1:0], BANK_W'(b)};
  end

  // tables
  logic inflight_alloc_ready;
  logic [ENTRY_IDX_W-1:0] inflight_alloc_index;
  logic block_valid;
  logic [WB_INDEX_W-1:0] block_index;
  logic [TRACKER_DEPTH-1:0] read_pending;
  logic [LINE_W-1:0] read_line;
  logic pick_blocked;
  logic response_hit;
  logic [TRACKER_DEPTH-1:0] entry_ready;
  logic [REC_W-1:0] complete_record;
  logic complete_from_writeback;
  logic inflight_busy;

  logic wb_alloc_ready;
  logic [WB_INDEX_W-1:0] wb_alloc_index;
  logic [WB_DEPTH-1:0] wb_miss_match;
  logic [WB_DEPTH-1:0] wb_victim_match;
  logic [WB_DEPTH-1:0] wb_valid;
  logic [BANK_W-1:0] wb_bank;
  logic wb_busy;

  logic fill_valid;
  logic [ENTRY_IDX_W-1:0] fill_index;
  logic wb_read_enable;
  logic [WB_INDEX_W-1:0] wb_read_index;
  logic [TAG_W+SET_W+REC_W-1:0] wb_read_data;
  logic [PAYLOAD_W-1:0] inflight_read_data;

  // stages
  logic miss_stage_valid;
  logic [BANKS-1:0] miss_stage_bank;
  logic [LINE_W-1:0] miss_stage_line;
  logic [TXN_W-1:0] miss_stage_txn;
  logic victim_stage_valid;
  logic [BANKS-1:0] victim_stage_bank;
  logic [LINE_W-1:0] victim_stage_line;
  logic [REC_W-1:0] victim_stage_record;

  // command selection
  logic read_valid;
  logic [TRACKER_DEPTH-1:0] read_select;
  logic [ENTRY_IDX_W-1:0] read_index;
  logic pick_valid;
  logic [WB_DEPTH-1:0] pick_select;
  logic [WB_INDEX_W-1:0] pick_index;
  logic send_valid;
  logic [WB_DEPTH-1:0] send_select;
  logic [WB_INDEX_W-1:0] send_index;
  logic send_read;
  logic send_write;

  // completion selection
  logic complete_valid;
  logic [TRACKER_DEPTH-1:0] complete_select;
  logic [ENTRY_IDX_W-1:0] complete_index;
  logic complete_go;

  // message pick, one miss report and one victim a cycle
  logic [BANKS-1:0] miss_stage_bank_next;
  logic [BANKS-1:0] victim_stage_bank_next;
  logic [BANKS-1:0] miss_request;
  logic [BANKS-1:0] victim_request;
  logic [BANKS-1:0] miss_grant;
  logic [BANKS-1:0] victim_grant;
  logic miss_grant_valid;
  logic victim_grant_valid;
  logic miss_slot_free;
  logic victim_slot_free;
  logic miss_take;
  logic victim_take;

  // picks are made a cycle ahead from the heads left after this cycle's pops
  // a bank with a message in the other stage waits, to keep channel order
  assign miss_stage_bank_next = miss_take ? miss_grant : (miss_slot_free ? '0 : miss_stage_bank);
  assign victim_stage_bank_next = victim_take ? victim_grant : (wb_alloc_ready ? '0 : victim_stage_bank);
  assign miss_request = remain_valid & ~remain_kind & ~victim_stage_bank_next;
  assign victim_request = remain_valid & remain_kind & ~miss_stage_bank_next;

  rdc_trk_rr_pick #(.WIDTH(BANKS)) u_miss_pick (
    .clk          (clk),
    .reset_n      (reset_n),
    .request_next (miss_request),
    .take         (miss_take),
    .grant        (miss_grant),
    .grant_valid  (miss_grant_valid)
  );

  rdc_trk_rr_pick #(.WIDTH(BANKS)) u_victim_pick (
    .clk          (clk),
    .reset_n      (reset_n),
    .request_next (victim_request),
    .take         (victim_take),
    .grant        (victim_grant),
    .grant_valid  (victim_grant_valid)
  );

  assign miss_slot_free = ~miss_stage_valid | inflight_alloc_ready;
  assign victim_slot_free = ~victim_stage_valid | wb_alloc_ready;
  assign miss_take = miss_grant_valid & miss_slot_free;
  assign victim_take = victim_grant_valid & victim_slot_free;
  assign pop = ({BANKS{miss_take}} & miss_grant) | ({BANKS{victim_take}} & victim_grant);

  logic [LINE_W-1:0] miss_pick_line;
  logic [TXN_W-1:0] miss_pick_txn;
  logic [LINE_W-1:0] victim_pick_line;
  logic [REC_W-1:0] victim_pick_record;
  logic [LINE_W-1:0] miss_probe_line;
  logic [LINE_W-1:0] victim_probe_line;

  always_comb begin
    miss_pick_line = '0;
    miss_pick_txn = '0;
    victim_pick_line = '0;
    victim_pick_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (miss_grant[b]) begin
        miss_pick_line = miss_pick_line | head_line[b];
        miss_pick_txn = miss_pick_txn | head_payload[b];
      end
      if (victim_grant[b]) begin
        victim_pick_line = victim_pick_line | head_line[b];
        victim_pick_record = victim_pick_record | head_payload[b][REC_W-1:0];
      end
    end
  end

  // lines held by the stages in the next cycle
  assign miss_probe_line = miss_slot_free ? miss_pick_line : miss_stage_line;
  assign victim_probe_line = victim_slot_free ? victim_pick_line : victim_stage_line;

  // miss stage
  logic miss_commit;
  logic miss_from_writeback;
  logic [WB_INDEX_W-1:0] miss_match_index;

  assign miss_commit = miss_stage_valid & inflight_alloc_ready;
  assign miss_from_writeback = miss_commit & (|wb_miss_match);

  rdc_trk_encode #(.WIDTH(WB_DEPTH), .INDEX_W(WB_INDEX_W)) u_miss_match_index (
    .onehot (wb_miss_match),
    .index  (miss_match_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_stage_valid <= 1'b0;
      miss_stage_bank <= '0;
    end else if (miss_take) begin
      miss_stage_valid <= 1'b1;
      miss_stage_bank <= miss_grant;
    end else if (miss_slot_free) begin
      miss_stage_valid <= 1'b0;
      miss_stage_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take) begin
      miss_stage_line <= miss_pick_line;
      miss_stage_txn <= miss_pick_txn;
    end
  end

  // victim stage
  logic [WB_INDEX_W-1:0] victim_match_index;
  logic victim_match_any;
  logic victim_match_on_send;
  logic victim_match_off_send;
  logic victim_hit;
  logic victim_commit;
  logic victim_alloc;
  logic [WB_INDEX_W-1:0] victim_index;

  rdc_trk_encode #(.WIDTH(WB_DEPTH), .INDEX_W(WB_INDEX_W)) u_victim_match_index (
    .onehot (wb_victim_match),
    .index  (victim_match_index)
  );

  // an entry sent this cycle is not matched, so the victim takes a new entry
  // whose write follows the one leaving now
  assign victim_match_any = |wb_victim_match;
  assign victim_match_on_send = |(wb_victim_match & send_select);
  assign victim_match_off_send = |(wb_victim_match & ~send_select);
  assign victim_hit = victim_match_off_send | (victim_match_on_send & ~send_write);
  assign victim_commit = victim_stage_valid & (victim_hit | wb_alloc_ready);
  assign victim_alloc = victim_stage_valid & ~victim_hit & wb_alloc_ready;
  assign victim_index = victim_hit ? victim_match_index : wb_alloc_index;

  // unsent reads of the line wait for this entry
  // none exist when the victim meets the entry being sent, so the raw match index serves
  assign block_valid = victim_stage_valid & (wb_alloc_ready | victim_match_any);
  assign block_index = victim_match_any ? victim_match_index : wb_alloc_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_stage_valid <= 1'b0;
      victim_stage_bank <= '0;
    end else if (victim_take) begin
      victim_stage_valid <= 1'b1;
      victim_stage_bank <= victim_grant;
    end else if (victim_commit) begin
      victim_stage_valid <= 1'b0;
      victim_stage_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_take) begin
      victim_stage_line <= victim_pick_line;
      victim_stage_record <= victim_pick_record;
    end
  end

  rdc_trk_inflight #(.DEPTH(TRACKER_DEPTH), .WB_INDEX_W(WB_INDEX_W)) u_inflight (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .alloc_ready             (inflight_alloc_ready),
    .alloc_index             (inflight_alloc_index),
    .alloc_valid             (miss_commit),
    .alloc_line              (miss_stage_line),
    .alloc_from_writeback    (miss_from_writeback),
    .fill_valid              (fill_valid),
    .fill_index              (fill_index),
    .fill_record             (wb_read_data[REC_W-1:0]),
    .probe_line              (victim_probe_line),
    .probe_valid             (victim_stage_valid),
    .block_valid             (block_valid),
    .block_index             (block_index),
    .read_pending            (read_pending),
    .read_valid              (send_read),
    .read_select             (read_select),
    .read_line               (read_line),
    .query_index             (pick_index),
    .query_blocked           (pick_blocked),
    .response_valid          (response_valid),
    .response_index          (response_index),
    .response_record         (response_record),
    .response_hit            (response_hit),
    .ready                   (entry_ready),
    .complete_valid          (complete_go),
    .complete_select         (complete_select),
    .complete_record         (complete_record),
    .complete_from_writeback (complete_from_writeback),
    .busy                    (inflight_busy)
  );

  rdc_trk_writeback #(.DEPTH(WB_DEPTH), .INDEX_W(WB_INDEX_W)) u_writeback (
    .clk               (clk),
    .reset_n           (reset_n),
    .alloc_ready       (wb_alloc_ready),
    .alloc_index       (wb_alloc_index),
    .alloc_write       (victim_stage_valid & wb_alloc_ready),
    .alloc_line        (victim_stage_line),
    .alloc_valid       (victim_alloc),
    .free_valid        (send_write),
    .free_select       (send_select),
    .miss_probe_line   (miss_probe_line),
    .miss_match        (wb_miss_match),
    .victim_probe_line (victim_probe_line),
    .victim_match      (wb_victim_match),
    .entry_valid       (wb_valid),
    .bank_select       (send_select),
    .bank              (wb_bank),
    .busy              (wb_busy)
  );

  // payload memories
  assign wb_read_enable = miss_from_writeback | send_write;
  assign wb_read_index = miss_from_writeback ? miss_match_index : send_index;

  rdc_rf_32x46 u_wb_payload (
    .clk   (clk),
    .wen   (victim_commit),
    .waddr (victim_index),
    .wdata ({victim_stage_line[LINE_W-1:BANK_W], victim_stage_record}),
    .ren   (wb_read_enable),
    .raddr (wb_read_index),
    .rdata (wb_read_data)
  );

  rdc_rf_64x64 u_inflight_payload (
    .clk   (clk),
    .wen   (miss_commit),
    .waddr (inflight_alloc_index),
    .wdata ({miss_stage_txn, PAYLOAD_PAD_W'(0)}),
    .ren   (complete_go),
    .raddr (complete_index),
    .rdata (inflight_read_data)
  );

  // record of a miss answered from the writeback queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= miss_from_writeback;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= inflight_alloc_index;
  end

  // read candidate
  rdc_trk_candidate #(.WIDTH(TRACKER_DEPTH), .INDEX_W(ENTRY_IDX_W)) u_read_candidate (
    .clk     (clk),
    .reset_n (reset_n),
    .request (read_pending),
    .take    (send_read),
    .drop    (1'b0),
    .valid   (read_valid),
    .onehot  (read_select),
    .index   (read_index)
  );

  // writeback candidate, checked against unsent reads before it may be sent
  logic send_free;
  logic promote;

  rdc_trk_candidate #(.WIDTH(WB_DEPTH), .INDEX_W(WB_INDEX_W)) u_write_candidate (
    .clk     (clk),
    .reset_n (reset_n),
    .request (wb_valid & ~send_select),
    .take    (promote),
    .drop    (pick_blocked),
    .valid   (pick_valid),
    .onehot  (pick_select),
    .index   (pick_index)
  );

  // once checked the entry stays unblocked, because a later victim of its
  // line only finds reads that already wait for it
  assign send_free = ~send_valid | send_write;
  assign promote = pick_valid & ~pick_blocked & send_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid <= 1'b0;
      send_select <= '0;
      send_index <= '0;
    end else if (promote) begin
      send_valid <= 1'b1;
      send_select <= pick_select;
      send_index <= pick_index;
    end else if (send_free) begin
      send_valid <= 1'b0;
      send_select <= '0;
    end
  end

  // reads and writebacks take turns
  // a miss answered from the writeback queue takes the payload read port, so
  // no writeback leaves in its cycle
  logic read_want;
  logic write_want;
  logic last_write;

  assign read_want = read_valid;
  assign write_want = send_valid;
  assign send_read = mc_ready_q & read_want & (~write_want | last_write | miss_from_writeback);
  assign send_write = mc_ready_q & write_want & ~miss_from_writeback & (~read_want | ~last_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_write <= 1'b0;
    end else if (send_write) begin
      last_write <= 1'b1;
    end else if (send_read) begin
      last_write <= 1'b0;
    end
  end

  // command pipeline
  logic command_valid;
  logic command_write;
  logic [ENTRY_IDX_W-1:0] command_entry;
  logic [LINE_W-1:0] command_line;
  logic [BANK_W-1:0] command_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= send_read | send_write;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= send_write;
    command_entry <= read_index;
    command_line <= read_line;
    command_bank <= wb_bank;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mc_valid <= 1'b0;
    end else begin
      mc_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_write) begin
      mc_data <= {CMD_WRITE, 9'd0, ENTRY_IDX_W'(0), wb_read_data[TAG_W+SET_W+REC_W-1:REC_W], command_bank, wb_read_data[REC_W-1:0]};
    end else if (command_valid) begin
      mc_data <= {CMD_READ, 9'd0, command_entry, command_line, REC_W'(0)};
    end
  end

  // completions
  logic [2:0] credits;

  rdc_trk_candidate #(.WIDTH(TRACKER_DEPTH), .INDEX_W(ENTRY_IDX_W)) u_complete_candidate (
    .clk     (clk),
    .reset_n (reset_n),
    .request (entry_ready),
    .take    (complete_go),
    .drop    (1'b0),
    .valid   (complete_valid),
    .onehot  (complete_select),
    .index   (complete_index)
  );

  assign complete_go = complete_valid & (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(CPL_CREDITS);
    end else begin
      credits <= credits - {2'd0, complete_go} + {2'd0, cpl_credit_q};
    end
  end

  logic complete_stage_valid;
  logic [REC_W-1:0] complete_stage_record;
  logic complete_stage_from_writeback;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_stage_valid <= 1'b0;
    end else begin
      complete_stage_valid <= complete_go;
    end
  end

  always_ff @(posedge clk) begin
    complete_stage_record <= complete_record;
    complete_stage_from_writeback <= complete_from_writeback;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= complete_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_stage_valid) begin
      cpl_txn <= inflight_read_data[PAYLOAD_W-1 -: TXN_W];
      cpl_status <= {1'b0, complete_stage_from_writeback ? SRC_WRITEBACK : SRC_MEMORY};
      cpl_record <= complete_stage_record;
    end
  end

  // channel credits and statistics
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trk_credit <= '0;
      trk_victim_ack <= '0;
      stat_miss <= 1'b0;
      stat_rsp_drop <= 1'b0;
    end else begin
      trk_credit <= ({BANKS{miss_commit}} & miss_stage_bank) | ({BANKS{victim_commit}} & victim_stage_bank);
      trk_victim_ack <= {BANKS{victim_commit}} & victim_stage_bank;
      stat_miss <= miss_commit;
      stat_rsp_drop <= response_valid & ~response_hit;
    end
  end

  // arriving transfers also raise the clock request, because the root gate
  // follows stat_busy a cycle late
  // the registered sources stay in their own net, so that synthesis puts the late port bits into
  // the last gate before the flop rather than at the bottom of the wide OR
  (* keep *) logic state_busy;
  logic busy;

  assign state_busy = ~reset_n
                    | (|head_valid)
                    | miss_stage_valid
                    | victim_stage_valid
                    | inflight_busy
                    | wb_busy
                    | (credits != 3'(CPL_CREDITS))
                    | command_valid
                    | response_valid;
  assign busy = state_busy | (|trk_valid) | mc_rsp_valid;

  always_ff @(posedge clk) begin
    stat_busy <= busy;
  end

endmodule
