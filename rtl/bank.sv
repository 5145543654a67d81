// Vertex bank: queue, state, parent and depth

module bank
  import bfs_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [TILE_BITS-1:0] tile_id,

  // Queue writes from the crossbar output register, and credits back
  input  logic push,
  input  message_t push_message,
  output logic credit,

  // Search and level control
  input  logic clear_start,
  output logic clear_done,
  input  logic level_start,
  output logic closed,
  output logic close_expanded,
  output logic walkers_queued,
  output logic [DEPTH_BITS-1:0] level_count,

  // Root injection
  input  logic root_valid,
  input  logic [INDEX_BITS-1:0] root_index,
  input  logic [VERTEX_BITS-1:0] root_vertex,

  // Frontier scan
  output logic mask_valid,
  output logic [STATE_ADDRESS_BITS-1:0] mask_word,
  output logic [VERTICES_PER_WORD-1:0] mask_bits,
  input  logic mask_credit,
  output logic scan_done,

  // Result readback
  input  logic access_valid,
  input  logic [INDEX_BITS-1:0] access_index,
  output logic access_done,
  output logic [1:0] access_state,
  output logic [VERTEX_BITS-1:0] access_parent,
  output logic [DEPTH_BITS-1:0] access_depth,
  output logic access_corrected,
  output logic access_uncorrectable,
  input  logic [RECORD_BITS-1:0] ecc_flip,

  // Error pulses
  output logic protocol_error,
  output logic depth_overflow,

  // Memory BIST
  input  logic mbist_active,
  input  mbist_command_t mbist_record_command,
  input  mbist_command_t mbist_state_command,
  input  mbist_command_t mbist_queue_command,
  output logic [2:0] mbist_fail
);
endmodule
