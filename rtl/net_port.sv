// Network ingress and egress adapters

module net_port
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_enable,
  input  logic test_enable,

  input  logic [TILE_BITS-1:0] tile_id,
  input  logic [SEARCH_TAG_BITS-1:0] search_tag,
  input  logic ingress_enable,
  input  logic level_start,
  input  logic level_parity,
  input  logic [NUM_BANKS-1:0] walkers_queued,

  // Network pins
  input  logic net_in_valid,
  output logic net_in_ready,
  input  logic [FLIT_BITS-1:0] net_in_flit,
  output logic net_out_valid,
  input  logic net_out_ready,
  output logic [FLIT_BITS-1:0] net_out_flit,

  // Ingress into crossbar source 8
  output logic ingress_valid,
  output logic [PORT_BITS-1:0] ingress_destination,
  output message_t ingress_message,
  input  logic ingress_ready,

  // Egress from crossbar output 8
  input  logic egress_push,
  input  message_t egress_message,
  output logic egress_credit,

  // Status and error pulses
  output logic egress_idle,
  output logic order_error,
  output logic misroute_error,
  output logic stale_flit
);
endmodule
