module rdc_secded_enc
  import rdc_pkg::*;
(
  input  logic [ENTRY_W-1:0] entry,
  output logic [CODE_W-1:0]  code
);

  // data bit i sits at the i-th Hamming position that is not a power of two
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

  function automatic logic [ENTRY_W-1:0] check_mask(input logic [2:0] check);
    logic [ENTRY_W-1:0] mask;
    logic [HAMMING_W-1:0] position;
    for (int index = 0; index < ENTRY_W; index++) begin
      position = data_position(index);
      mask[index] = position[check];
    end
    return mask;
  endfunction

  // the overall parity bit covers the data bits whose position has even weight,
  // which is the same as the parity of the data and the six check bits
  function automatic logic [ENTRY_W-1:0] parity_mask();
    logic [ENTRY_W-1:0] mask;
    logic [HAMMING_W-1:0] position;
    for (int index = 0; index < ENTRY_W; index++) begin
      position = data_position(index);
      mask[index] = ~^position;
    end
    return mask;
  endfunction

  logic [HAMMING_W-1:0] check;
  logic                 parity;

  for (genvar bit_index = 0; bit_index < HAMMING_W; bit_index++) begin : g_check
    assign check[bit_index] = ^(entry & check_mask(3'(bit_index)));
  end

  assign parity = ^(entry & parity_mask());

  assign code = {parity, check, entry};

endmodule
