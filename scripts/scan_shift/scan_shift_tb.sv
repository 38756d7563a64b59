`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 64;

  // shift clock, 200 MHz
  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // the tester holds both resets high while it shifts
  `SCAN_DUT dut (
    .clk          (clk),
    .rst_n        (1'b1),
`ifdef SCAN_REFERENCE_CLOCK
    .sens_ref_clk (clk),
    .sens_rst_n   (1'b1),
`endif
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];

  // true when scan_out of a chain repeats scan_in after delay cycles, with the given inversion
  function automatic bit shifts(int chain, int delay, int inversion);
    for (int cycle = delay; cycle < observed.size(); cycle++) begin
      if (observed[cycle][chain] !== (applied[cycle - delay][chain] ^ inversion[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string table_path;
    string report_path;
    int table_file;
    int report_file;
    int index;
    int length;
    int inversion;
    int cycles;
    int failures;
    int measured_length;
    int measured_inversion;

    // expected chains, one "index flops inversion" line each
    if (!$value$plusargs("chains=%s", table_path) || !$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "scan shift: +chains=FILE and +report=FILE are required");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $fatal(1, "scan shift: cannot read %s", table_path);
    end
    while ($fscanf(table_file, "%d %d %d", index, length, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1) begin
        $fatal(1, "scan shift: bad line in %s: %0d %0d %0d", table_path, index, length, inversion);
      end
      expected_length[index] = length;
      expected_inversion[index] = inversion;
    end
    $fclose(table_file);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 0) begin
        $fatal(1, "scan shift: no expected length for chain %0d", chain);
      end
      if (expected_length[chain] > cycles) begin
        cycles = expected_length[chain];
      end
    end
    cycles += MARGIN;

    // shift a pseudo-random word every cycle, sampling scan_out before the input changes
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      applied.push_back(scan_in);
    end

    // each chain against its expected length and inversion, and its measured ones
    report_file = $fopen(report_path, "w");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length = -1;
      measured_inversion = -1;
      for (int delay = 0; delay <= cycles - MARGIN && measured_length < 0; delay++) begin
        for (int candidate = 0; candidate < 2; candidate++) begin
          if (measured_length < 0 && shifts(chain, delay, candidate)) begin
            measured_length = delay;
            measured_inversion = candidate;
          end
        end
      end
      if (measured_length == expected_length[chain] && measured_inversion == expected_inversion[chain]) begin
        $fwrite(report_file, "chain %0d flops %0d inversion %0d measured %0d inversion %0d pass\n", chain,
          expected_length[chain], expected_inversion[chain], measured_length, measured_inversion);
      end else begin
        failures++;
        $fwrite(report_file, "chain %0d flops %0d inversion %0d measured %0d inversion %0d FAIL\n", chain,
          expected_length[chain], expected_inversion[chain], measured_length, measured_inversion);
        $display("scan shift: chain %0d expected %0d flops inversion %0d, measured %0d inversion %0d", chain,
          expected_length[chain], expected_inversion[chain], measured_length, measured_inversion);
      end
    end
    $fwrite(report_file, "chains %0d failed %0d cycles %0d\n", CHAINS, failures, cycles);
    $fclose(report_file);

    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: %0d chains passed in %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
