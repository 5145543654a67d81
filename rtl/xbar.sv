// Visit crossbar with credit flow control

module xbar
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Sources: walkers, then the ingress
  input  logic [NUM_SOURCES-1:0] in_valid,
  input  logic [NUM_SOURCES-1:0][PORT_BITS-1:0] in_destination,
  input  message_t [NUM_SOURCES-1:0] in_message,
  output logic [NUM_SOURCES-1:0] in_ready,

  // Bank queues, written straight from the output registers
  output logic [NUM_BANKS-1:0] bank_push,
  output message_t [NUM_BANKS-1:0] bank_message,
  input  logic [NUM_BANKS-1:0] bank_credit,

  // Network egress
  output logic egress_push,
  output message_t egress_message,
  input  logic egress_credit
);
endmodule
