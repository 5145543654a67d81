// Memory BIST collar for one bank's three macros

module mbist_collar
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic active,
  input  mbist_command_t record_command,
  input  mbist_command_t state_command,
  input  mbist_command_t queue_command,

  // Parent and depth memory test port
  output logic record_test_chip_enable,
  output logic record_test_write_enable,
  output logic [RECORD_ADDRESS_BITS-1:0] record_test_address,
  output logic [RECORD_BITS-1:0] record_test_write_data,
  input  logic [RECORD_BITS-1:0] record_read_data,

  // State memory test port
  output logic state_test_read_enable,
  output logic [STATE_ADDRESS_BITS-1:0] state_test_read_address,
  output logic state_test_write_enable,
  output logic [STATE_ADDRESS_BITS-1:0] state_test_write_address,
  output logic [63:0] state_test_write_data,
  input  logic [63:0] state_read_data,

  // Queue memory test port
  output logic queue_test_read_enable,
  output logic [QUEUE_ADDRESS_BITS-1:0] queue_test_read_address,
  output logic queue_test_write_enable,
  output logic [QUEUE_ADDRESS_BITS-1:0] queue_test_write_address,
  output logic [MESSAGE_BITS-1:0] queue_test_write_data,
  input  logic [MESSAGE_BITS-1:0] queue_read_data,

  // Sticky fail bits: record, state, queue
  output logic [2:0] fail
);

  mbist_command_t record_q;
  mbist_command_t state_q;
  mbist_command_t queue_q;

  // Register the broadcast commands
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      record_q <= '0;
      state_q <= '0;
      queue_q <= '0;
    end else begin
      record_q <= record_command;
      state_q <= state_command;
      queue_q <= queue_command;
    end
  end

  // Drive the single-port memory, which reads with write enable low
  assign record_test_chip_enable = record_q.read || record_q.write;
  assign record_test_write_enable = record_q.write;
  assign record_test_address = record_q.address;
  assign record_test_write_data = {RECORD_BITS{record_q.data}};

  // Drive the two-port register files
  assign state_test_read_enable = state_q.read;
  assign state_test_read_address = state_q.address[STATE_ADDRESS_BITS-1:0];
  assign state_test_write_enable = state_q.write;
  assign state_test_write_address = state_q.address[STATE_ADDRESS_BITS-1:0];
  assign state_test_write_data = {64{state_q.data}};

  assign queue_test_read_enable = queue_q.read;
  assign queue_test_read_address = queue_q.address[QUEUE_ADDRESS_BITS-1:0];
  assign queue_test_write_enable = queue_q.write;
  assign queue_test_write_address = queue_q.address[QUEUE_ADDRESS_BITS-1:0];
  assign queue_test_write_data = {MESSAGE_BITS{queue_q.data}};

  // Delay the expected value to the edge after the read
  logic [2:0] compare;
  logic [2:0] expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare <= '0;
      expected <= '0;
    end else begin
      compare <= {queue_q.read, state_q.read, record_q.read};
      expected <= {queue_q.data, state_q.data, record_q.data};
    end
  end

  // Compare and keep sticky fail bits
  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= '0;
    end else begin
      fail[0] <= fail[0] || (compare[0] && record_read_data != {RECORD_BITS{expected[0]}});
      fail[1] <= fail[1] || (compare[1] && state_read_data != {64{expected[1]}});
      fail[2] <= fail[2] || (compare[2] && queue_read_data != {MESSAGE_BITS{expected[2]}});
    end
  end

endmodule
