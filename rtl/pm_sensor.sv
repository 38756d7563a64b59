(* blackbox *)
module pm_sensor (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg,
  output logic [11:0] temp_code,
  output logic [7:0]  droop_code,
  output logic        code_valid,
  output logic        alarm
);
endmodule
