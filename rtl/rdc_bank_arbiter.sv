module rdc_bank_arbiter
  import rdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 head_valid,
  input  logic                 head_op,
  input  logic [SET_W-1:0]     head_set,
  input  logic                 head_held,
  input  logic [SET_W-1:0]     held_set,
  input  logic [SET_W-1:0]     arriving_set,
  input  logic [3:0]           update_valid,
  input  logic [3:0][SET_W-1:0] update_set,
  input  logic                 lookup_ready,
  input  logic                 update_ready,
  input  logic                 write_valid,
  input  logic [SET_W-1:0]     write_set,
  input  logic [ROW_W-1:0]     write_row,
  output logic                 pop,
  output logic                 sram_ce,
  output logic                 sram_we,
  output logic [SET_W-1:0]     sram_addr,
  output logic [ROW_W-1:0]     sram_wdata,
  output logic                 sweep_done
);

  logic [SET_W-1:0] sweep_set;
  logic             sweep_write;
  logic [3:0]       held_match;
  logic [3:0]       arriving_match;
  logic             set_busy;
  logic             credit_ready;

  // reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 1'b1;
      sweep_done <= sweep_set == SET_W'(SETS - 1);
    end
  end

  assign sweep_write = rst_n & !sweep_done;

  // set interlock against updates in B1 to B4, done for both head candidates
  // so that the head mux stays off the path to pop
  for (genvar stage = 0; stage < 4; stage++) begin : g_interlock
    assign held_match[stage] = update_valid[stage] & (update_set[stage] == held_set);
    assign arriving_match[stage] = update_valid[stage] & (update_set[stage] == arriving_set);
  end

  assign set_busy = head_held ? |held_match : |arriving_match;
  assign credit_ready = (head_op == OP_UPDATE) ? update_ready : lookup_ready;

  // a set write takes the cycle and the head waits
  assign pop = head_valid & sweep_done & !write_valid & !set_busy & credit_ready;

  assign sram_ce = pop | write_valid | sweep_write;
  assign sram_we = write_valid | sweep_write;
  assign sram_addr = write_valid ? write_set : (sweep_done ? head_set : sweep_set);
  assign sram_wdata = write_row & {ROW_W{sweep_done}};

endmodule
