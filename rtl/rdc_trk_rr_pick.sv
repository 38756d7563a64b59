module rdc_trk_rr_pick #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request_next,
  input  logic             take,
  output logic [WIDTH-1:0] grant,
  output logic             grant_valid
);

  // the grant is chosen a cycle ahead from the requests as they will stand
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] grant_below;
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] pick;

  rdc_trk_prefix_or #(.WIDTH(WIDTH)) u_grant_below (
    .value (grant),
    .below (grant_below)
  );

  // search starts above the grant taken last
  assign mask = take ? grant_below : after_last;
  assign masked = request_next & mask;

  rdc_trk_prefix_or #(.WIDTH(WIDTH)) u_masked_below (
    .value (masked),
    .below (masked_below)
  );

  rdc_trk_prefix_or #(.WIDTH(WIDTH)) u_request_below (
    .value (request_next),
    .below (request_below)
  );

  assign pick = (|masked) ? (masked & ~masked_below) : (request_next & ~request_below);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '0;
      grant <= '0;
      grant_valid <= 1'b0;
    end else begin
      after_last <= mask;
      grant <= pick;
      grant_valid <= |request_next;
    end
  end

endmodule
