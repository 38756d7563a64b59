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

  initial begin
    temp_code = 12'h000;
    droop_code = 8'h00;
    code_valid = 1'b0;
  end

  // the alarm has no clock
  assign alarm = alarm_level;

  // configuration
  always @(cfg) begin
    cfg_now = cfg;
  end

  always @(posedge ref_clk) begin
    if (cfg !== cfg_sampled) begin
      cfg_changes = cfg_changes + 1;
      if (rst_n === 1'b1 && (^cfg === 1'bx || !cfg_legal[cfg])) begin
        cfg_illegal = cfg_illegal + 1;
        cfg_illegal_value = cfg;
      end
      cfg_sampled = cfg;
    end
  end

  // codes every eight reference cycles, launched 1.5 ns after the edge
  always @(posedge ref_clk) begin
    if (rst_n !== 1'b1) begin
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
