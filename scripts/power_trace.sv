`timescale 1ns / 1ps

module power_trace;

  real end_ns;
  string file_name;

  // the SAIF writer counts every net from time 0 whenever tracing starts, so a run is traced
  // from its start to +saif_end_ns and a window is the difference of two such traces
  initial begin
    if ($value$plusargs("saif_end_ns=%f", end_ns) && $value$plusargs("saif_file=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0);
      #(end_ns);
      $display("TRACED %0.1f", $realtime);
      $finish;
    end
  end

endmodule

bind rdc_tb power_trace u_power_trace ();
