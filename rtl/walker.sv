// Edge walker

module walker
  import bfs_pkg::*;
#(
  parameter int WALKER_ID = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Configuration
  input  logic [TILE_BITS-1:0] tile_id,
  input  logic [AXI_ADDRESS_BITS-1:0] offsets_base,
  input  logic [AXI_ADDRESS_BITS-1:0] neighbors_base,

  // Level control
  input  logic level_start,
  input  logic level_parity,
  input  logic halt,
  input  logic frontier_empty,

  // Frontier vertices from the dispatcher
  input  logic vertex_valid,
  input  logic [VERTEX_BITS-1:0] vertex,
  output logic vertex_ready,

  // Read requests to the AXI reader
  output logic read_valid,
  output logic [AXI_ADDRESS_BITS-1:0] read_address,
  output logic read_two_beats,
  input  logic read_ready,

  // Read beats routed back by ID
  input  logic beat_valid,
  input  logic [AXI_DATA_BITS-1:0] beat_data,
  input  logic [1:0] beat_response,
  input  logic beat_last,

  // Visits and markers into the crossbar
  output logic visit_valid,
  output logic [PORT_BITS-1:0] visit_destination,
  output message_t visit_message,
  input  logic visit_ready,

  // Status
  output logic idle,
  output logic response_error
);
endmodule
