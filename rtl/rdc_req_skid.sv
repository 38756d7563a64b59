module rdc_req_skid #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             empty_next
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             bypass;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] entry_data [2];

  // head is the pin register while the buffer is empty
  assign bypass = (count == 2'd0);
  assign out_valid = bypass ? in_valid : 1'b1;
  assign out_data = bypass ? in_data : entry_data[read_pointer];

  assign push = in_valid & ~(bypass & out_take);
  assign pop = out_take & ~bypass;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  assign empty_next = (count_next == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // entries
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rdc_icg u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 1'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry_data[i] = value;
  end

endmodule
