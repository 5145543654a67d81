// Configuration, status and readback registers

module tile_regs
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Requests from the ring node, held stable behind the toggle
  input  logic request_toggle,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [RING_BITS-1:0] request_data,
  output logic acknowledge_toggle,
  output logic [RING_BITS-1:0] response_data,
  output logic core_handshake_clear,
  input  logic ring_handshake_clear,

  // Configuration
  output logic [TILE_BITS-1:0] tile_id,
  output logic [SEARCH_TAG_BITS-1:0] search_tag,
  output logic [AXI_ADDRESS_BITS-1:0] offsets_base,
  output logic [AXI_ADDRESS_BITS-1:0] neighbors_base,
  output logic [VERTEX_BITS-1:0] root_vertex,
  output logic [RECORD_BITS-1:0] ecc_flip,
  output logic start,
  output logic halt,

  // Status
  input  logic running,
  input  logic done,
  input  logic halted,
  input  logic [DEPTH_BITS-1:0] level,
  input  logic reads_outstanding,
  input  logic [NUM_WALKERS-1:0] walker_idle,
  input  logic egress_idle,

  // Readback through the banks
  output logic [NUM_BANKS-1:0] access_valid,
  output logic [INDEX_BITS-1:0] access_index,
  input  logic [NUM_BANKS-1:0] access_done,
  input  logic [NUM_BANKS-1:0][1:0] access_state,
  input  logic [NUM_BANKS-1:0][VERTEX_BITS-1:0] access_parent,
  input  logic [NUM_BANKS-1:0][DEPTH_BITS-1:0] access_depth,
  input  logic [NUM_BANKS-1:0] access_corrected,
  input  logic [NUM_BANKS-1:0] access_uncorrectable,

  // Error pulses
  input  logic [NUM_BANKS-1:0] protocol_error,
  input  logic [NUM_BANKS-1:0] depth_overflow,
  input  logic [NUM_WALKERS-1:0] response_error,
  input  logic stale_beat,
  input  logic order_error,
  input  logic misroute_error,
  input  logic stale_flit,

  // Memory BIST results
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic [MBIST_MACROS-1:0] mbist_fail_bits
);
endmodule
