// Frontier mask collection and vertex hand-out

module frontier_dispatch
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [TILE_BITS-1:0] tile_id,
  input  logic level_start,
  input  logic halt,

  // Frontier masks from the banks' scans
  input  logic [NUM_BANKS-1:0] mask_valid,
  input  logic [NUM_BANKS-1:0][STATE_ADDRESS_BITS-1:0] mask_word,
  input  logic [NUM_BANKS-1:0][VERTICES_PER_WORD-1:0] mask_bits,
  output logic [NUM_BANKS-1:0] mask_credit,
  input  logic [NUM_BANKS-1:0] scan_done,

  // Vertices to the walkers
  output logic [NUM_WALKERS-1:0] vertex_valid,
  output logic [NUM_WALKERS-1:0][VERTEX_BITS-1:0] vertex,
  input  logic [NUM_WALKERS-1:0] vertex_ready,
  output logic frontier_empty
);
endmodule
