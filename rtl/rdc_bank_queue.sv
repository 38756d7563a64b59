module rdc_bank_queue
  import rdc_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             held,
  output logic [WIDTH-1:0] held_data
);

  // the head register is one of the queue's entries, so the store holds one fewer
  localparam int STORE_DEPTH = BANK_QUEUE_DEPTH - 1;
  localparam int POINTER_W = 4;

  logic                         hold_valid;
  logic [WIDTH-1:0]             hold_data;
  logic [WIDTH-1:0]             store [STORE_DEPTH];
  logic [POINTER_W-1:0]         write_pointer;
  logic [STORE_DEPTH-1:0]       read_select;
  logic [POINTER_W-1:0]         count;
  logic                         store_empty;
  logic                         refill;
  logic                         load_push;
  logic                         store_push;
  logic                         take;
  logic [WIDTH-1:0]             next_head;
  logic [WIDTH-1:0]             stored_head;

  // an arriving request is offered straight to the arbiter when the queue is empty
  assign head_valid = hold_valid | push;
  assign head_data = hold_valid ? hold_data : push_data;
  assign held = hold_valid;
  assign held_data = hold_data;

  assign store_empty = count == '0;
  assign refill = hold_valid & pop & !store_empty;
  assign load_push = push & (hold_valid ? (pop & store_empty) : !pop);
  assign store_push = push & hold_valid & !(pop & store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      write_pointer <= '0;
      read_select <= STORE_DEPTH'(1);
      count <= '0;
    end else begin
      hold_valid <= (hold_valid & !pop) | refill | load_push;
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      count <= count + POINTER_W'(store_push) - POINTER_W'(refill);
    end
  end

  // the head register reloads whenever it is empty or popped, so pop drives a single
  // select. a reload with nothing behind it leaves hold_valid low.
  assign take = !hold_valid | pop;
  // the read pointer is one-hot to keep the 65-bit read mux shallow
  always_comb begin
    stored_head = '0;
    for (int index = 0; index < STORE_DEPTH; index++) begin
      stored_head = stored_head | (store[index] & {WIDTH{read_select[index]}});
    end
  end

  assign next_head = store_empty ? push_data : stored_head;

  always_ff @(posedge clk) begin
    if (take) begin
      hold_data <= next_head;
    end
  end

  // every arrival is written into the free slot at the write pointer, and the slot is
  // kept only when store_push advances the pointer, which keeps pop off the write enables
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

endmodule
