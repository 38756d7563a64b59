module rdc_east_port
  import rdc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                mc_cmd_valid,
  output logic [MC_CMD_W-1:0] mc_cmd_data,
  input  logic                mc_cmd_credit,
  input  logic                mc_rsp_valid,
  input  logic [MC_RSP_W-1:0] mc_rsp_data,
  input  logic                tracker_mc_valid,
  input  logic [MC_CMD_W-1:0] tracker_mc_data,
  output logic                mc_ready,
  output logic                mc_ready_changed,
  output logic                tracker_rsp_valid,
  output logic [MC_RSP_W-1:0] tracker_rsp_data
);

  // a command may leave the tracker up to this many cycles after the ready cycle that
  // allowed it (mc_ready register, select and payload read, command register)
  localparam int READY_LATENCY = 3;
  localparam int COUNT_W = $clog2(MC_CREDITS + 1);
  localparam int HELD_W = $clog2(READY_LATENCY + 1);

  logic                     credit_pin;
  logic [COUNT_W-1:0]       credits;
  logic [COUNT_W-1:0]       credits_next;
  logic [READY_LATENCY-2:0] ready_history;
  logic [HELD_W-1:0]        held;

  // memory command pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
    end else begin
      mc_cmd_valid <= tracker_mc_valid;
    end
  end

  // the reserved field and the entry bits above the tracker's depth are zero
  localparam int CMD_ENTRY_LSB = MC_CMD_W - 1 - 9 - ENTRY_IDX_W;
  localparam int USED_TOP = CMD_ENTRY_LSB + $clog2(TRACKER_ENTRIES);

  always_ff @(posedge clk) begin
    mc_cmd_data[MC_CMD_W-1] <= tracker_mc_data[MC_CMD_W-1];
    mc_cmd_data[USED_TOP-1:0] <= tracker_mc_data[USED_TOP-1:0];
  end

  assign mc_cmd_data[MC_CMD_W-2:USED_TOP] = '0;

  // memory response and credit pin registers
  always_ff @(posedge clk) begin
    credit_pin <= mc_cmd_credit;
    tracker_rsp_valid <= mc_rsp_valid;
    tracker_rsp_data <= mc_rsp_data;
  end

  // credit counter
  always_comb begin
    credits_next = credits;
    if (tracker_mc_valid & ~credit_pin) begin
      credits_next = credits - 1'b1;
    end else if (credit_pin & ~tracker_mc_valid) begin
      credits_next = credits + 1'b1;
    end
  end

  // every ready cycle that may still bring a command holds one credit
  always_comb begin
    held = HELD_W'(mc_ready);
    for (int i = 0; i < READY_LATENCY - 1; i++) begin
      held = held + HELD_W'(ready_history[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_W'(MC_CREDITS);
      mc_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      credits <= credits_next;
      mc_ready <= (credits_next > COUNT_W'(held));
      ready_history <= {ready_history[READY_LATENCY-3:0], mc_ready};
    end
  end

  assign mc_ready_changed = mc_ready ^ ready_history[0];

endmodule
