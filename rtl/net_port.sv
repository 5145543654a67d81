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
  input  logic halted,
  input  logic level_start,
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
  output logic marker_taken,
  output logic order_error,
  output logic misroute_error,
  output logic stale_flit
);

  localparam int EGRESS_POINTER_BITS = $clog2(EGRESS_CREDITS);
  localparam int WALKER_COUNT_BITS = $clog2(NUM_WALKERS + 1);

  // Flit fields
  localparam int FLIT_MARKER = 63;
  localparam int FLIT_PARITY = 62;
  localparam int FLIT_EXPANDED = 61;
  localparam int FLIT_TAG = 57;
  localparam int FLIT_VERTEX = 20;
  localparam int FLIT_PARENT = 0;

  // Take flits into a skid buffer, so that a registered ready never overruns it.
  // The skid register is empty whenever ready is high, so it takes the pins on every such cycle.
  logic [FLIT_BITS-1:0] skid_flit;
  logic [FLIT_BITS-1:0] head_flit;
  logic skid_valid;
  logic skid_select;
  logic skid_valid_next;
  logic head_valid;
  logic head_take;
  logic in_ready;
  logic in_push;
  logic in_pop;

  assign net_in_ready = in_ready && port_enable;
  assign in_push = net_in_valid && net_in_ready;
  assign head_take = !head_valid || in_pop;
  assign skid_valid_next = skid_valid ? !head_take : in_push && !head_take;

  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_flit <= net_in_flit;
    end
  end

  // Select the head's source with a copy of skid_valid, which keeps the 64 loads off the ready path
  always_ff @(posedge clk) begin
    if (head_take) begin
      head_flit <= skid_select ? skid_flit : net_in_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= !head_take || skid_valid || in_push;
      skid_valid <= skid_valid_next;
      skid_select <= skid_valid_next;
      in_ready <= (ingress_enable || halted) && !skid_valid_next;
    end
  end

  // Remember the tag of a halted search, which a TILE write can change while halted
  logic [SEARCH_TAG_BITS-1:0] halted_tag;

  always_ff @(posedge clk) begin
    if (!halted) begin
      halted_tag <= search_tag;
    end
  end

  // Classify the oldest flit.
  // A halted tile drops only the halted search's flits, and holds any other flit, like an idle tile, until the ingress is enabled.
  logic head_marker;
  logic head_parity;
  logic [VERTEX_BITS-1:0] head_vertex;
  logic head_halted;
  logic head_stale;
  logic head_misroute;
  logic head_out_of_order;
  logic head_discard;
  logic expected_parity;
  logic slot_free;
  logic [BANK_BITS-1:0] marker_bank;
  logic marker_last;

  assign head_marker = head_flit[FLIT_MARKER];
  assign head_parity = head_flit[FLIT_PARITY];
  assign head_vertex = head_flit[FLIT_VERTEX+:VERTEX_BITS];

  assign head_halted = halted && head_flit[FLIT_TAG+:SEARCH_TAG_BITS] == halted_tag;
  assign head_stale = head_flit[FLIT_TAG+:SEARCH_TAG_BITS] != search_tag;
  assign head_misroute = !head_marker && vertex_tile(head_vertex) != tile_id;
  assign head_out_of_order = head_parity != expected_parity;
  assign head_discard = head_halted || (ingress_enable && (head_stale || head_misroute || head_out_of_order));

  assign slot_free = !ingress_valid || ingress_ready;
  assign marker_last = marker_bank == BANK_BITS'(NUM_BANKS - 1);
  assign in_pop = head_valid && (head_discard || (ingress_enable && slot_free && (!head_marker || marker_last)));

  // Flag discarded flits, highest reason first
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_flit <= 1'b0;
      misroute_error <= 1'b0;
      order_error <= 1'b0;
    end else begin
      stale_flit <= head_valid && ingress_enable && head_stale;
      misroute_error <= head_valid && ingress_enable && !head_stale && head_misroute;
      order_error <= head_valid && ingress_enable && !head_stale && !head_misroute && head_out_of_order;
    end
  end

  // Track the network level by the markers taken, from level 0 at each start
  always_ff @(posedge clk) begin
    if (reset || !ingress_enable) begin
      expected_parity <= 1'b0;
      marker_bank <= '0;
    end else if (head_valid && !head_discard && head_marker && slot_free) begin
      marker_bank <= marker_bank + 1'b1;
      if (marker_last) begin
        expected_parity <= !expected_parity;
      end
    end
  end

  // Hand visits and marker copies to the crossbar.
  // The payload loads whenever the slot is free, so that the discard decision drives only the valid flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
    end else if (slot_free) begin
      ingress_valid <= head_valid && ingress_enable && !head_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free) begin
      ingress_message.marker <= head_marker;
      ingress_message.parity <= head_parity;
      ingress_message.source <= PORT_BITS'(INGRESS_SOURCE);
      if (head_marker) begin
        ingress_destination <= PORT_BITS'(marker_bank);
        ingress_message.vertex <= VERTEX_BITS'(head_flit[FLIT_EXPANDED]);
        ingress_message.parent <= '0;
      end else begin
        ingress_destination <= PORT_BITS'(vertex_bank(head_vertex));
        ingress_message.vertex <= head_vertex;
        ingress_message.parent <= head_flit[FLIT_PARENT+:VERTEX_BITS];
      end
    end
  end

  // Buffer pushes from the crossbar, one clock gate per entry.
  // The marker bits are kept apart in plain flops, so that the pop decision skips the wide multiplexer.
  typedef struct packed {
    logic parity;
    logic [PORT_BITS-1:0] source;
    logic [VERTEX_BITS-1:0] vertex;
    logic [VERTEX_BITS-1:0] parent;
  } egress_entry_t;

  egress_entry_t out_entry [EGRESS_CREDITS];
  logic [EGRESS_POINTER_BITS:0] out_write_pointer;
  logic [EGRESS_POINTER_BITS:0] out_read_pointer;
  logic [EGRESS_CREDITS-1:0] entry_marker;
  logic out_pop;

  for (genvar i = 0; i < EGRESS_CREDITS; i++) begin : g_entry
    logic entry_clock;
    egress_entry_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (egress_push && out_write_pointer[EGRESS_POINTER_BITS-1:0] == EGRESS_POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored.parity <= egress_message.parity;
      stored.source <= egress_message.source;
      stored.vertex <= egress_message.vertex;
      stored.parent <= egress_message.parent;
    end

    assign out_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_write_pointer <= '0;
      out_read_pointer <= '0;
      entry_marker <= '0;
      egress_credit <= 1'b0;
    end else begin
      if (egress_push) begin
        entry_marker[out_write_pointer[EGRESS_POINTER_BITS-1:0]] <= egress_message.marker;
      end
      out_write_pointer <= out_write_pointer + (EGRESS_POINTER_BITS + 1)'(egress_push);
      out_read_pointer <= out_read_pointer + (EGRESS_POINTER_BITS + 1)'(out_pop);
      egress_credit <= out_pop;
    end
  end

  // Count the walkers' markers of the level
  egress_entry_t out_head;
  logic out_head_valid;
  logic out_head_marker;
  logic [WALKER_COUNT_BITS-1:0] walker_markers;
  logic walkers_expanded;
  logic marker_pending;
  logic marker_queued;
  logic marker_expanded;
  logic marker_parity;
  logic walker_marker_pop;
  logic last_walker_marker;
  logic [NUM_BANKS-1:0] queued_seen;
  logic out_valid;
  logic flit_free;
  logic marker_ready;
  logic visit_ready;
  logic send_visit;

  assign out_head = out_entry[out_read_pointer[EGRESS_POINTER_BITS-1:0]];
  assign out_head_valid = out_write_pointer != out_read_pointer;
  assign out_head_marker = entry_marker[out_read_pointer[EGRESS_POINTER_BITS-1:0]];
  assign flit_free = !out_valid || net_out_ready;
  assign marker_ready = !halted && marker_pending && marker_queued;
  assign visit_ready = !halted && !marker_pending && out_head_valid && !out_head_marker;
  assign send_visit = visit_ready && flit_free;

  // Remember each bank's walkers_queued from the level start.
  // A bank clears it when it closes, which can be before another bank has all its markers.
  always_ff @(posedge clk) begin
    if (reset || halted || level_start) begin
      queued_seen <= '0;
    end else begin
      queued_seen <= queued_seen | walkers_queued;
    end
  end

  // Drop what is buffered while halted.
  // A visit held back until a later search would otherwise leave with that search's tag.
  assign out_pop = out_head_valid && (halted || send_visit || (!marker_pending && out_head_marker));

  assign walker_marker_pop = out_pop && out_head_marker && out_head.source < PORT_BITS'(NUM_WALKERS);
  assign last_walker_marker = walker_markers == WALKER_COUNT_BITS'(NUM_WALKERS - 1);

  always_ff @(posedge clk) begin
    if (reset || halted) begin
      walker_markers <= '0;
      walkers_expanded <= 1'b0;
    end else if (walker_marker_pop) begin
      walker_markers <= last_walker_marker ? '0 : walker_markers + 1'b1;
      walkers_expanded <= !last_walker_marker && (walkers_expanded || out_head.vertex[0]);
    end
  end

  // Tell the barrier that the level's walker markers are all counted.
  // A walker of the next level could otherwise add its marker to this level's count.
  always_ff @(posedge clk) begin
    if (reset || halted || level_start) begin
      marker_taken <= 1'b0;
    end else if (walker_marker_pop && last_walker_marker) begin
      marker_taken <= 1'b1;
    end
  end

  // Hold the tile's marker from the last walker marker until it leaves.
  // Keep the banks' queued markers with it, because the next level_start clears queued_seen while the flit register can still hold the marker back.
  always_ff @(posedge clk) begin
    if (reset || halted) begin
      marker_pending <= 1'b0;
      marker_queued <= 1'b0;
      marker_expanded <= 1'b0;
      marker_parity <= 1'b0;
    end else if (walker_marker_pop && last_walker_marker) begin
      marker_pending <= 1'b1;
      marker_queued <= &queued_seen;
      marker_expanded <= walkers_expanded || out_head.vertex[0];
      marker_parity <= out_head.parity;
    end else if (marker_ready && flit_free) begin
      marker_pending <= 1'b0;
      marker_queued <= 1'b0;
    end else if (marker_pending && &queued_seen) begin
      marker_queued <= 1'b1;
    end
  end

  // Drive the flit from a register at the pins.
  // Only the load enable depends on net_out_ready, so that the pin reaches the register through one gate.
  assign net_out_valid = out_valid && port_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (flit_free) begin
      out_valid <= marker_ready || visit_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      net_out_flit <= '0;
    end else if (flit_free && (marker_ready || visit_ready)) begin
      if (marker_ready) begin
        net_out_flit <= {1'b1, marker_parity, marker_expanded, search_tag, 57'd0};
      end else begin
        net_out_flit <= {1'b0, out_head.parity, 1'b0, search_tag, 17'd0, out_head.vertex, out_head.parent};
      end
    end
  end

  assign egress_idle = !out_head_valid && !out_valid && !marker_pending && walker_markers == '0;

endmodule
