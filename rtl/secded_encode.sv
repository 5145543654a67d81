// Record SEC-DED encoder

module secded_encode
  import bfs_pkg::*;
(
  input  logic [RECORD_DATA_BITS-1:0] data,
  output logic [RECORD_BITS-1:0] code
);

  localparam int CHECK_BITS = RECORD_BITS - RECORD_DATA_BITS - 1;

  // Number data bits by the Hamming positions that are not powers of two
  function automatic logic [CHECK_BITS-1:0] data_column(input int bit_index);
    logic [CHECK_BITS-1:0] column;
    int count;
    column = '0;
    count = 0;
    for (int position = 3; position < 2 ** CHECK_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index) begin
          column = CHECK_BITS'(position);
        end
        count++;
      end
    end
    return column;
  endfunction

  logic [CHECK_BITS-1:0] check;

  // Form the Hamming check bits
  always_comb begin
    check = '0;
    for (int i = 0; i < RECORD_DATA_BITS; i++) begin
      check = check ^ ({CHECK_BITS{data[i]}} & data_column(i));
    end
  end

  // Append the overall parity
  assign code = {^{check, data}, check, data};

endmodule
