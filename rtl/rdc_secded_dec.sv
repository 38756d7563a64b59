module rdc_secded_dec
  import rdc_pkg::*;
(
  input  logic [CODE_W-1:0] code,
  output logic [CODE_W-1:0] corrected,
  output logic              error_corrected,
  output logic              error_uncorrectable
);

  localparam int LAST_POSITION = ENTRY_W + HAMMING_W;

  function automatic logic [HAMMING_W-1:0] data_position(input int index);
    int count;
    logic [HAMMING_W-1:0] position;
    count = 0;
    position = '0;
    for (int candidate = 3; candidate < 2 ** HAMMING_W; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = HAMMING_W'(candidate);
        end
        count++;
      end
    end
    return position;
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [CODE_W-1:0]    expected;
  // verilator lint_on UNUSEDSIGNAL
  logic [HAMMING_W-1:0] syndrome;
  logic                 parity_error;
  logic                 position_valid;
  logic [CODE_W-1:0]    flip;

  rdc_secded_enc u_enc (
    .entry (code[ENTRY_W-1:0]),
    .code  (expected)
  );

  assign syndrome = code[ENTRY_W +: HAMMING_W] ^ expected[ENTRY_W +: HAMMING_W];
  assign parity_error = ^code;
  assign position_valid = syndrome <= HAMMING_W'(LAST_POSITION);

  // flip only on odd parity, so a double error is passed on raw
  for (genvar index = 0; index < ENTRY_W; index++) begin : g_data
    assign flip[index] = parity_error & (syndrome == data_position(index));
  end

  for (genvar check = 0; check < HAMMING_W; check++) begin : g_check
    assign flip[ENTRY_W + check] = parity_error & (syndrome == HAMMING_W'(2 ** check));
  end

  assign flip[CODE_W-1] = parity_error & (syndrome == '0);

  assign corrected = code ^ flip;
  assign error_corrected = parity_error & position_valid;
  assign error_uncorrectable = parity_error ? !position_valid : (syndrome != '0);

endmodule
