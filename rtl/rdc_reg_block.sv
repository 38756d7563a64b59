module rdc_reg_block
  import rdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [REG_DATA_W-1:0]   reg_wdata,
  output logic                    reg_ack,
  output logic [REG_DATA_W-1:0]   reg_rdata,
  input  logic [BANKS-1:0]        sweep_done,
  input  logic [BANKS-1:0]        stat_lookup,
  input  logic [BANKS-1:0]        stat_hit,
  input  logic [BANKS-1:0]        stat_update,
  input  logic [BANKS-1:0]        stat_corrected,
  input  logic [BANKS-1:0]        stat_poison,
  input  logic [BANKS*SET_W-1:0]  stat_poison_set,
  input  logic                    stat_miss,
  input  logic                    stat_rsp_drop,
  output logic [BANKS-1:0]        inject_valid,
  output logic [WAY_W-1:0]        inject_way,
  output logic [INJECT_BIT_W-1:0] inject_bit0,
  output logic [INJECT_BIT_W-1:0] inject_bit1,
  output logic                    inject_double,
  output logic                    cfg_write,
  output logic [SENS_CFG_W-1:0]   cfg_wdata,
  input  logic                    cfg_write_done,
  input  logic                    cfg_busy,
  input  logic [SENS_CFG_W-1:0]   cfg_value,
  input  logic                    codes_valid,
  input  logic [TEMP_W-1:0]       codes_temp,
  input  logic [DROOP_W-1:0]      codes_droop
);

  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 12'h000;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 12'h004;
  localparam logic [REG_ADDR_W-1:0] ADDR_LOOKUPS = 12'h010;
  localparam logic [REG_ADDR_W-1:0] ADDR_HITS = 12'h014;
  localparam logic [REG_ADDR_W-1:0] ADDR_MISSES = 12'h018;
  localparam logic [REG_ADDR_W-1:0] ADDR_UPDATES = 12'h01C;
  localparam logic [REG_ADDR_W-1:0] ADDR_ECC_CORRECTED = 12'h020;
  localparam logic [REG_ADDR_W-1:0] ADDR_ECC_LOG = 12'h024;
  localparam logic [REG_ADDR_W-1:0] ADDR_RSP_DROP = 12'h028;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERR_INJECT = 12'h030;
  localparam logic [REG_ADDR_W-1:0] ADDR_SENS_CFG = 12'h040;
  localparam logic [REG_ADDR_W-1:0] ADDR_SENS_CODES = 12'h044;
  localparam logic [REG_DATA_W-1:0] ID_VALUE = 32'h5244_4301;

  localparam int SELECT_ID = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_LOOKUPS = 2;
  localparam int SELECT_HITS = 3;
  localparam int SELECT_MISSES = 4;
  localparam int SELECT_UPDATES = 5;
  localparam int SELECT_ECC_CORRECTED = 6;
  localparam int SELECT_ECC_LOG = 7;
  localparam int SELECT_RSP_DROP = 8;
  localparam int SELECT_ERR_INJECT = 9;
  localparam int SELECT_SENS_CFG = 10;
  localparam int SELECT_SENS_CODES = 11;
  localparam int SELECTS = 12;

  logic                  req_pin;
  logic                  write_pin;
  logic [REG_ADDR_W-1:0] addr_pin;
  // verilator lint_off UNUSEDSIGNAL
  logic [REG_DATA_W-1:0] wdata_pin;
  // verilator lint_on UNUSEDSIGNAL
  logic                  req_held;
  logic [SELECTS-1:0]    select;
  logic                  pending;
  logic                  cfg_access;
  logic                  perform;
  logic                  write_strobe;
  logic [REG_DATA_W-1:0] read_value;

  logic [BANKS-1:0]       lookup_event;
  logic [BANKS-1:0]       hit_event;
  logic [BANKS-1:0]       update_event;
  logic [BANKS-1:0]       corrected_event;
  logic [BANKS-1:0]       poison_event;
  logic [BANKS*SET_W-1:0] poison_set;
  logic                   miss_event;
  logic                   drop_event;

  logic [31:0]        lookups;
  logic [31:0]        hits;
  logic [31:0]        misses;
  logic [31:0]        updates;
  logic [31:0]        corrected;
  logic               log_valid;
  logic [BANK_W-1:0]  log_bank;
  logic [SET_W-1:0]   log_set;
  logic [7:0]         poison_count;
  logic [15:0]        drops;
  logic               log_clear;
  logic [BANK_W-1:0]  first_bank;
  logic [2:0]         poison_events;
  logic [8:0]         poison_sum;

  // register port pin registers
  always_ff @(posedge clk) begin
    req_pin <= reg_req;
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // address decode, registered
  always_ff @(posedge clk) begin
    req_held <= req_pin;
    select[SELECT_ID] <= (addr_pin == ADDR_ID);
    select[SELECT_STATUS] <= (addr_pin == ADDR_STATUS);
    select[SELECT_LOOKUPS] <= (addr_pin == ADDR_LOOKUPS);
    select[SELECT_HITS] <= (addr_pin == ADDR_HITS);
    select[SELECT_MISSES] <= (addr_pin == ADDR_MISSES);
    select[SELECT_UPDATES] <= (addr_pin == ADDR_UPDATES);
    select[SELECT_ECC_CORRECTED] <= (addr_pin == ADDR_ECC_CORRECTED);
    select[SELECT_ECC_LOG] <= (addr_pin == ADDR_ECC_LOG);
    select[SELECT_RSP_DROP] <= (addr_pin == ADDR_RSP_DROP);
    select[SELECT_ERR_INJECT] <= (addr_pin == ADDR_ERR_INJECT);
    select[SELECT_SENS_CFG] <= (addr_pin == ADDR_SENS_CFG);
    select[SELECT_SENS_CODES] <= (addr_pin == ADDR_SENS_CODES);
  end

  // four-phase handshake
  // a request is served once, while reg_ack is low, and reg_ack then waits for reg_req
  // to fall. the first cycle of a request is skipped because its decode is not yet
  // registered, and a configuration write also waits until the crossing takes it.
  assign pending = req_pin & req_held & ~reg_ack;
  assign cfg_access = write_pin & select[SELECT_SENS_CFG];
  assign perform = pending & (~cfg_access | cfg_write_done);
  assign write_strobe = perform & write_pin;

  assign cfg_write = pending & cfg_access;
  assign cfg_wdata = wdata_pin[SENS_CFG_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (!req_pin) begin
      reg_ack <= 1'b0;
    end else if (perform) begin
      reg_ack <= 1'b1;
    end
  end

  assign read_value = ({REG_DATA_W{select[SELECT_ID]}} & ID_VALUE)
                    | ({REG_DATA_W{select[SELECT_STATUS]}} & {29'd0, codes_valid, cfg_busy, &sweep_done})
                    | ({REG_DATA_W{select[SELECT_LOOKUPS]}} & lookups)
                    | ({REG_DATA_W{select[SELECT_HITS]}} & hits)
                    | ({REG_DATA_W{select[SELECT_MISSES]}} & misses)
                    | ({REG_DATA_W{select[SELECT_UPDATES]}} & updates)
                    | ({REG_DATA_W{select[SELECT_ECC_CORRECTED]}} & corrected)
                    | ({REG_DATA_W{select[SELECT_ECC_LOG]}} & {log_valid, 7'd0, poison_count, 6'd0, log_bank, log_set})
                    | ({REG_DATA_W{select[SELECT_RSP_DROP]}} & {16'd0, drops})
                    | ({REG_DATA_W{select[SELECT_SENS_CFG]}} & {{(REG_DATA_W - SENS_CFG_W){1'b0}}, cfg_value})
                    | ({REG_DATA_W{select[SELECT_SENS_CODES]}} & {codes_valid, 11'd0, codes_droop, codes_temp});

  always_ff @(posedge clk) begin
    if (perform) begin
      reg_rdata <= write_pin ? '0 : read_value;
    end
  end

  // error injection, one pulse to the addressed bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        inject_valid[b] <= write_strobe & select[SELECT_ERR_INJECT] & wdata_pin[0]
                           & (wdata_pin[2:1] == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe & select[SELECT_ERR_INJECT]) begin
      inject_way <= wdata_pin[5:3];
      inject_bit0 <= wdata_pin[11:6];
      inject_bit1 <= wdata_pin[17:12];
      inject_double <= wdata_pin[18];
    end
  end

  // event flight registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event <= '0;
      hit_event <= '0;
      update_event <= '0;
      corrected_event <= '0;
      poison_event <= '0;
      miss_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      lookup_event <= stat_lookup;
      hit_event <= stat_hit;
      update_event <= stat_update;
      corrected_event <= stat_corrected;
      poison_event <= stat_poison;
      miss_event <= stat_miss;
      drop_event <= stat_rsp_drop;
    end
  end

  always_ff @(posedge clk) begin
    poison_set <= stat_poison_set;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups <= '0;
      hits <= '0;
      misses <= '0;
      updates <= '0;
      corrected <= '0;
      drops <= '0;
    end else begin
      lookups <= lookups + 32'($countones(lookup_event));
      hits <= hits + 32'($countones(hit_event));
      misses <= misses + 32'(miss_event);
      updates <= updates + 32'($countones(update_event));
      corrected <= corrected + 32'($countones(corrected_event));
      if (drop_event & (drops != 16'hFFFF)) begin
        drops <= drops + 16'd1;
      end
    end
  end

  // error log, first poison event and a saturating count
  assign log_clear = write_strobe & select[SELECT_ECC_LOG] & wdata_pin[31];
  assign poison_events = 3'($countones(poison_event));
  assign poison_sum = {1'b0, poison_count} + 9'(poison_events);

  always_comb begin
    first_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (poison_event[b]) begin
        first_bank = BANK_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_bank <= '0;
      log_set <= '0;
      poison_count <= '0;
    end else begin
      log_valid <= (log_valid & ~log_clear) | (poison_event != '0);
      if ((poison_event != '0) & (~log_valid | log_clear)) begin
        log_bank <= first_bank;
        log_set <= poison_set[first_bank*SET_W +: SET_W];
      end
      poison_count <= poison_sum[8] ? 8'hFF : poison_sum[7:0];
    end
  end

endmodule
