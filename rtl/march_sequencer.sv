// March C- address and data sequence for one macro size

module march_sequencer
  import bfs_pkg::*;
#(
  parameter int ADDRESS_BITS = RECORD_ADDRESS_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic run,
  output mbist_command_t command,
  output logic finished
);

  localparam int LAST_ELEMENT = 5;

  logic busy;
  logic [2:0] element;
  logic [ADDRESS_BITS-1:0] count;
  logic [ADDRESS_BITS-1:0] address;
  logic second;
  logic descending;
  logic paired;
  logic last_address;
  logic last_operation;
  logic operation_write;
  logic operation_data;

  // Decode the current element: w0, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element >= 3'd1 && element <= 3'd4;
  assign last_address = count == '1;

  // Count up in every element and invert the count for the descending ones
  assign address = descending ? ~count : count;
  assign last_operation = !paired || second;
  assign operation_write = element == 3'd0 || (paired && second);
  assign operation_data = paired && (second ^ (element == 3'd2 || element == 3'd4));

  // Step through the elements, one operation per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      finished <= 1'b0;
      element <= '0;
      count <= '0;
      second <= 1'b0;
    end else if (run && !busy && !finished) begin
      busy <= 1'b1;
    end else if (busy) begin
      second <= paired && !second;
      if (last_operation) begin
        count <= count + 1'b1;
        if (last_address) begin
          if (element == 3'(LAST_ELEMENT)) begin
            busy <= 1'b0;
            finished <= 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end
  end

  // Register the command for the collars
  always_ff @(posedge clk) begin
    if (reset) begin
      command <= '0;
    end else begin
      command.write <= busy && operation_write;
      command.read <= busy && !operation_write;
      command.address <= RECORD_ADDRESS_BITS'(address);
      command.data <= operation_data;
    end
  end

endmodule
