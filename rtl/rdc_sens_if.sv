module rdc_sens_if
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  sens_ref_clk,
  input  logic                  rst_n,
  input  logic                  clk_sens_rst_n,
  input  logic                  ref_sens_rst_n,
  input  logic                  ref_core_rst_n,
  output logic                  sensor_rst_n,
  output logic [SENS_CFG_W-1:0] sensor_cfg,
  input  logic [TEMP_W-1:0]     sensor_temp,
  input  logic [DROOP_W-1:0]    sensor_droop,
  input  logic                  sensor_valid,
  input  logic                  cfg_write,
  input  logic [SENS_CFG_W-1:0] cfg_wdata,
  output logic                  cfg_write_done,
  output logic                  cfg_busy,
  output logic [SENS_CFG_W-1:0] cfg_value,
  output logic                  codes_valid,
  output logic [TEMP_W-1:0]     codes_temp,
  output logic [DROOP_W-1:0]    codes_droop
);

  localparam int CODES_W = TEMP_W + DROOP_W;

  logic               link_n;
  logic               cfg_request;
  logic               cfg_ack_sync;
  logic               resend;
  logic               cfg_idle;
  logic               cfg_start;
  logic               snap_sync;
  logic               snap_seen;

  logic               ref_link_n;
  logic [TEMP_W-1:0]  temp_capture;
  logic [DROOP_W-1:0] droop_capture;
  logic               valid_capture;
  logic               snap_toggle;
  logic               snap_ack_sync;
  logic               snap_idle;
  logic [CODES_W-1:0] snap_hold;
  logic               cfg_request_sync;
  logic               cfg_seen;

  // clk side, held in reset while either domain is
  always_ff @(posedge clk) begin
    link_n <= rst_n & clk_sens_rst_n;
  end

  // configuration transfer
  // cfg_value changes only with a new request toggle and stays put until the
  // acknowledge returns, so the sensor side may sample it at any time in between
  rdc_sync2 u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_seen),
    .q   (cfg_ack_sync)
  );

  assign cfg_idle = link_n & (cfg_request == cfg_ack_sync);
  assign cfg_start = cfg_idle & (resend | cfg_write);
  assign cfg_write_done = cfg_start & cfg_write;
  assign cfg_busy = ~cfg_idle | resend;

  always_ff @(posedge clk) begin
    if (!link_n) begin
      cfg_request <= 1'b0;
      resend <= 1'b1;
    end else if (cfg_start) begin
      cfg_request <= ~cfg_request;
      resend <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_value <= '0;
    end else if (cfg_write_done) begin
      cfg_value <= cfg_wdata;
    end
  end

  // code snapshot, taken when its toggle arrives
  rdc_sync2 u_snap_sync (
    .clk (clk),
    .d   (snap_toggle),
    .q   (snap_sync)
  );

  always_ff @(posedge clk) begin
    if (!link_n) begin
      snap_seen <= 1'b0;
      codes_valid <= 1'b0;
      codes_temp <= '0;
      codes_droop <= '0;
    end else if (snap_sync != snap_seen) begin
      snap_seen <= snap_sync;
      codes_valid <= 1'b1;
      {codes_temp, codes_droop} <= snap_hold;
    end
  end

  // sens_ref_clk side, held in reset while either domain is
  always_ff @(posedge sens_ref_clk) begin
    ref_link_n <= ref_sens_rst_n & ref_core_rst_n;
    sensor_rst_n <= ref_sens_rst_n;
  end

  // capture of the sensor outputs
  always_ff @(posedge sens_ref_clk) begin
    temp_capture <= sensor_temp;
    droop_capture <= sensor_droop;
  end

  always_ff @(posedge sens_ref_clk) begin
    if (!ref_link_n) begin
      valid_capture <= 1'b0;
    end else begin
      valid_capture <= sensor_valid;
    end
  end

  // snapshot hold, reloaded only after the clk side has taken the previous one
  rdc_sync2 u_snap_ack_sync (
    .clk (sens_ref_clk),
    .d   (snap_seen),
    .q   (snap_ack_sync)
  );

  assign snap_idle = (snap_toggle == snap_ack_sync);

  always_ff @(posedge sens_ref_clk) begin
    if (!ref_link_n) begin
      snap_toggle <= 1'b0;
      snap_hold <= '0;
    end else if (valid_capture & snap_idle) begin
      snap_toggle <= ~snap_toggle;
      snap_hold <= {temp_capture, droop_capture};
    end
  end

  // configuration register of the sensor
  rdc_sync2 u_cfg_sync (
    .clk (sens_ref_clk),
    .d   (cfg_request),
    .q   (cfg_request_sync)
  );

  always_ff @(posedge sens_ref_clk) begin
    if (!ref_link_n) begin
      cfg_seen <= 1'b0;
      sensor_cfg <= '0;
    end else if (cfg_request_sync != cfg_seen) begin
      cfg_seen <= cfg_request_sync;
      sensor_cfg <= cfg_value;
    end
  end

endmodule
