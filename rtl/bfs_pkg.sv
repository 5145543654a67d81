// Tile parameters and message formats

package bfs_pkg;

  // Sizing
  localparam int NUM_WALKERS = 4;
  localparam int NUM_BANKS = 8;
  localparam int NUM_SOURCES = NUM_WALKERS + 1;
  localparam int NUM_OUTPUTS = NUM_BANKS + 1;
  localparam int INGRESS_SOURCE = NUM_WALKERS;
  localparam int EGRESS_OUTPUT = NUM_BANKS;

  // Vertex numbering
  localparam int TILE_BITS = 6;
  localparam int BANK_BITS = 3;
  localparam int INDEX_BITS = 11;
  localparam int LOCAL_BITS = BANK_BITS + INDEX_BITS;
  localparam int VERTEX_BITS = TILE_BITS + LOCAL_BITS;
  localparam int DEPTH_BITS = 12;
  localparam int PORT_BITS = 4;

  // Bank storage
  localparam int QUEUE_ENTRIES = 32;
  localparam int QUEUE_ADDRESS_BITS = 5;
  localparam int STATE_WORDS = 64;
  localparam int STATE_ADDRESS_BITS = 6;
  localparam int VERTICES_PER_WORD = 32;
  localparam int RECORD_BITS = 39;
  localparam int RECORD_DATA_BITS = 32;
  localparam int RECORD_ADDRESS_BITS = 11;

  // Flow control
  localparam int INPUT_BUFFER_ENTRIES = 16;
  localparam int EGRESS_CREDITS = 8;
  localparam int MASK_CREDITS = 2;

  // Ports
  localparam int AXI_ADDRESS_BITS = 40;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 4;
  localparam int AXI_LEN_BITS = 8;
  localparam int FLIT_BITS = 64;
  localparam int RING_BITS = 16;
  localparam int SCAN_CHAINS = 16;
  localparam int SEARCH_TAG_BITS = 4;
  localparam int MBIST_MACROS = 3 * NUM_BANKS;

  // Vertex state codes
  typedef enum logic [1:0] {
    STATE_UNVISITED = 2'd0,
    STATE_FRONTIER_EVEN = 2'd1,
    STATE_FRONTIER_ODD = 2'd2,
    STATE_EXPANDED = 2'd3
  } vertex_state_t;

  // Crossbar message, 46 bits, also the bank queue entry.
  // A marker carries its expanded bit in vertex[0] and zeros in the rest of vertex and parent.
  typedef struct packed {
    logic marker;
    logic parity;
    logic [PORT_BITS-1:0] source;
    logic [VERTEX_BITS-1:0] vertex;
    logic [VERTEX_BITS-1:0] parent;
  } message_t;

  localparam int MESSAGE_BITS = $bits(message_t);

  // One macro size's March command, broadcast to every bank's collar
  typedef struct packed {
    logic write;
    logic read;
    logic [RECORD_ADDRESS_BITS-1:0] address;
    logic data;
  } mbist_command_t;

  // Bank number of a global vertex
  function automatic logic [BANK_BITS-1:0] vertex_bank(input logic [VERTEX_BITS-1:0] vertex);
    return vertex[LOCAL_BITS-1:INDEX_BITS];
  endfunction

  // Tile number of a global vertex
  function automatic logic [TILE_BITS-1:0] vertex_tile(input logic [VERTEX_BITS-1:0] vertex);
    return vertex[VERTEX_BITS-1:LOCAL_BITS];
  endfunction

endpackage
