module rdc_rf_32x46 (
  input  logic        clk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
