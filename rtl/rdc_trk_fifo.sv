module rdc_trk_fifo #(
  parameter int WIDTH = 52,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             remain_valid,
  output logic [WIDTH-1:0] remain_data
);

  // entries shift toward slot 0, so the head is always a flop
  logic [DEPTH-1:0] slot_valid;
  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [WIDTH-1:0] shifted_data [DEPTH];
  logic [DEPTH-1:0] open_slot;
  logic [DEPTH-1:0] load;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (k == DEPTH - 1) begin
        shifted_valid[k] = pop ? 1'b0 : slot_valid[k];
        shifted_data[k] = slot_data[k];
      end else begin
        shifted_valid[k] = pop ? slot_valid[k+1] : slot_valid[k];
        shifted_data[k] = pop ? slot_data[k+1] : slot_data[k];
      end
    end
  end

  // the first free slot takes the port's data in every cycle and becomes valid only with push,
  // so push, which arrives late from the bank, enables no data flop
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (k == 0) begin
        open_slot[k] = ~shifted_valid[k];
      end else begin
        open_slot[k] = ~shifted_valid[k] & shifted_valid[k-1];
      end
      load[k] = push & open_slot[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shifted_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_data[k] <= open_slot[k] ? push_data : shifted_data[k];
    end
  end

  assign head_valid = slot_valid[0];
  assign head_data = slot_data[0];

  // head in the next cycle, not counting a push into an empty queue
  assign remain_valid = shifted_valid[0];
  assign remain_data = shifted_data[0];

endmodule
