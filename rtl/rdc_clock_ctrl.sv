module rdc_clock_ctrl
  import rdc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_active,
  input  logic [BANKS-1:0] sweep_done,
  input  logic [BANKS-1:0] bank_busy,
  input  logic [BANKS-1:0] bank_event,
  input  logic             tracker_busy,
  input  logic             tracker_event,
  output logic [BANKS-1:0] bank_clk,
  output logic             tracker_clk
);

  logic [BANKS-1:0] bank_enable;
  logic             tracker_enable;

  // enable flops, on through reset and sweep
  always_ff @(posedge clk) begin
    if (reset_active) begin
      bank_enable <= '1;
      tracker_enable <= 1'b1;
    end else begin
      bank_enable <= ~sweep_done | bank_busy | bank_event;
      tracker_enable <= tracker_busy | (|bank_busy) | tracker_event;
    end
  end

  // root gates
  // busy and the top's own event flops open the gate in the same cycle, and the
  // enable flop holds it open for one more edge, because a partition registers an
  // input before its registered busy can rise
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    rdc_icg u_gate (
      .clk     (clk),
      .enable  (bank_enable[b] | bank_busy[b] | bank_event[b]),
      .scan_en (scan_en),
      .gclk    (bank_clk[b])
    );
  end

  rdc_icg u_gate_tracker (
    .clk     (clk),
    .enable  (tracker_enable | tracker_busy | tracker_event),
    .scan_en (scan_en),
    .gclk    (tracker_clk)
  );

endmodule
