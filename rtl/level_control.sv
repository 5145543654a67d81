// Tile barrier, level counter, start and termination

module level_control
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [TILE_BITS-1:0] tile_id,
  input  logic [VERTEX_BITS-1:0] root_vertex,
  input  logic start,
  input  logic halt,

  // Banks
  output logic clear_start,
  input  logic [NUM_BANKS-1:0] clear_done,
  output logic [NUM_BANKS-1:0] root_valid,
  output logic [INDEX_BITS-1:0] root_index,
  input  logic [NUM_BANKS-1:0] bank_closed,
  input  logic [NUM_BANKS-1:0] close_expanded,

  // Level broadcast
  output logic level_start,
  output logic level_parity,
  output logic [DEPTH_BITS-1:0] level,
  output logic halted,

  // Status
  output logic running,
  output logic done,
  output logic ingress_enable
);
endmodule
