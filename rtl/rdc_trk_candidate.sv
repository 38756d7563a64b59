module rdc_trk_candidate #(
  parameter int WIDTH = 48,
  parameter int INDEX_W = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [WIDTH-1:0]   request,
  input  logic               take,
  input  logic               drop,
  output logic               valid,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  logic             keep;
  logic [WIDTH-1:0] eligible;
  logic [WIDTH-1:0] after_candidate;
  logic [WIDTH-1:0] above_index;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] eligible_below;
  logic [WIDTH-1:0] pick;
  logic [INDEX_W-1:0] pick_index;

  assign keep = valid & ~take & ~drop;

  // round robin from just above the previous candidate
  assign eligible = request & ~onehot;
  assign masked = eligible & after_candidate;

  rdc_trk_prefix_or #(.WIDTH(WIDTH)) u_masked_below (
    .value (masked),
    .below (masked_below)
  );

  rdc_trk_prefix_or #(.WIDTH(WIDTH)) u_eligible_below (
    .value (eligible),
    .below (eligible_below)
  );

  assign pick = (|masked) ? (masked & ~masked_below) : (eligible & ~eligible_below);

  rdc_trk_encode #(.WIDTH(WIDTH), .INDEX_W(INDEX_W)) u_pick_index (
    .onehot (pick),
    .index  (pick_index)
  );

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_index[i] = INDEX_W'(i) > index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      onehot <= '0;
      index <= '0;
      after_candidate <= '0;
    end else begin
      after_candidate <= above_index;
      if (!keep) begin
        valid <= |eligible;
        onehot <= pick;
        index <= pick_index;
      end
    end
  end

endmodule
