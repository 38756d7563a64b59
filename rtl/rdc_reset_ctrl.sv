module rdc_reset_ctrl (
  input  logic clk,
  input  logic sens_ref_clk,
  input  logic rst_n,
  input  logic sens_rst_n,
  input  logic test_mode,
  output logic partition_rst_n,
  output logic top_rst_n,
  output logic reset_active,
  output logic clk_sens_rst_n,
  output logic ref_sens_rst_n,
  output logic ref_core_rst_n
);

  logic core_sync_n;
  logic core_select_n;
  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic clk_sens_sync_n;
  logic ref_sens_sync_n;
  logic ref_core_sync_n;

  // core reset into clk
  rdc_sync2 u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // the tester drives reset directly, so the synchronizer is bypassed in test mode
  assign core_select_n = test_mode ? rst_n : core_sync_n;

  // distribution
  always_ff @(posedge clk) begin
    stage1_n <= core_select_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  assign partition_rst_n = stage2_n;
  assign top_rst_n = stage3_n;
  assign reset_active = ~(core_select_n & stage1_n & stage2_n & stage3_n);

  // sensor reset into clk
  rdc_sync2 u_sens_rst_sync_clk (
    .clk (clk),
    .d   (sens_rst_n),
    .q   (clk_sens_sync_n)
  );

  assign clk_sens_rst_n = test_mode ? sens_rst_n : clk_sens_sync_n;

  // both resets into sens_ref_clk
  rdc_sync2 u_sens_rst_sync (
    .clk (sens_ref_clk),
    .d   (sens_rst_n),
    .q   (ref_sens_sync_n)
  );

  rdc_sync2 u_rst_sync_ref (
    .clk (sens_ref_clk),
    .d   (rst_n),
    .q   (ref_core_sync_n)
  );

  assign ref_sens_rst_n = test_mode ? sens_rst_n : ref_sens_sync_n;
  assign ref_core_rst_n = test_mode ? rst_n : ref_core_sync_n;

endmodule
