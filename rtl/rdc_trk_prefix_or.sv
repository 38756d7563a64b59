module rdc_trk_prefix_or #(
  parameter int WIDTH = 32,
  parameter int STAGES = 6
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] below
);

  // below[i] is the or of value[i-1:0], built in log2 stages
  logic [WIDTH-1:0] partial [STAGES+1];

  assign partial[0] = value << 1;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign partial[stage+1] = partial[stage] | (partial[stage] << (1 << stage));
  end

  assign below = partial[STAGES];

endmodule
