module rdc_rsp_fifo
  import rdc_pkg::*;
#(
  parameter int WIDTH = 34,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_next;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entry_data [DEPTH];

  assign head = entry_data[read_pointer];

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  // nonempty is a flop, since it starts the merge's arbitration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      nonempty <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count_next;
      nonempty <= push | (nonempty & ~(pop & (count == 1)));
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rdc_icg u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == POINTER_W'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry_data[i] = value;
  end

endmodule
