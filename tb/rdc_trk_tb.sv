`timescale 1ns / 1ps

module rdc_trk_tb;

  localparam int SCAN_CHAINS = 13;
  localparam int CYCLE_LIMIT = 5000;
  localparam int IDLE_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] trk_valid = '0;
  logic [3:0] trk_kind = '0;
  logic [71:0] trk_txn = '0;
  logic [31:0] trk_set = '0;
  logic [99:0] trk_tag = '0;
  logic [51:0] trk_record = '0;
  logic [3:0] trk_credit;
  logic [3:0] trk_victim_ack;
  logic mc_ready = 1'b1;
  logic mc_valid;
  logic [63:0] mc_data;
  logic mc_rsp_valid = 1'b0;
  logic [31:0] mc_rsp_data = '0;
  logic cpl_valid;
  logic [17:0] cpl_txn;
  logic [2:0] cpl_status;
  logic [12:0] cpl_record;
  logic cpl_credit = 1'b0;
  logic stat_busy;
  logic stat_rsp_drop;
  logic stat_miss;
  logic [SCAN_CHAINS-1:0] scan_out;

  rdc_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .trk_valid      (trk_valid),
    .trk_kind       (trk_kind),
    .trk_txn        (trk_txn),
    .trk_set        (trk_set),
    .trk_tag        (trk_tag),
    .trk_record     (trk_record),
    .trk_credit     (trk_credit),
    .trk_victim_ack (trk_victim_ack),
    .mc_ready       (mc_ready),
    .mc_valid       (mc_valid),
    .mc_data        (mc_data),
    .mc_rsp_valid   (mc_rsp_valid),
    .mc_rsp_data    (mc_rsp_data),
    .cpl_valid      (cpl_valid),
    .cpl_txn        (cpl_txn),
    .cpl_status     (cpl_status),
    .cpl_record     (cpl_record),
    .cpl_credit     (cpl_credit),
    .stat_busy      (stat_busy),
    .stat_rsp_drop  (stat_rsp_drop),
    .stat_miss      (stat_miss)
  );

  real period_ns = 0.943;
  int cycle = 0;
  int errors = 0;
  string case_name = "reset";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d case %s: %s", cycle, case_name, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("the run passed %0d cycles", CYCLE_LIMIT));
      finish_bench();
    end
  end

  // inputs change at the falling edge and are taken at the next rising edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic expect_idle(input int count);
    for (int waited = 0; waited < count; waited++) begin
      @(negedge clk);
      if (stat_busy !== 1'b0) begin
        fail($sformatf("stat_busy is %b in idle cycle %0d, with no message, response or completion credit out",
                       stat_busy, waited));
        break;
      end
    end
  endtask

  task automatic push(input int bank, input logic kind, input logic [17:0] txn, input logic [7:0] set,
                      input logic [24:0] tag, input logic [12:0] record);
    trk_valid[bank] = 1'b1;
    trk_kind[bank] = kind;
    trk_txn[18*bank +: 18] = txn;
    trk_set[8*bank +: 8] = set;
    trk_tag[25*bank +: 25] = tag;
    trk_record[13*bank +: 13] = record;
    @(negedge clk);
    trk_valid = '0;
    if (stat_busy !== 1'b1) begin
      fail("stat_busy is low in the cycle after trk_valid");
    end
  endtask

  // stat_busy must stay high until the given command leaves on mc_valid
  task automatic wait_command(input logic kind, output logic [63:0] data);
    int waited;
    waited = 0;
    while (mc_valid !== 1'b1 && waited < 40) begin
      if (stat_busy !== 1'b1) begin
        fail("stat_busy fell while a message waited for its memory command");
      end
      @(negedge clk);
      waited = waited + 1;
    end
    data = mc_data;
    if (mc_valid !== 1'b1 || data[63] !== kind) begin
      fail($sformatf("no %s command on mc_valid within 40 cycles", kind ? "write" : "read"));
    end
  endtask

  initial begin
    string test_name;
    logic [63:0] command;
    int waited;

    if (!$value$plusargs("test=%s", test_name) || test_name != "busy") begin
      fail($sformatf("no test named %s", test_name));
      finish_bench();
    end

    // reset for 50 ns, with stat_busy high once the reset register is low
    wait_cycles(54);
    if (stat_busy !== 1'b1) begin
      fail($sformatf("stat_busy is %b while rst_n is low", stat_busy));
    end
    rst_n = 1'b1;
    wait_cycles(4);

    case_name = "idle after reset";
    expect_idle(IDLE_CYCLES);

    // a miss report, its read, the response and the completion, whose credit comes back late
    case_name = "miss";
    push(1, 1'b0, 18'h2b1c5, 8'h4e, 25'h0f1_a2b3, 13'h0);
    wait_command(1'b0, command);
    wait_cycles(6);
    mc_rsp_valid = 1'b1;
    mc_rsp_data = {13'h0, command[53:48], 13'h1a5c};
    @(negedge clk);
    mc_rsp_valid = 1'b0;
    waited = 0;
    while (cpl_valid !== 1'b1 && waited < 20) begin
      if (stat_busy !== 1'b1) begin
        fail("stat_busy fell while an entry waited for its completion");
      end
      @(negedge clk);
      waited = waited + 1;
    end
    if (cpl_valid !== 1'b1 || cpl_txn !== 18'h2b1c5 || cpl_status !== 3'b011 || cpl_record !== 13'h1a5c) begin
      fail($sformatf("completion %b txn %05h status %03b record %04h, expected txn 2b1c5 from memory with 1a5c",
                     cpl_valid, cpl_txn, cpl_status, cpl_record));
    end
    for (int held = 0; held < 20; held++) begin
      @(negedge clk);
      if (stat_busy !== 1'b1) begin
        fail("stat_busy fell while a completion credit was out");
        break;
      end
    end
    cpl_credit = 1'b1;
    @(negedge clk);
    cpl_credit = 1'b0;
    wait_cycles(3);
    case_name = "idle after the miss";
    expect_idle(IDLE_CYCLES);

    // a victim and its write
    case_name = "victim";
    push(2, 1'b1, 18'h0, 8'hb3, 25'h1c0_4d2e, 13'h0a71);
    wait_command(1'b1, command);
    if (command[12:0] !== 13'h0a71) begin
      fail($sformatf("write carries %04h, expected 0a71", command[12:0]));
    end
    wait_cycles(3);
    case_name = "idle after the victim";
    expect_idle(IDLE_CYCLES);

    finish_bench();
  end

endmodule
