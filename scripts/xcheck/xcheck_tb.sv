`timescale 1ns / 1ps

module xcheck_tb;

  import rdc_pkg::*;

  localparam real CLK_PERIOD = 0.943;
  localparam real REF_PERIOD = 10.0;
  localparam int RESET_CYCLES = 54;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 5;

  logic clk = 1'b0;
  logic sens_ref_clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REF_PERIOD / 2) sens_ref_clk = ~sens_ref_clk;

  logic rst_n;
  logic sens_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic ha_req_valid = 1'b0;
  logic ha_req_ready;
  logic [REQ_W-1:0] ha_req_data = '0;
  logic ha_rsp_valid;
  logic ha_rsp_ready = 1'b1;
  logic [RSP_W-1:0] ha_rsp_data;
  logic mc_cmd_valid;
  logic [MC_CMD_W-1:0] mc_cmd_data;
  logic mc_cmd_credit = 1'b0;
  logic mc_rsp_valid = 1'b0;
  logic [MC_RSP_W-1:0] mc_rsp_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [REG_DATA_W-1:0] reg_wdata = '0;
  logic reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic droop_alarm;

  rdc_top dut (.*);

  // faults for the check's own test
  string unknown_input;
  initial begin
    if ($value$plusargs("unknown=%s", unknown_input)) begin
      // a case statement on a string fails in Icarus
      if (unknown_input == "ha_req_valid") ha_req_valid = 1'bx;
      else if (unknown_input == "ha_rsp_ready") ha_rsp_ready = 1'bx;
      else if (unknown_input == "mc_cmd_credit") mc_cmd_credit = 1'bx;
      else if (unknown_input == "mc_rsp_valid") mc_rsp_valid = 1'bx;
      else if (unknown_input == "reg_req") reg_req = 1'bx;
      else if (unknown_input == "test_mode") test_mode = 1'bx;
      else if (unknown_input == "scan_en") scan_en = 1'bx;
      else $fatal(1, "xcheck: no input %s to leave unknown", unknown_input);
      $display("xcheck: %s left unknown", unknown_input);
    end
  end

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"ha_req_ready", "ha_rsp_valid", "mc_cmd_valid", "reg_ack", "droop_alarm"};
  assign control = {droop_alarm, reg_ack, mc_cmd_valid, ha_rsp_valid, ha_req_ready};

  int first_unknown [CONTROLS + SCAN_CHAINS];
  logic first_value [CONTROLS + SCAN_CHAINS];

  initial begin
    int failures;
    int unknown_scan;
    int ready_cycle;

    // both resets for their minimum length, released together between clock edges
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      sens_rst_n = 1'b1;
      $display("xcheck: reset skipped");
    end else begin
      rst_n = 1'b0;
      sens_rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sens_rst_n = 1'b1;

    // every control output, and scan_out for the record, mid-cycle
    for (int port = 0; port < CONTROLS + SCAN_CHAINS; port++) begin
      first_unknown[port] = -1;
    end
    ready_cycle = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (ha_req_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      for (int port = 0; port < CONTROLS; port++) begin
        if ($isunknown(control[port]) && first_unknown[port] < 0) begin
          first_unknown[port] = cycle;
          first_value[port] = control[port];
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ($isunknown(scan_out[chain]) && first_unknown[CONTROLS + chain] < 0) begin
          first_unknown[CONTROLS + chain] = cycle;
          first_value[CONTROLS + chain] = scan_out[chain];
        end
      end
    end

    $display("xcheck: ha_req_ready rose %0d cycles after reset", ready_cycle);
    // scan_out often ends on a data flop with no reset and carries no meaning outside shift, so
    // an unknown value there is counted but does not fail
    failures = 0;
    unknown_scan = 0;
    for (int port = 0; port < CONTROLS + SCAN_CHAINS; port++) begin
      if (first_unknown[port] >= 0) begin
        if (port < CONTROLS) begin
          failures++;
          $display("xcheck: %s is %b from cycle %0d after reset", control_name[port], first_value[port],
            first_unknown[port]);
        end else begin
          unknown_scan++;
        end
      end
    end
    $display("xcheck: %0d of %0d scan_out bits unknown in functional mode", unknown_scan, SCAN_CHAINS);
    if (failures != 0) begin
      $display("xcheck: FAIL, %0d of %0d control outputs unknown", failures, CONTROLS);
      $fatal(1);
    end
    $display("xcheck: PASS, %0d control outputs known for %0d cycles after a reset of %0d cycles", CONTROLS,
      CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
