module rdc_dispatch
  import rdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   head_valid,
  input  logic [REQ_W-6:0]       head_data,
  output logic                   head_take,
  input  logic [BANKS-1:0]       req_credit,
  output logic [BANKS-1:0]       req_valid,
  output logic [BANKS-1:0]       req_op,
  output logic [BANKS*TXN_W-1:0] req_txn,
  output logic [BANKS*SET_W-1:0] req_set,
  output logic [BANKS*TAG_W-1:0] req_tag,
  output logic [BANKS*REC_W-1:0] req_record
);

  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int FIELDS_W = 1 + TXN_W + SET_W + TAG_W + REC_W;

  logic [BANK_W-1:0]   head_bank;
  logic [FIELDS_W-1:0] head_fields;
  logic [BANKS-1:0]    credit_return;
  logic [CREDIT_W-1:0] credits [BANKS];
  logic [BANKS-1:0]    has_credit;
  logic [BANKS-1:0]    dispatch;

  // head fields: op, txn, tag, set, bank, record
  assign head_bank = head_data[REC_W +: BANK_W];
  assign head_fields = {head_data[REC_W + BANK_W + SET_W + TAG_W +: 1 + TXN_W],
                        head_data[REC_W + BANK_W +: SET_W],
                        head_data[REC_W + BANK_W + SET_W +: TAG_W],
                        head_data[REC_W-1:0]};

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic                dispatch_clk;
    logic [FIELDS_W-1:0] fields;

    assign dispatch[b] = head_take & (head_bank == BANK_W'(b));

    // queue credits, returned one cycle after the bank's pulse
    // has_credit is kept as a flop beside the count to shorten the dispatch decision
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
        has_credit[b] <= 1'b1;
      end else begin
        if (dispatch[b] & ~credit_return[b]) begin
          credits[b] <= credits[b] - 1'b1;
        end else if (credit_return[b] & ~dispatch[b]) begin
          credits[b] <= credits[b] + 1'b1;
        end
        has_credit[b] <= credit_return[b] | (credits[b] > CREDIT_W'(1)) | ((credits[b] == CREDIT_W'(1)) & ~dispatch[b]);
      end
    end

    // dispatch register of this bank
    rdc_icg u_gate (
      .clk     (clk),
      .enable  (dispatch[b]),
      .scan_en (scan_en),
      .gclk    (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      fields <= head_fields;
    end

    assign req_op[b] = fields[FIELDS_W-1];
    assign req_txn[b*TXN_W +: TXN_W] = fields[SET_W + TAG_W + REC_W +: TXN_W];
    assign req_set[b*SET_W +: SET_W] = fields[TAG_W + REC_W +: SET_W];
    assign req_tag[b*TAG_W +: TAG_W] = fields[REC_W +: TAG_W];
    assign req_record[b*REC_W +: REC_W] = fields[REC_W-1:0];
  end

  assign head_take = head_valid & has_credit[head_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      credit_return <= '0;
    end else begin
      req_valid <= dispatch;
      credit_return <= req_credit;
    end
  end

endmodule
