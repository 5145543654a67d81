// Record SEC-DED decoder

module secded_decode
  import bfs_pkg::*;
(
  input  logic [RECORD_BITS-1:0] code,
  output logic [RECORD_DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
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

  logic [RECORD_DATA_BITS-1:0] received;
  logic [CHECK_BITS-1:0] syndrome;
  logic [RECORD_DATA_BITS-1:0] flip;
  logic parity_error;
  logic check_error;
  logic located;

  assign received = code[RECORD_DATA_BITS-1:0];

  // Recompute the check bits against the stored ones
  always_comb begin
    syndrome = code[RECORD_BITS-2:RECORD_DATA_BITS];
    for (int i = 0; i < RECORD_DATA_BITS; i++) begin
      syndrome = syndrome ^ ({CHECK_BITS{received[i]}} & data_column(i));
    end
  end

  assign parity_error = ^code;

  // Locate a single data bit in error
  always_comb begin
    for (int i = 0; i < RECORD_DATA_BITS; i++) begin
      flip[i] = parity_error && syndrome == data_column(i);
    end
  end

  // A syndrome of one bit points at a check bit, and zero at the parity bit
  assign check_error = (syndrome & (syndrome - 1'b1)) == '0;
  assign located = check_error || |flip;

  assign data = received ^ flip;
  assign corrected = parity_error && located;
  assign uncorrectable = parity_error ? !located : syndrome != '0;

endmodule
