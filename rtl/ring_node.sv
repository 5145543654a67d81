// Register ring node on the ring clock

module ring_node
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_enable,

  // Ring pins
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Requests to the core, held stable behind the toggle
  output logic request_toggle,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [RING_BITS-1:0] request_data,
  input  logic acknowledge_toggle,
  input  logic [RING_BITS-1:0] response_data,
  output logic ring_handshake_clear,
  input  logic core_handshake_clear,
  input  logic core_in_reset,

  // Memory BIST status from the core domain
  input  logic core_mbist_done,
  input  logic core_mbist_fail,
  output logic mbist_done,
  output logic mbist_fail
);
endmodule
