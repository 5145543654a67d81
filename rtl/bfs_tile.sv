// Breadth-first-search tile

module bfs_tile
  import bfs_pkg::*;
(
  // Core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // AXI4 read master
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // Network flits
  input  logic net_in_valid,
  output logic net_in_ready,
  input  logic [63:0] net_in_flit,
  output logic net_out_valid,
  input  logic net_out_ready,
  output logic [63:0] net_out_flit,

  // Register ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Memory BIST
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clock roots
  logic core_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (ring_clock)
  );

  // Resets
  logic core_reset;
  logic core_port_enable;
  logic ring_reset;
  logic ring_port_enable;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset),
    .port_enable (core_port_enable)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .reset_n_in  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset       (ring_reset),
    .port_enable (ring_port_enable)
  );

  // Configuration and control
  logic [TILE_BITS-1:0] tile_id;
  logic [SEARCH_TAG_BITS-1:0] search_tag;
  logic [AXI_ADDRESS_BITS-1:0] offsets_base;
  logic [AXI_ADDRESS_BITS-1:0] neighbors_base;
  logic [VERTEX_BITS-1:0] root_vertex;
  logic [RECORD_BITS-1:0] ecc_flip;
  logic search_start;
  logic search_halt;
  logic running;
  logic done;
  logic halted;
  logic ingress_enable;
  logic level_start;
  logic level_parity;
  logic [DEPTH_BITS-1:0] level;

  // Bank side
  logic clear_start;
  logic [NUM_BANKS-1:0] clear_done;
  logic [NUM_BANKS-1:0] root_valid;
  logic [INDEX_BITS-1:0] root_index;
  logic [NUM_BANKS-1:0] bank_closed;
  logic [NUM_BANKS-1:0] close_expanded;
  logic [NUM_BANKS-1:0] walkers_queued;
  logic [NUM_BANKS-1:0][DEPTH_BITS-1:0] bank_level;
  logic [NUM_BANKS-1:0] mask_valid;
  logic [NUM_BANKS-1:0][STATE_ADDRESS_BITS-1:0] mask_word;
  logic [NUM_BANKS-1:0][VERTICES_PER_WORD-1:0] mask_bits;
  logic [NUM_BANKS-1:0] mask_credit;
  logic [NUM_BANKS-1:0] scan_done;
  logic [NUM_BANKS-1:0] access_valid;
  logic [INDEX_BITS-1:0] access_index;
  logic [NUM_BANKS-1:0] access_done;
  logic [NUM_BANKS-1:0][1:0] access_state;
  logic [NUM_BANKS-1:0][VERTEX_BITS-1:0] access_parent;
  logic [NUM_BANKS-1:0][DEPTH_BITS-1:0] access_depth;
  logic [NUM_BANKS-1:0] access_corrected;
  logic [NUM_BANKS-1:0] access_uncorrectable;
  logic [NUM_BANKS-1:0] protocol_error;
  logic [NUM_BANKS-1:0] depth_overflow;

  // Crossbar side
  logic [NUM_SOURCES-1:0] source_valid;
  logic [NUM_SOURCES-1:0][PORT_BITS-1:0] source_destination;
  message_t [NUM_SOURCES-1:0] source_message;
  logic [NUM_SOURCES-1:0] source_ready;
  logic [NUM_BANKS-1:0] bank_push;
  message_t [NUM_BANKS-1:0] bank_message;
  logic [NUM_BANKS-1:0] bank_credit;
  logic egress_push;
  message_t egress_message;
  logic egress_credit;

  // Walker side
  logic frontier_empty;
  logic [NUM_WALKERS-1:0] vertex_valid;
  logic [NUM_WALKERS-1:0][VERTEX_BITS-1:0] vertex;
  logic [NUM_WALKERS-1:0] vertex_ready;
  logic [NUM_WALKERS-1:0] read_valid;
  logic [NUM_WALKERS-1:0][AXI_ADDRESS_BITS-1:0] read_address;
  logic [NUM_WALKERS-1:0] read_two_beats;
  logic [NUM_WALKERS-1:0] read_ready;
  logic [NUM_WALKERS-1:0] beat_valid;
  logic [AXI_DATA_BITS-1:0] beat_data;
  logic [1:0] beat_response;
  logic beat_last;
  logic [NUM_WALKERS-1:0] walker_idle;
  logic [NUM_WALKERS-1:0] response_error;
  logic reads_outstanding;
  logic stale_beat;

  // Network side
  logic egress_idle;
  logic marker_taken;
  logic order_error;
  logic misroute_error;
  logic stale_flit;

  // Memory BIST
  logic mbist_active;
  mbist_command_t mbist_record_command;
  mbist_command_t mbist_state_command;
  mbist_command_t mbist_queue_command;
  logic [MBIST_MACROS-1:0] mbist_macro_fail;
  logic core_mbist_done;
  logic core_mbist_fail;
  logic [MBIST_MACROS-1:0] mbist_fail_bits;

  // Ring handshake
  logic request_toggle;
  logic request_write;
  logic [7:0] request_address;
  logic [RING_BITS-1:0] request_data;
  logic acknowledge_toggle;
  logic [RING_BITS-1:0] response_data;
  logic ring_handshake_clear;
  logic core_handshake_clear;

  // Walkers
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    walker #(
      .WALKER_ID (w)
    ) u_walker (
      .clk               (core_clock),
      .reset             (core_reset),
      .test_enable       (scan_en),
      .tile_id           (tile_id),
      .offsets_base      (offsets_base),
      .neighbors_base    (neighbors_base),
      .level_start       (level_start),
      .level_parity      (level_parity),
      .halt              (halted),
      .frontier_empty    (frontier_empty),
      .vertex_valid      (vertex_valid[w]),
      .vertex            (vertex[w]),
      .vertex_ready      (vertex_ready[w]),
      .read_valid        (read_valid[w]),
      .read_address      (read_address[w]),
      .read_two_beats    (read_two_beats[w]),
      .read_ready        (read_ready[w]),
      .beat_valid        (beat_valid[w]),
      .beat_data         (beat_data),
      .beat_response     (beat_response),
      .beat_last         (beat_last),
      .visit_valid       (source_valid[w]),
      .visit_destination (source_destination[w]),
      .visit_message     (source_message[w]),
      .visit_ready       (source_ready[w]),
      .idle              (walker_idle[w]),
      .response_error    (response_error[w])
    );
  end

  // AXI read port
  axi_reader u_axi_reader (
    .clk               (core_clock),
    .reset             (core_reset),
    .port_enable       (core_port_enable),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_two_beats    (read_two_beats),
    .read_ready        (read_ready),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_response     (beat_response),
    .beat_last         (beat_last),
    .reads_outstanding (reads_outstanding),
    .stale_beat        (stale_beat),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  // Frontier dispatcher
  frontier_dispatch u_frontier_dispatch (
    .clk            (core_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .tile_id        (tile_id),
    .level_start    (level_start),
    .halt           (halted),
    .mask_valid     (mask_valid),
    .mask_word      (mask_word),
    .mask_bits      (mask_bits),
    .mask_credit    (mask_credit),
    .scan_done      (scan_done),
    .vertex_valid   (vertex_valid),
    .vertex         (vertex),
    .vertex_ready   (vertex_ready),
    .frontier_empty (frontier_empty)
  );

  // Crossbar
  xbar u_xbar (
    .clk            (core_clock),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .in_valid       (source_valid),
    .in_destination (source_destination),
    .in_message     (source_message),
    .in_ready       (source_ready),
    .bank_push      (bank_push),
    .bank_message   (bank_message),
    .bank_credit    (bank_credit),
    .egress_push    (egress_push),
    .egress_message (egress_message),
    .egress_credit  (egress_credit)
  );

  // Check that every visit written into a bank queue names a vertex of that bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_check
    assert property (@(posedge core_clock) disable iff (core_reset)
                     bank_push[b] && !bank_message[b].marker |-> vertex_bank(bank_message[b].vertex) == BANK_BITS'(b))
      else $error("tile: bank %0d took a visit of vertex %h", b, bank_message[b].vertex);
  end

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bank #(
      .BANK_ID (b)
    ) u_bank (
      .clk                  (core_clock),
      .reset                (core_reset),
      .test_enable          (scan_en),
      .tile_id              (tile_id),
      .push                 (bank_push[b]),
      .push_message         (bank_message[b]),
      .credit               (bank_credit[b]),
      .clear_start          (clear_start),
      .clear_done           (clear_done[b]),
      .level_start          (level_start),
      .closed               (bank_closed[b]),
      .close_expanded       (close_expanded[b]),
      .walkers_queued       (walkers_queued[b]),
      .level_count          (bank_level[b]),
      .root_valid           (root_valid[b]),
      .root_index           (root_index),
      .root_vertex          (root_vertex),
      .mask_valid           (mask_valid[b]),
      .mask_word            (mask_word[b]),
      .mask_bits            (mask_bits[b]),
      .mask_credit          (mask_credit[b]),
      .scan_done            (scan_done[b]),
      .access_valid         (access_valid[b]),
      .access_index         (access_index),
      .access_done          (access_done[b]),
      .access_state         (access_state[b]),
      .access_parent        (access_parent[b]),
      .access_depth         (access_depth[b]),
      .access_corrected     (access_corrected[b]),
      .access_uncorrectable (access_uncorrectable[b]),
      .ecc_flip             (ecc_flip),
      .protocol_error       (protocol_error[b]),
      .depth_overflow       (depth_overflow[b]),
      .mbist_active         (mbist_active),
      .mbist_record_command (mbist_record_command),
      .mbist_state_command  (mbist_state_command),
      .mbist_queue_command  (mbist_queue_command),
      .mbist_fail           (mbist_macro_fail[3*b+:3])
    );
  end

  // Network port
  net_port u_net_port (
    .clk                 (core_clock),
    .reset               (core_reset),
    .port_enable         (core_port_enable),
    .test_enable         (scan_en),
    .tile_id             (tile_id),
    .search_tag          (search_tag),
    .ingress_enable      (ingress_enable),
    .halted              (halted),
    .level_start         (level_start),
    .walkers_queued      (walkers_queued),
    .net_in_valid        (net_in_valid),
    .net_in_ready        (net_in_ready),
    .net_in_flit         (net_in_flit),
    .net_out_valid       (net_out_valid),
    .net_out_ready       (net_out_ready),
    .net_out_flit        (net_out_flit),
    .ingress_valid       (source_valid[INGRESS_SOURCE]),
    .ingress_destination (source_destination[INGRESS_SOURCE]),
    .ingress_message     (source_message[INGRESS_SOURCE]),
    .ingress_ready       (source_ready[INGRESS_SOURCE]),
    .egress_push         (egress_push),
    .egress_message      (egress_message),
    .egress_credit       (egress_credit),
    .egress_idle         (egress_idle),
    .marker_taken        (marker_taken),
    .order_error         (order_error),
    .misroute_error      (misroute_error),
    .stale_flit          (stale_flit)
  );

  // Level control
  level_control u_level_control (
    .clk            (core_clock),
    .reset          (core_reset),
    .tile_id        (tile_id),
    .root_vertex    (root_vertex),
    .start          (search_start),
    .halt           (search_halt),
    .mbist_enable   (mbist_en),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .root_valid     (root_valid),
    .root_index     (root_index),
    .bank_closed    (bank_closed),
    .close_expanded (close_expanded),
    .marker_taken   (marker_taken),
    .level_start    (level_start),
    .level_parity   (level_parity),
    .level          (level),
    .halted         (halted),
    .running        (running),
    .done           (done),
    .ingress_enable (ingress_enable)
  );

  // Memory BIST
  mbist u_mbist (
    .clk            (core_clock),
    .reset          (core_reset),
    .mbist_enable   (mbist_en),
    .active         (mbist_active),
    .record_command (mbist_record_command),
    .state_command  (mbist_state_command),
    .queue_command  (mbist_queue_command),
    .macro_fail     (mbist_macro_fail),
    .done           (core_mbist_done),
    .fail           (core_mbist_fail),
    .fail_bits      (mbist_fail_bits)
  );

  // Registers, core side
  tile_regs u_tile_regs (
    .clk                  (core_clock),
    .reset                (core_reset),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .core_handshake_clear (core_handshake_clear),
    .ring_handshake_clear (ring_handshake_clear),
    .tile_id              (tile_id),
    .search_tag           (search_tag),
    .offsets_base         (offsets_base),
    .neighbors_base       (neighbors_base),
    .root_vertex          (root_vertex),
    .ecc_flip             (ecc_flip),
    .start                (search_start),
    .halt                 (search_halt),
    .running              (running),
    .done                 (done),
    .halted               (halted),
    .level                (level),
    .reads_outstanding    (reads_outstanding),
    .walker_idle          (walker_idle),
    .egress_idle          (egress_idle),
    .access_valid         (access_valid),
    .access_index         (access_index),
    .access_done          (access_done),
    .access_state         (access_state),
    .access_parent        (access_parent),
    .access_depth         (access_depth),
    .access_corrected     (access_corrected),
    .access_uncorrectable (access_uncorrectable),
    .protocol_error       (protocol_error),
    .depth_overflow       (depth_overflow),
    .response_error       (response_error),
    .stale_beat           (stale_beat),
    .order_error          (order_error),
    .misroute_error       (misroute_error),
    .stale_flit           (stale_flit),
    .mbist_done           (core_mbist_done),
    .mbist_fail           (core_mbist_fail),
    .mbist_fail_bits      (mbist_fail_bits)
  );

  // Register ring node
  ring_node u_ring_node (
    .clk                  (ring_clock),
    .reset                (ring_reset),
    .port_enable          (ring_port_enable),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .ring_handshake_clear (ring_handshake_clear),
    .core_handshake_clear (core_handshake_clear),
    .core_in_reset        (core_reset),
    .core_mbist_done      (core_mbist_done),
    .core_mbist_fail      (core_mbist_fail),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail)
  );

endmodule
