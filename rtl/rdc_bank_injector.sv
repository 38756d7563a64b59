module rdc_bank_injector
  import rdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    arm,
  input  logic [WAY_W-1:0]        arm_way,
  input  logic [INJECT_BIT_W-1:0] arm_bit0,
  input  logic [INJECT_BIT_W-1:0] arm_bit1,
  input  logic                    arm_double,
  input  logic                    consume,
  output logic [WAYS*CODE_W-1:0]  mask
);

  logic [WAYS-1:0]   way_select;
  logic [CODE_W-1:0] bit_select;
  logic [WAYS-1:0]   way_decoded;
  logic [CODE_W-1:0] bit_decoded;

  for (genvar index = 0; index < WAYS; index++) begin : g_way_decode
    assign way_decoded[index] = arm_way == WAY_W'(index);
  end

  // bit numbers above the codeword flip nothing
  for (genvar index = 0; index < CODE_W; index++) begin : g_bit_decode
    assign bit_decoded[index] = (arm_bit0 == INJECT_BIT_W'(index)) | (arm_double & (arm_bit1 == INJECT_BIT_W'(index)));
  end

  // a way select of zero is the disarmed state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_select <= '0;
    end else if (arm) begin
      way_select <= way_decoded;
    end else if (consume) begin
      way_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      bit_select <= bit_decoded;
    end
  end

  for (genvar index = 0; index < WAYS; index++) begin : g_mask
    assign mask[index * CODE_W +: CODE_W] = bit_select & {CODE_W{way_select[index]}};
  end

endmodule
