// March C- controller for all macros

module mbist
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic mbist_enable,

  output logic active,
  output mbist_command_t record_command,
  output mbist_command_t state_command,
  output mbist_command_t queue_command,

  input  logic [MBIST_MACROS-1:0] macro_fail,
  output logic done,
  output logic fail,
  output logic [MBIST_MACROS-1:0] fail_bits
);
endmodule
