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
  // The bases are multiples of 4, so their two low bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDRESS_BITS-1:0] offsets_base,
  input  logic [AXI_ADDRESS_BITS-1:0] neighbors_base,
  /* verilator lint_on UNUSEDSIGNAL */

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

  localparam int SLOTS = 8;
  localparam int WORDS = AXI_DATA_BITS / 32;
  localparam int SLOT_BITS = WORDS * VERTEX_BITS;
  localparam int BEAT_BITS = AXI_ADDRESS_BITS - 5;
  localparam int WORD_ADDRESS_BITS = AXI_ADDRESS_BITS - 2;
  localparam int OFFSET_BITS = 33;
  localparam int REMAINING_BITS = 30;

  // Level state
  logic level_active;
  logic sending_markers;
  logic [PORT_BITS-1:0] marker_count;
  logic expanded;
  logic draining;

  // Held vertices
  logic [1:0] held;
  logic [1:0][VERTEX_BITS-1:0] held_vertex;
  logic [1:0] list_done;
  logic [1:0] dropping;
  logic [1:0][3:0] slots_held;

  // Offsets fetch
  logic fetch_busy;
  logic fetch_index;
  logic fetch_request;
  logic fetch_second;
  logic [1:0] fetch_bursts;
  logic [3:0] fetch_mark;
  logic [2:0] fetch_position;
  logic low_valid;
  logic fetch_error;
  logic fetch_adjusted;
  logic fetch_based;
  logic [BEAT_BITS-1:0] list_start_beat;
  logic list_empty;
  logic [OFFSET_BITS-1:0] offset_low;
  logic [OFFSET_BITS-1:0] offset_high;

  // List issue
  logic issue_active;
  logic issue_index;
  logic [BEAT_BITS-1:0] issue_beat;
  logic [REMAINING_BITS-1:0] issue_remaining;
  logic [2:0] issue_first_word;
  logic [2:0] issue_last_word;

  // Read request
  logic [BEAT_BITS-1:0] read_beat;

  // Beat buffer
  logic [3:0] reserve_pointer;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [SLOTS-1:0][2:0] slot_first;
  logic [SLOTS-1:0][2:0] slot_last;
  logic [SLOTS-1:0] slot_vertex;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0][SLOT_BITS-1:0] slot_data;
  logic [SLOTS-1:0] head_select;
  logic [WORDS-1:0] word_select;
  logic word_loaded;

  // Decode a word position
  function automatic logic [WORDS-1:0] position_select(input logic [2:0] position);
    return WORDS'(1) << position;
  endfunction

  // Measure buffer occupancy
  logic [3:0] reserved;
  logic room_one;
  logic room_two;

  assign reserved = reserve_pointer - read_pointer;
  assign room_one = reserved < 4'(SLOTS);
  assign room_two = reserved < 4'(SLOTS - 1);

  // Classify a beat by order of issue
  // The offsets read follows every list beat reserved before it, so its beats come next once write_pointer reaches fetch_mark.
  logic offsets_beat;
  logic list_beat;
  logic beat_error;

  assign offsets_beat = beat_valid && fetch_bursts != 2'd0 && write_pointer == fetch_mark;
  assign list_beat = beat_valid && !offsets_beat && write_pointer != reserve_pointer;
  assign beat_error = beat_response != 2'd0;

  // Pick the offsets words out of a beat
  logic [2:0] high_position;
  logic [31:0] beat_low_word;
  logic [31:0] beat_high_word;

  assign high_position = fetch_position + 3'd1;
  assign beat_low_word = beat_data[32*fetch_position +: 32];
  assign beat_high_word = beat_data[32*high_position +: 32];

  // Fold the base's word position and the step back to the last word into one addend
  logic [OFFSET_BITS-1:0] base_word_less_one;

  assign base_word_less_one = {{(OFFSET_BITS-3){neighbors_base[4:2] == 3'd0}}, neighbors_base[4:2] - 3'd1};

  // Address the offsets pair
  // A pair that straddles a beat is one two-beat burst, or two one-beat bursts where the beat ends a 4 KB page.
  logic [WORD_ADDRESS_BITS-1:0] offsets_word;
  logic offsets_straddle;
  logic offsets_page_end;

  assign offsets_word = offsets_base[AXI_ADDRESS_BITS-1:2] + WORD_ADDRESS_BITS'(held_vertex[fetch_index][LOCAL_BITS-1:0]);
  assign offsets_straddle = &offsets_word[2:0];
  assign offsets_page_end = &offsets_word[9:3];

  // Choose the next read request
  // A request loads only into an empty register, so read_ready does no more than clear read_valid.
  logic request_free;
  logic load_offsets;
  logic load_second;
  logic list_more;
  logic list_two;
  logic list_finish;
  logic load_list;
  logic [3:0] list_beats;

  assign request_free = !read_valid && !halt;
  assign load_offsets = request_free && fetch_request;
  assign load_second = request_free && fetch_second;
  assign list_more = issue_remaining != '0;
  assign list_two = list_more && !(&issue_beat[6:0]);
  assign list_finish = !list_more || (list_two && issue_remaining == REMAINING_BITS'(1));
  assign load_list = request_free && !fetch_request && !fetch_second && !draining
                     && issue_active && !dropping[issue_index] && (list_two ? room_two : room_one);
  assign list_beats = list_two ? 4'd2 : 4'd1;

  // Hand the fetched vertex to the list issue
  logic adjust;
  logic handoff;

  assign adjust = fetch_busy && !fetch_request && !fetch_second && fetch_bursts == 2'd0 && !fetch_adjusted;
  assign handoff = fetch_based && (list_empty || !issue_active) && !halt;

  // Take vertices
  logic take;
  logic take_index;

  assign vertex_ready = level_active && !sending_markers && !halt && !draining && !fetch_busy && !(&held);
  assign take = vertex_valid && vertex_ready;
  assign take_index = held[0];

  // Look at the head slot
  logic head_arrived;
  logic head_index;
  logic head_error;
  logic [2:0] head_last;
  logic [2:0] next_first;
  logic head_discard;
  logic output_free;
  logic emit;
  logic word_at_last;
  logic pop;
  logic [2:0] head_slot;
  logic [2:0] next_slot;

  assign head_slot = read_pointer[2:0];
  assign next_slot = head_slot + 3'd1;
  assign head_arrived = write_pointer != read_pointer;
  assign head_index = slot_vertex[head_slot];
  assign head_error = slot_error[head_slot];
  assign head_last = slot_last[head_slot];
  assign next_first = slot_first[next_slot];
  assign head_discard = halt || draining || head_error || dropping[head_index];
  assign output_free = !visit_valid || visit_ready;
  assign emit = head_arrived && word_loaded && !head_discard && output_free;
  assign word_at_last = |(word_select & position_select(head_last));
  assign pop = head_arrived && (head_discard || (emit && word_at_last));

  // Slots popped while draining belong to no held vertex, so they are not counted.
  logic counted_pop;

  assign counted_pop = pop && !draining;

  // Select the neighbour from registered one-hot pointers
  logic [SLOT_BITS-1:0] head_words;
  logic [VERTEX_BITS-1:0] neighbour;

  always_comb begin
    head_words = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_words = head_words | (slot_data[s] & {SLOT_BITS{head_select[s]}});
    end
    neighbour = '0;
    for (int w = 0; w < WORDS; w++) begin
      neighbour = neighbour | (head_words[w*VERTEX_BITS +: VERTEX_BITS] & {VERTEX_BITS{word_select[w]}});
    end
  end

  // Detect the end of the level
  logic level_end;
  logic marker_load;

  assign level_end = level_active && !sending_markers && frontier_empty && held == 2'b00 && !draining && !halt;
  assign marker_load = sending_markers && output_free;

  // Track the level and send markers
  always_ff @(posedge clk) begin
    if (reset) begin
      level_active <= 1'b0;
      sending_markers <= 1'b0;
      marker_count <= '0;
      expanded <= 1'b0;
    end
    else if (halt) begin
      level_active <= 1'b0;
      sending_markers <= 1'b0;
    end
    else begin
      if (level_start) begin
        level_active <= 1'b1;
        expanded <= 1'b0;
      end
      if (take) begin
        expanded <= 1'b1;
      end
      if (level_end) begin
        sending_markers <= 1'b1;
        marker_count <= '0;
      end
      if (marker_load) begin
        marker_count <= marker_count + 1'b1;
        if (marker_count == PORT_BITS'(EGRESS_OUTPUT)) begin
          sending_markers <= 1'b0;
          level_active <= 1'b0;
        end
      end
    end
  end

  // Drain reads left over from a halt
  logic nothing_outstanding;

  assign nothing_outstanding = reserved == 4'd0 && fetch_bursts == 2'd0 && !read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end
    else if (halt) begin
      draining <= 1'b1;
    end
    else if (nothing_outstanding) begin
      draining <= 1'b0;
    end
  end

  // Hold vertices and count their slots
  always_ff @(posedge clk) begin
    if (take) begin
      held_vertex[take_index] <= vertex;
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_vertex
    logic release_vertex;
    logic [3:0] slots_added;
    logic [3:0] slots_removed;

    assign release_vertex = held[v] && list_done[v] && slots_held[v] == 4'd0;
    assign slots_added = (load_list && issue_index == v) ? list_beats : 4'd0;
    assign slots_removed = {3'd0, counted_pop && head_index == v};

    always_ff @(posedge clk) begin
      if (reset || halt) begin
        held[v] <= 1'b0;
        list_done[v] <= 1'b0;
        dropping[v] <= 1'b0;
        slots_held[v] <= '0;
      end
      else begin
        slots_held[v] <= slots_held[v] + slots_added - slots_removed;
        if (release_vertex) begin
          held[v] <= 1'b0;
          list_done[v] <= 1'b0;
          dropping[v] <= 1'b0;
        end
        if (take && take_index == v) begin
          held[v] <= 1'b1;
        end
        if (handoff && list_empty && fetch_index == v) begin
          list_done[v] <= 1'b1;
        end
        if (issue_active && issue_index == v && (dropping[v] || (load_list && list_finish))) begin
          list_done[v] <= 1'b1;
        end
        if (counted_pop && head_error && head_index == v) begin
          dropping[v] <= 1'b1;
        end
      end
    end
  end

  // Fetch the offsets pair
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_busy <= 1'b0;
      fetch_request <= 1'b0;
      fetch_second <= 1'b0;
      fetch_bursts <= '0;
      fetch_adjusted <= 1'b0;
    end
    else begin
      fetch_bursts <= fetch_bursts + 2'(load_offsets || load_second) - 2'(offsets_beat && beat_last);
      if (halt) begin
        fetch_busy <= 1'b0;
        fetch_request <= 1'b0;
        fetch_second <= 1'b0;
        fetch_adjusted <= 1'b0;
      end
      else begin
        if (take) begin
          fetch_busy <= 1'b1;
          fetch_request <= 1'b1;
        end
        if (load_offsets) begin
          fetch_request <= 1'b0;
          fetch_second <= offsets_straddle && offsets_page_end;
        end
        if (load_second) begin
          fetch_second <= 1'b0;
        end
        if (adjust) begin
          fetch_adjusted <= 1'b1;
        end
        if (handoff) begin
          fetch_busy <= 1'b0;
          fetch_adjusted <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fetch_index <= take_index;
      low_valid <= 1'b0;
      fetch_error <= 1'b0;
    end
    if (load_offsets) begin
      fetch_mark <= reserve_pointer;
      fetch_position <= offsets_word[2:0];
    end

    // Capture word i from the first beat and word i+1 from whichever beat holds it
    if (offsets_beat && fetch_busy) begin
      if (!low_valid) begin
        offset_low <= {1'b0, beat_low_word};
        low_valid <= 1'b1;
      end
      if (low_valid || fetch_position != 3'd7) begin
        offset_high <= {1'b0, beat_high_word};
      end
      if (beat_error) begin
        fetch_error <= 1'b1;
      end
    end

    // Rebase both offsets on the neighbour array, low to the first word and high to the last
    if (adjust) begin
      offset_low <= offset_low + OFFSET_BITS'(neighbors_base[4:2]);
      offset_high <= offset_high + base_word_less_one;
      list_empty <= fetch_error || offset_high <= offset_low;
    end
  end

  // Add the neighbour base a cycle after the rebase.
  // The 35-bit sum does not fit in the handoff cycle behind the rebase, so the handoff waits one cycle for it.
  always_ff @(posedge clk) begin
    if (reset || halt) begin
      fetch_based <= 1'b0;
    end
    else begin
      fetch_based <= fetch_adjusted && !handoff;
    end
  end

  always_ff @(posedge clk) begin
    list_start_beat <= neighbors_base[AXI_ADDRESS_BITS-1:5] + BEAT_BITS'(offset_low[OFFSET_BITS-1:3]);
  end

  // Issue the neighbour list
  always_ff @(posedge clk) begin
    if (reset || halt) begin
      issue_active <= 1'b0;
    end
    else if (handoff && !list_empty) begin
      issue_active <= 1'b1;
    end
    else if (issue_active && (dropping[issue_index] || (load_list && list_finish))) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff && !list_empty) begin
      issue_index <= fetch_index;
      issue_beat <= list_start_beat;
      issue_remaining <= offset_high[REMAINING_BITS+2:3] - offset_low[REMAINING_BITS+2:3];
      issue_first_word <= offset_low[2:0];
      issue_last_word <= offset_high[2:0];
    end
    else if (load_list) begin
      issue_beat <= issue_beat + BEAT_BITS'(list_beats);
      issue_remaining <= issue_remaining - REMAINING_BITS'(list_beats);
      issue_first_word <= 3'd0;
    end
  end

  // Load the read request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end
    else if (load_offsets || load_second || load_list) begin
      read_valid <= 1'b1;
    end
    else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_offsets) begin
      read_beat <= offsets_word[WORD_ADDRESS_BITS-1:3];
      read_two_beats <= offsets_straddle && !offsets_page_end;
    end
    else if (load_second) begin
      read_beat <= read_beat + 1'b1;
      read_two_beats <= 1'b0;
    end
    else if (load_list) begin
      read_beat <= issue_beat;
      read_two_beats <= list_two;
    end
  end

  assign read_address = {read_beat, 5'd0};

  // Reserve slots for list beats
  logic [2:0] reserve_slot;
  logic [2:0] reserve_slot_second;

  assign reserve_slot = reserve_pointer[2:0];
  assign reserve_slot_second = reserve_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (load_list) begin
      slot_first[reserve_slot] <= issue_first_word;
      slot_last[reserve_slot] <= list_more ? 3'd7 : issue_last_word;
      slot_vertex[reserve_slot] <= issue_index;
      if (list_two) begin
        slot_first[reserve_slot_second] <= 3'd0;
        slot_last[reserve_slot_second] <= (issue_remaining == REMAINING_BITS'(1)) ? issue_last_word : 3'd7;
        slot_vertex[reserve_slot_second] <= issue_index;
      end
    end
    if (list_beat) begin
      slot_error[write_pointer[2:0]] <= beat_error;
    end
  end

  // Write list beats through gated clocks, keeping bits 19:0 of every word
  logic [SLOT_BITS-1:0] beat_vertices;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      beat_vertices[w*VERTEX_BITS +: VERTEX_BITS] = beat_data[32*w +: VERTEX_BITS];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic write_enable;
    logic write_clock;
    logic [SLOT_BITS-1:0] data;

    assign write_enable = list_beat && write_pointer[2:0] == 3'(s);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      data <= beat_vertices;
    end

    assign slot_data[s] = data;
  end

  // Move the buffer pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_pointer <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      head_select <= SLOTS'(1);
      word_select <= '0;
      word_loaded <= 1'b0;
    end
    else begin
      if (load_list) begin
        reserve_pointer <= reserve_pointer + list_beats;
      end
      if (list_beat) begin
        write_pointer <= write_pointer + 1'b1;
      end

      // Step to the next slot, or wait for its reservation to know its first word
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
        word_loaded <= reserved >= 4'd2;
        word_select <= position_select(next_first);
      end
      else if (emit) begin
        word_select <= word_select << 1;
      end
      else if (!word_loaded && reserved != 4'd0) begin
        word_select <= position_select(slot_first[head_slot]);
        word_loaded <= 1'b1;
      end
    end
  end

  // Load the visit register
  logic [VERTEX_BITS-1:0] parent;
  logic local_neighbour;

  assign parent = held_vertex[head_index];
  assign local_neighbour = vertex_tile(neighbour) == tile_id;

  always_ff @(posedge clk) begin
    if (reset || halt) begin
      visit_valid <= 1'b0;
    end
    else if (emit || marker_load) begin
      visit_valid <= 1'b1;
    end
    else if (visit_ready) begin
      visit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      visit_destination <= local_neighbour ? PORT_BITS'(vertex_bank(neighbour)) : PORT_BITS'(EGRESS_OUTPUT);
      visit_message.marker <= 1'b0;
      visit_message.parity <= level_parity;
      visit_message.source <= PORT_BITS'(WALKER_ID);
      visit_message.vertex <= neighbour;
      visit_message.parent <= parent;
    end
    else if (marker_load) begin
      visit_destination <= marker_count;
      visit_message.marker <= 1'b1;
      visit_message.parity <= level_parity;
      visit_message.source <= PORT_BITS'(WALKER_ID);
      visit_message.vertex <= VERTEX_BITS'(expanded);
      visit_message.parent <= '0;
    end
  end

  // Report errors and idle
  always_ff @(posedge clk) begin
    if (reset) begin
      response_error <= 1'b0;
    end
    else begin
      response_error <= beat_valid && beat_error;
    end
  end

  assign idle = held == 2'b00 && nothing_outstanding && !visit_valid && !sending_markers;

endmodule
