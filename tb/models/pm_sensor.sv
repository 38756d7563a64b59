`timescale 1ns / 1ps

module pm_sensor (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg,
  output logic [11:0] temp_code,
  output logic [7:0]  droop_code,
  output logic        code_valid,
  output logic        alarm
);

  import rdc_tb_sensor_pkg::*;

  logic [2:0] phase = 3'd0;
  logic [3:0] cfg_taken = 4'h0;
  logic rst_n_taken = 1'b0;

  initial begin
    temp_code = 12'h000;
    droop_code = 8'h00;
    code_valid = 1'b0;
  end

  // the alarm has no clock
  assign alarm = alarm_level;

  // inputs
  always @(cfg) begin
    cfg_now = cfg;
  end

  // rst_n and cfg are taken at the falling edge and used at the next rising one. The block
  // launches them from the rising edge, which in a zero-delay netlist is the same time step as
  // the sensor's own edge, and the order of the two then depends on the clock tree.
  always @(negedge ref_clk) begin
    rst_n_taken = rst_n;
    cfg_taken = cfg;
  end

  // configuration
  always @(posedge ref_clk) begin
    if (cfg_taken !== cfg_sampled) begin
      cfg_changes = cfg_changes + 1;
      if (cfg_judged && rst_n_taken === 1'b1 && (^cfg_taken === 1'bx || !cfg_legal[cfg_taken])) begin
        cfg_illegal = cfg_illegal + 1;
        cfg_illegal_value = cfg_taken;
      end
      cfg_sampled = cfg_taken;
    end
  end

  // codes every eight reference cycles, launched 1.5 ns after the edge
  always @(posedge ref_clk) begin
    if (rst_n_taken !== 1'b1) begin
      phase <= 3'd0;
      code_valid <= #1.5 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        temp_code <= #1.5 temperature;
        droop_code <= #1.5 droop;
        code_valid <= #1.5 1'b1;
      end else begin
        code_valid <= #1.5 1'b0;
      end
    end
  end

  always @(posedge code_valid) begin
    snapshots = snapshots + 1;
  end

endmodule
