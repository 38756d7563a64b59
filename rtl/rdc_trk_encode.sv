module rdc_trk_encode #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 5
) (
  input  logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule
