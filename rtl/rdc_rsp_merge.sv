module rdc_rsp_merge
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [BANKS-1:0]          rsp_valid,
  input  logic [BANKS*TXN_W-1:0]    rsp_txn,
  input  logic [BANKS*STATUS_W-1:0] rsp_status,
  input  logic [BANKS*REC_W-1:0]    rsp_record,
  output logic [BANKS-1:0]          rsp_credit,
  input  logic                      cpl_valid,
  input  logic [TXN_W-1:0]          cpl_txn,
  input  logic [STATUS_W-1:0]       cpl_status,
  input  logic [REC_W-1:0]          cpl_record,
  output logic                      cpl_credit,
  output logic                      ha_rsp_valid,
  output logic [RSP_W-1:0]          ha_rsp_data,
  input  logic                      ha_rsp_ready
);

  localparam int SOURCES = BANKS + 1;
  localparam int WORD_W = STATUS_W + REC_W + TXN_W;

  logic [SOURCES-1:0]  arrive_valid;
  logic [WORD_W-1:0]   arrive_word [SOURCES];
  logic [SOURCES-1:0]  flight_valid;
  logic [WORD_W-1:0]   flight_word [SOURCES];
  logic [SOURCES-1:0]  fifo_nonempty;
  logic [WORD_W-1:0]   fifo_head [SOURCES];
  logic [SOURCES-1:0]  candidate;
  logic [WORD_W-1:0]   candidate_word [SOURCES];
  logic [SOURCES-1:0]  last_grant;
  logic [SOURCES-1:0]  winner;
  logic [SOURCES-1:0]  grant;
  logic [WORD_W-1:0]   grant_word;
  logic                present_valid;
  logic [WORD_W-1:0]   present_word;
  logic                present_load;
  logic                skid_valid;
  logic [WORD_W-1:0]   skid_word;

  // round-robin pick, flat: source s loses to any candidate that comes after the
  // last grant and before s
  function automatic logic [SOURCES-1:0] rotate_pick(input logic [SOURCES-1:0] request,
                                                      input logic [SOURCES-1:0] last);
    logic [SOURCES-1:0] blocked;
    blocked = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < SOURCES; p++) begin
        for (int offset = 1; offset < SOURCES; offset++) begin
          if (offset < (s - p + 2 * SOURCES) % SOURCES || (s == p)) begin
            blocked[s] = blocked[s] | (last[p] & request[(p + offset) % SOURCES]);
          end
        end
      end
    end
    rotate_pick = request & ~blocked;
  endfunction

  // response words, {status, record, txn} as on the pins
  for (genvar b = 0; b < BANKS; b++) begin : gen_arrive
    assign arrive_valid[b] = rsp_valid[b];
    // a bank answers from its cache or victim buffer, so the high source bit is zero
    assign arrive_word[b] = {rsp_status[b*STATUS_W + 2],
                             1'b0,
                             rsp_status[b*STATUS_W],
                             rsp_record[b*REC_W +: REC_W],
                             rsp_txn[b*TXN_W +: TXN_W]};
  end

  assign arrive_valid[BANKS] = cpl_valid;
  // the tracker answers from the writeback queue or memory and is never poisoned
  assign arrive_word[BANKS] = {2'b01, cpl_status[0], cpl_record, cpl_txn};

  // flight registers and queues, one per source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= arrive_valid;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    logic              flight_clk;
    logic [WORD_W-1:0] word;

    rdc_icg u_gate (
      .clk     (clk),
      .enable  (arrive_valid[s]),
      .scan_en (scan_en),
      .gclk    (flight_clk)
    );

    always_ff @(posedge flight_clk) begin
      word <= arrive_word[s];
    end

    assign flight_word[s] = word;

    // a word granted straight from its flight register never enters the queue, and the queue
    // holds every word that its source's credits allow
    rdc_rsp_fifo #(
      .WIDTH (WORD_W),
      .DEPTH (s < BANKS ? BANK_RSP_CREDITS : CPL_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (flight_valid[s] & ~(grant[s] & ~fifo_nonempty[s])),
      .push_data (flight_word[s]),
      .pop       (grant[s] & fifo_nonempty[s]),
      .nonempty  (fifo_nonempty[s]),
      .head      (fifo_head[s])
    );

    assign candidate[s] = fifo_nonempty[s] | flight_valid[s];
    assign candidate_word[s] = fifo_nonempty[s] ? fifo_head[s] : flight_word[s];
  end

  // round robin, starting after the last grant
  // the word is muxed by the winner alone and a full skid register acts only on the last
  // select, to keep it out of the wide data path
  assign winner = rotate_pick(candidate, last_grant);

  assign grant = skid_valid ? '0 : winner;

  always_comb begin
    grant_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      grant_word = grant_word | ({WORD_W{winner[s]}} & candidate_word[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SOURCES'(1) << (SOURCES - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // credits go back as a word leaves its source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
      cpl_credit <= 1'b0;
    end else begin
      rsp_credit <= grant[BANKS-1:0];
      cpl_credit <= grant[BANKS];
    end
  end

  // output stage
  // ha_rsp_ready drives the pin register's load enable straight from its pin, so a word stays on
  // the pins until it is taken. the arbiter sees only registered state, so a word granted while
  // the pins are held goes to the skid register, and nothing is granted while that is full.
  assign present_load = ~present_valid | ha_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      present_valid <= ~present_load | skid_valid | (grant != '0);
      skid_valid <= ~present_load & (skid_valid | (grant != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (present_load & (skid_valid | (candidate != '0))) begin
      present_word <= skid_valid ? skid_word : grant_word;
    end
    if (~skid_valid & (candidate != '0)) begin
      skid_word <= grant_word;
    end
  end

  assign ha_rsp_valid = present_valid;
  assign ha_rsp_data = {{(RSP_W - WORD_W){1'b0}}, present_word};

endmodule
