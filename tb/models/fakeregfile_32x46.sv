module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [32];

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (int word = 0; word < 32; word++) begin
        mem[word] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, where a read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
