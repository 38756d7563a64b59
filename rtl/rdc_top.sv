module rdc_top
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sens_ref_clk,
  input  logic                  sens_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                  ha_req_valid,
  output logic                  ha_req_ready,
  input  logic [REQ_W-1:0]      ha_req_data,
  output logic                  ha_rsp_valid,
  input  logic                  ha_rsp_ready,
  output logic [RSP_W-1:0]      ha_rsp_data,

  output logic                  mc_cmd_valid,
  output logic [MC_CMD_W-1:0]   mc_cmd_data,
  input  logic                  mc_cmd_credit,
  input  logic                  mc_rsp_valid,
  input  logic [MC_RSP_W-1:0]   mc_rsp_data,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic                  droop_alarm
);

  localparam int TRACKER_SCAN_LSB = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = TRACKER_SCAN_LSB + TRACKER_SCAN_CHAINS;

  // resets
  logic partition_rst_n;
  logic top_rst_n;
  logic reset_active;
  logic clk_sens_rst_n;
  logic ref_sens_rst_n;
  logic ref_core_rst_n;

  // clocks
  logic [BANKS-1:0] bank_clk;
  logic             tracker_clk;

  // dispatch
  logic [BANKS-1:0]       req_valid;
  logic [BANKS-1:0]       req_op;
  logic [BANKS*TXN_W-1:0] req_txn;
  logic [BANKS*SET_W-1:0] req_set;
  logic [BANKS*TAG_W-1:0] req_tag;
  logic [BANKS*REC_W-1:0] req_record;
  logic [BANKS-1:0]       req_credit;

  // bank results
  logic [BANKS-1:0]          rsp_valid;
  logic [BANKS*TXN_W-1:0]    rsp_txn;
  logic [BANKS*STATUS_W-1:0] rsp_status;
  logic [BANKS*REC_W-1:0]    rsp_record;
  logic [BANKS-1:0]          rsp_credit;

  // bank to tracker channels
  logic [BANKS-1:0]       trk_valid;
  logic [BANKS-1:0]       trk_kind;
  logic [BANKS*TXN_W-1:0] trk_txn;
  logic [BANKS*SET_W-1:0] trk_set;
  logic [BANKS*TAG_W-1:0] trk_tag;
  logic [BANKS*REC_W-1:0] trk_record;
  logic [BANKS-1:0]       trk_credit;
  logic [BANKS-1:0]       trk_victim_ack;

  // tracker completions and memory channel
  logic                cpl_valid;
  logic [TXN_W-1:0]    cpl_txn;
  logic [STATUS_W-1:0] cpl_status;
  logic [REC_W-1:0]    cpl_record;
  logic                cpl_credit;
  logic                mc_ready;
  logic                mc_ready_changed;
  logic                tracker_mc_valid;
  logic [MC_CMD_W-1:0] tracker_mc_data;
  logic                tracker_rsp_valid;
  logic [MC_RSP_W-1:0] tracker_rsp_data;

  // status and error injection
  logic [BANKS-1:0]            bank_busy;
  logic [BANKS-1:0]            stat_sweep_done;
  logic [BANKS-1:0]            sweep_done;
  logic [BANKS-1:0]            stat_lookup;
  logic [BANKS-1:0]            stat_hit;
  logic [BANKS-1:0]            stat_update;
  logic [BANKS-1:0]            stat_corrected;
  logic [BANKS-1:0]            stat_poison;
  logic [BANKS*SET_W-1:0]      stat_poison_set;
  logic                        tracker_busy;
  logic                        stat_rsp_drop;
  logic                        stat_miss;
  logic [BANKS-1:0]            inject_valid;
  logic [WAY_W-1:0]            inject_way;
  logic [INJECT_BIT_W-1:0]     inject_bit0;
  logic [INJECT_BIT_W-1:0]     inject_bit1;
  logic                        inject_double;

  // sensor
  logic                  sensor_rst_n;
  logic [SENS_CFG_W-1:0] sensor_cfg;
  logic [TEMP_W-1:0]     sensor_temp;
  logic [DROOP_W-1:0]    sensor_droop;
  logic                  sensor_valid;
  logic                  sensor_alarm;
  logic                  cfg_write;
  logic [SENS_CFG_W-1:0] cfg_wdata;
  logic                  cfg_write_done;
  logic                  cfg_busy;
  logic [SENS_CFG_W-1:0] cfg_value;
  logic                  codes_valid;
  logic [TEMP_W-1:0]     codes_temp;
  logic [DROOP_W-1:0]    codes_droop;

  rdc_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .sens_ref_clk    (sens_ref_clk),
    .rst_n           (rst_n),
    .sens_rst_n      (sens_rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .top_rst_n       (top_rst_n),
    .reset_active    (reset_active),
    .clk_sens_rst_n  (clk_sens_rst_n),
    .ref_sens_rst_n  (ref_sens_rst_n),
    .ref_core_rst_n  (ref_core_rst_n)
  );

  rdc_clock_ctrl u_clock_ctrl (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_active  (reset_active),
    .sweep_done    (sweep_done),
    .bank_busy     (bank_busy),
    .bank_event    (req_valid | rsp_credit | inject_valid),
    .tracker_busy  (tracker_busy),
    .tracker_event (tracker_rsp_valid | cpl_credit | mc_ready_changed),
    .bank_clk      (bank_clk),
    .tracker_clk   (tracker_clk)
  );

  rdc_west_port u_west_port (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .reset_active    (reset_active),
    .ha_req_valid    (ha_req_valid),
    .ha_req_ready    (ha_req_ready),
    .ha_req_data     (ha_req_data),
    .ha_rsp_valid    (ha_rsp_valid),
    .ha_rsp_ready    (ha_rsp_ready),
    .ha_rsp_data     (ha_rsp_data),
    .stat_sweep_done (stat_sweep_done),
    .sweep_done      (sweep_done),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_txn         (req_txn),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_record      (req_record),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .rsp_txn         (rsp_txn),
    .rsp_status      (rsp_status),
    .rsp_record      (rsp_record),
    .rsp_credit      (rsp_credit),
    .cpl_valid       (cpl_valid),
    .cpl_txn         (cpl_txn),
    .cpl_status      (cpl_status),
    .cpl_record      (cpl_record),
    .cpl_credit      (cpl_credit)
  );

  rdc_east_port u_east_port (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .mc_cmd_valid      (mc_cmd_valid),
    .mc_cmd_data       (mc_cmd_data),
    .mc_cmd_credit     (mc_cmd_credit),
    .mc_rsp_valid      (mc_rsp_valid),
    .mc_rsp_data       (mc_rsp_data),
    .tracker_mc_valid  (tracker_mc_valid),
    .tracker_mc_data   (tracker_mc_data),
    .mc_ready          (mc_ready),
    .mc_ready_changed  (mc_ready_changed),
    .tracker_rsp_valid (tracker_rsp_valid),
    .tracker_rsp_data  (tracker_rsp_data)
  );

  rdc_reg_block u_reg_block (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sweep_done      (sweep_done),
    .stat_lookup     (stat_lookup),
    .stat_hit        (stat_hit),
    .stat_update     (stat_update),
    .stat_corrected  (stat_corrected),
    .stat_poison     (stat_poison),
    .stat_poison_set (stat_poison_set),
    .stat_miss       (stat_miss),
    .stat_rsp_drop   (stat_rsp_drop),
    .inject_valid    (inject_valid),
    .inject_way      (inject_way),
    .inject_bit0     (inject_bit0),
    .inject_bit1     (inject_bit1),
    .inject_double   (inject_double),
    .cfg_write       (cfg_write),
    .cfg_wdata       (cfg_wdata),
    .cfg_write_done  (cfg_write_done),
    .cfg_busy        (cfg_busy),
    .cfg_value       (cfg_value),
    .codes_valid     (codes_valid),
    .codes_temp      (codes_temp),
    .codes_droop     (codes_droop)
  );

  rdc_sens_if u_sens_if (
    .clk            (clk),
    .sens_ref_clk   (sens_ref_clk),
    .rst_n          (top_rst_n),
    .clk_sens_rst_n (clk_sens_rst_n),
    .ref_sens_rst_n (ref_sens_rst_n),
    .ref_core_rst_n (ref_core_rst_n),
    .sensor_rst_n   (sensor_rst_n),
    .sensor_cfg     (sensor_cfg),
    .sensor_temp    (sensor_temp),
    .sensor_droop   (sensor_droop),
    .sensor_valid   (sensor_valid),
    .cfg_write      (cfg_write),
    .cfg_wdata      (cfg_wdata),
    .cfg_write_done (cfg_write_done),
    .cfg_busy       (cfg_busy),
    .cfg_value      (cfg_value),
    .codes_valid    (codes_valid),
    .codes_temp     (codes_temp),
    .codes_droop    (codes_droop)
  );

  pm_sensor u_sensor (
    .ref_clk    (sens_ref_clk),
    .rst_n      (sensor_rst_n),
    .cfg        (sensor_cfg),
    .temp_code  (sensor_temp),
    .droop_code (sensor_droop),
    .code_valid (sensor_valid),
    .alarm      (sensor_alarm)
  );

  // the alarm is not registered and reaches its pin through buffers placed by the flow
  assign droop_alarm = sensor_alarm;

  // banks
  rdc_bank u_bank0 (
    .clk               (bank_clk[0]),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid         (req_valid[0]),
    .req_op            (req_op[0]),
    .req_txn           (req_txn[0*TXN_W +: TXN_W]),
    .req_set           (req_set[0*SET_W +: SET_W]),
    .req_tag           (req_tag[0*TAG_W +: TAG_W]),
    .req_record        (req_record[0*REC_W +: REC_W]),
    .req_credit        (req_credit[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_txn           (rsp_txn[0*TXN_W +: TXN_W]),
    .rsp_status        (rsp_status[0*STATUS_W +: STATUS_W]),
    .rsp_record        (rsp_record[0*REC_W +: REC_W]),
    .rsp_credit        (rsp_credit[0]),
    .trk_valid         (trk_valid[0]),
    .trk_kind          (trk_kind[0]),
    .trk_txn           (trk_txn[0*TXN_W +: TXN_W]),
    .trk_set           (trk_set[0*SET_W +: SET_W]),
    .trk_tag           (trk_tag[0*TAG_W +: TAG_W]),
    .trk_record        (trk_record[0*REC_W +: REC_W]),
    .trk_credit        (trk_credit[0]),
    .trk_victim_ack    (trk_victim_ack[0]),
    .cfg_inject_valid  (inject_valid[0]),
    .cfg_inject_way    (inject_way),
    .cfg_inject_bit0   (inject_bit0),
    .cfg_inject_bit1   (inject_bit1),
    .cfg_inject_double (inject_double),
    .stat_busy         (bank_busy[0]),
    .stat_sweep_done   (stat_sweep_done[0]),
    .stat_lookup       (stat_lookup[0]),
    .stat_hit          (stat_hit[0]),
    .stat_update       (stat_update[0]),
    .stat_corrected    (stat_corrected[0]),
    .stat_poison       (stat_poison[0]),
    .stat_poison_set   (stat_poison_set[0*SET_W +: SET_W])
  );

  rdc_bank u_bank1 (
    .clk               (bank_clk[1]),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid         (req_valid[1]),
    .req_op            (req_op[1]),
    .req_txn           (req_txn[1*TXN_W +: TXN_W]),
    .req_set           (req_set[1*SET_W +: SET_W]),
    .req_tag           (req_tag[1*TAG_W +: TAG_W]),
    .req_record        (req_record[1*REC_W +: REC_W]),
    .req_credit        (req_credit[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_txn           (rsp_txn[1*TXN_W +: TXN_W]),
    .rsp_status        (rsp_status[1*STATUS_W +: STATUS_W]),
    .rsp_record        (rsp_record[1*REC_W +: REC_W]),
    .rsp_credit        (rsp_credit[1]),
    .trk_valid         (trk_valid[1]),
    .trk_kind          (trk_kind[1]),
    .trk_txn           (trk_txn[1*TXN_W +: TXN_W]),
    .trk_set           (trk_set[1*SET_W +: SET_W]),
    .trk_tag           (trk_tag[1*TAG_W +: TAG_W]),
    .trk_record        (trk_record[1*REC_W +: REC_W]),
    .trk_credit        (trk_credit[1]),
    .trk_victim_ack    (trk_victim_ack[1]),
    .cfg_inject_valid  (inject_valid[1]),
    .cfg_inject_way    (inject_way),
    .cfg_inject_bit0   (inject_bit0),
    .cfg_inject_bit1   (inject_bit1),
    .cfg_inject_double (inject_double),
    .stat_busy         (bank_busy[1]),
    .stat_sweep_done   (stat_sweep_done[1]),
    .stat_lookup       (stat_lookup[1]),
    .stat_hit          (stat_hit[1]),
    .stat_update       (stat_update[1]),
    .stat_corrected    (stat_corrected[1]),
    .stat_poison       (stat_poison[1]),
    .stat_poison_set   (stat_poison_set[1*SET_W +: SET_W])
  );

  rdc_bank u_bank2 (
    .clk               (bank_clk[2]),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid         (req_valid[2]),
    .req_op            (req_op[2]),
    .req_txn           (req_txn[2*TXN_W +: TXN_W]),
    .req_set           (req_set[2*SET_W +: SET_W]),
    .req_tag           (req_tag[2*TAG_W +: TAG_W]),
    .req_record        (req_record[2*REC_W +: REC_W]),
    .req_credit        (req_credit[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_txn           (rsp_txn[2*TXN_W +: TXN_W]),
    .rsp_status        (rsp_status[2*STATUS_W +: STATUS_W]),
    .rsp_record        (rsp_record[2*REC_W +: REC_W]),
    .rsp_credit        (rsp_credit[2]),
    .trk_valid         (trk_valid[2]),
    .trk_kind          (trk_kind[2]),
    .trk_txn           (trk_txn[2*TXN_W +: TXN_W]),
    .trk_set           (trk_set[2*SET_W +: SET_W]),
    .trk_tag           (trk_tag[2*TAG_W +: TAG_W]),
    .trk_record        (trk_record[2*REC_W +: REC_W]),
    .trk_credit        (trk_credit[2]),
    .trk_victim_ack    (trk_victim_ack[2]),
    .cfg_inject_valid  (inject_valid[2]),
    .cfg_inject_way    (inject_way),
    .cfg_inject_bit0   (inject_bit0),
    .cfg_inject_bit1   (inject_bit1),
    .cfg_inject_double (inject_double),
    .stat_busy         (bank_busy[2]),
    .stat_sweep_done   (stat_sweep_done[2]),
    .stat_lookup       (stat_lookup[2]),
    .stat_hit          (stat_hit[2]),
    .stat_update       (stat_update[2]),
    .stat_corrected    (stat_corrected[2]),
    .stat_poison       (stat_poison[2]),
    .stat_poison_set   (stat_poison_set[2*SET_W +: SET_W])
  );

  rdc_bank u_bank3 (
    .clk               (bank_clk[3]),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out          (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid         (req_valid[3]),
    .req_op            (req_op[3]),
    .req_txn           (req_txn[3*TXN_W +: TXN_W]),
    .req_set           (req_set[3*SET_W +: SET_W]),
    .req_tag           (req_tag[3*TAG_W +: TAG_W]),
    .req_record        (req_record[3*REC_W +: REC_W]),
    .req_credit        (req_credit[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_txn           (rsp_txn[3*TXN_W +: TXN_W]),
    .rsp_status        (rsp_status[3*STATUS_W +: STATUS_W]),
    .rsp_record        (rsp_record[3*REC_W +: REC_W]),
    .rsp_credit        (rsp_credit[3]),
    .trk_valid         (trk_valid[3]),
    .trk_kind          (trk_kind[3]),
    .trk_txn           (trk_txn[3*TXN_W +: TXN_W]),
    .trk_set           (trk_set[3*SET_W +: SET_W]),
    .trk_tag           (trk_tag[3*TAG_W +: TAG_W]),
    .trk_record        (trk_record[3*REC_W +: REC_W]),
    .trk_credit        (trk_credit[3]),
    .trk_victim_ack    (trk_victim_ack[3]),
    .cfg_inject_valid  (inject_valid[3]),
    .cfg_inject_way    (inject_way),
    .cfg_inject_bit0   (inject_bit0),
    .cfg_inject_bit1   (inject_bit1),
    .cfg_inject_double (inject_double),
    .stat_busy         (bank_busy[3]),
    .stat_sweep_done   (stat_sweep_done[3]),
    .stat_lookup       (stat_lookup[3]),
    .stat_hit          (stat_hit[3]),
    .stat_update       (stat_update[3]),
    .stat_corrected    (stat_corrected[3]),
    .stat_poison       (stat_poison[3]),
    .stat_poison_set   (stat_poison_set[3*SET_W +: SET_W])
  );

  // tracker
  rdc_tracker u_tracker (
    .clk            (tracker_clk),
    .rst_n          (partition_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TRACKER_SCAN_LSB +: TRACKER_SCAN_CHAINS]),
    .scan_out       (scan_out[TRACKER_SCAN_LSB +: TRACKER_SCAN_CHAINS]),
    .trk_valid      (trk_valid),
    .trk_kind       (trk_kind),
    .trk_txn        (trk_txn),
    .trk_set        (trk_set),
    .trk_tag        (trk_tag),
    .trk_record     (trk_record),
    .trk_credit     (trk_credit),
    .trk_victim_ack (trk_victim_ack),
    .mc_ready       (mc_ready),
    .mc_valid       (tracker_mc_valid),
    .mc_data        (tracker_mc_data),
    .mc_rsp_valid   (tracker_rsp_valid),
    .mc_rsp_data    (tracker_rsp_data),
    .cpl_valid      (cpl_valid),
    .cpl_txn        (cpl_txn),
    .cpl_status     (cpl_status),
    .cpl_record     (cpl_record),
    .cpl_credit     (cpl_credit),
    .stat_busy      (tracker_busy),
    .stat_rsp_drop  (stat_rsp_drop),
    .stat_miss      (stat_miss)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_LSB +: TOP_CLK_SCAN_CHAINS + TOP_REF_SCAN_CHAINS] = '0;

endmodule
