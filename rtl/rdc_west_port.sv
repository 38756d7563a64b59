module rdc_west_port
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      reset_active,
  input  logic                      ha_req_valid,
  output logic                      ha_req_ready,
  input  logic [REQ_W-1:0]          ha_req_data,
  output logic                      ha_rsp_valid,
  input  logic                      ha_rsp_ready,
  output logic [RSP_W-1:0]          ha_rsp_data,
  input  logic [BANKS-1:0]          stat_sweep_done,
  output logic [BANKS-1:0]          sweep_done,
  output logic [BANKS-1:0]          req_valid,
  output logic [BANKS-1:0]          req_op,
  output logic [BANKS*TXN_W-1:0]    req_txn,
  output logic [BANKS*SET_W-1:0]    req_set,
  output logic [BANKS*TAG_W-1:0]    req_tag,
  output logic [BANKS*REC_W-1:0]    req_record,
  input  logic [BANKS-1:0]          req_credit,
  input  logic [BANKS-1:0]          rsp_valid,
  input  logic [BANKS*TXN_W-1:0]    rsp_txn,
  input  logic [BANKS*STATUS_W-1:0] rsp_status,
  input  logic [BANKS*REC_W-1:0]    rsp_record,
  output logic [BANKS-1:0]          rsp_credit,
  input  logic                      cpl_valid,
  input  logic [TXN_W-1:0]          cpl_txn,
  input  logic [STATUS_W-1:0]       cpl_status,
  input  logic [REC_W-1:0]          cpl_record,
  output logic                      cpl_credit
);

  localparam int SLICE_LSB = REC_W;
  localparam int SLICE_W = 5;
  localparam int HEAD_W = REQ_W - SLICE_W;

  logic              valid_pin;
  // verilator lint_off UNUSEDSIGNAL
  logic [REQ_W-1:0]  data_pin;
  // verilator lint_on UNUSEDSIGNAL
  logic              ready_sent;
  logic              accepted;
  logic [HEAD_W-1:0] request;
  logic              head_valid;
  logic [HEAD_W-1:0] head_data;
  logic              head_take;
  logic              skid_empty_next;

  // request pin registers
  // ready_sent remembers the ready that the home agent saw with this valid
  always_ff @(posedge clk) begin
    valid_pin <= ha_req_valid;
    data_pin <= ha_req_data;
    ready_sent <= ha_req_ready;
  end

  assign accepted = valid_pin & ready_sent;

  // the slice bits are equal for every request and are dropped here
  assign request = {data_pin[REQ_W-1:SLICE_LSB + SLICE_W], data_pin[SLICE_LSB-1:0]};

  rdc_req_skid #(
    .WIDTH (HEAD_W)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (accepted),
    .in_data    (request),
    .out_valid  (head_valid),
    .out_data   (head_data),
    .out_take   (head_take),
    .empty_next (skid_empty_next)
  );

  rdc_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take),
    .req_credit (req_credit),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_txn    (req_txn),
    .req_set    (req_set),
    .req_tag    (req_tag),
    .req_record (req_record)
  );

  // sweep flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= '0;
    end else begin
      sweep_done <= sweep_done | stat_sweep_done;
    end
  end

  // ready only with the skid buffer empty, since up to two requests can be on their way
  always_ff @(posedge clk) begin
    if (reset_active) begin
      ha_req_ready <= 1'b0;
    end else begin
      ha_req_ready <= (&sweep_done) & skid_empty_next;
    end
  end

  rdc_rsp_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rsp_valid    (rsp_valid),
    .rsp_txn      (rsp_txn),
    .rsp_status   (rsp_status),
    .rsp_record   (rsp_record),
    .rsp_credit   (rsp_credit),
    .cpl_valid    (cpl_valid),
    .cpl_txn      (cpl_txn),
    .cpl_status   (cpl_status),
    .cpl_record   (cpl_record),
    .cpl_credit   (cpl_credit),
    .ha_rsp_valid (ha_rsp_valid),
    .ha_rsp_data  (ha_rsp_data),
    .ha_rsp_ready (ha_rsp_ready)
  );

endmodule
