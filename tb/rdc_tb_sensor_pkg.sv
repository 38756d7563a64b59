package rdc_tb_sensor_pkg;

  // stimulus of the sensor model
  logic [11:0] temperature = 12'h2c4;
  logic [7:0] droop = 8'h3b;
  logic alarm_level = 1'b0;

  // configuration values that the register block may deliver, judged from the end of the first
  // reset, since before it the sensor's inputs hold the block's start state
  bit cfg_legal [16];
  bit cfg_judged = 1'b0;

  // what the sensor model saw, and its configuration input now
  logic [3:0] cfg_now = 4'h0;
  logic [3:0] cfg_sampled = 4'h0;
  int cfg_changes = 0;
  int cfg_illegal = 0;
  logic [3:0] cfg_illegal_value = 4'h0;
  int snapshots = 0;

endpackage
