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
endmodule
