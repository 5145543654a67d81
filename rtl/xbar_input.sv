// Crossbar input buffer

module xbar_input
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Source handshake
  input  logic in_valid,
  input  logic [PORT_BITS-1:0] in_destination,
  input  message_t in_message,
  output logic in_ready,

  // Allocation for the next slot
  input  logic [NUM_OUTPUTS-1:0] output_available,
  output logic [NUM_OUTPUTS-1:0] request,
  input  logic [NUM_OUTPUTS-1:0] offer,
  output logic [NUM_OUTPUTS-1:0] accept,

  // Reservation for the slot after
  input  logic [NUM_OUTPUTS-1:0] output_plenty,
  input  logic [NUM_OUTPUTS-1:0] output_reserved,
  output logic [NUM_OUTPUTS-1:0] reserve_request,
  input  logic [NUM_OUTPUTS-1:0] reserve_offer,
  output logic [NUM_OUTPUTS-1:0] reserve_accept,

  // Switch
  output message_t read_message
);

  localparam int ENTRIES = INPUT_BUFFER_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0] occupied;
  message_t [ENTRIES-1:0] entry_message;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_next;

  logic [NUM_OUTPUTS-1:0] queued;
  logic [NUM_OUTPUTS-1:0][COUNT_BITS-1:0] late_count;
  logic [NUM_OUTPUTS-1:0] appended;
  logic [NUM_OUTPUTS-1:0] last;
  logic [NUM_OUTPUTS-1:0][ENTRY_BITS-1:0] head;
  logic [NUM_OUTPUTS-1:0][ENTRY_BITS-1:0] tail;

  logic write;
  logic [ENTRY_BITS-1:0] free_slot;
  logic [ENTRIES-1:0] write_select;
  logic [NUM_OUTPUTS-1:0] append;
  logic [ENTRIES-1:0] link_select;

  logic [NUM_OUTPUTS-1:0] crowded;
  logic [NUM_OUTPUTS-1:0] reserved;
  logic [NUM_OUTPUTS-1:0] waiting;
  logic [NUM_OUTPUTS-1:0] current_accept;
  logic [NUM_OUTPUTS-1:0] sending;
  logic [NUM_OUTPUTS-1:0][ENTRY_BITS-1:0] head_current;
  logic [ENTRY_BITS-1:0] accept_index;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRY_BITS-1:0] read_next;
  logic [ENTRIES-1:0] release_select;

  assign write = in_valid & in_ready;

  // Find the lowest free entry, counting the one being sent
  always_comb begin
    free_slot = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!occupied[e] || release_select[e]) begin
        free_slot = ENTRY_BITS'(e);
      end
    end
  end

  // Decode the write
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_select[e] = write & (free_slot == ENTRY_BITS'(e));
    end
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      append[o] = write & (in_destination == PORT_BITS'(o));
    end
  end

  // Store messages under a gated clock
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clock;
    message_t stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= in_message;
    end

    assign entry_message[e] = stored;
  end

  // Link the new entry behind the tail of its output
  always_comb begin
    link_select = '0;
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        link_select[e] = link_select[e] | (append[o] & queued[o] & (tail[o] == ENTRY_BITS'(e)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (link_select[e]) begin
        entry_next[e] <= free_slot;
      end
    end
  end

  // Request every output with a queued entry and a credit, unless a reservation already fills the slot
  assign request = (|reserved) ? '0 : (queued & output_available);

  // Accept one of the offering outputs
  round_robin_arbiter #(
    .WIDTH (NUM_OUTPUTS)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (offer),
    .advance (|offer),
    .grant   (current_accept)
  );

  assign accept = current_accept | reserved;

  // Find lists held off by a reservation, of this input or of their output
  assign waiting = queued & output_available & ~reserved & ((|reserved) ? '1 : output_reserved);

  // Reserve only where two entries and two credits remain, and only while no list waits.
  // The slot in progress takes at most one of each, so a reservation never needs checking again.
  // A waiting list gets a slot of normal allocation at most two cycles later, which bounds its wait.
  assign reserve_request = (|waiting) ? '0 : (crowded & output_plenty);

  round_robin_arbiter #(
    .WIDTH (NUM_OUTPUTS)
  ) u_reserve_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (reserve_offer),
    .advance (|reserve_offer),
    .grant   (reserve_accept)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserve_accept;
    end
  end

  // Find the oldest entry of the accepted output.
  // A head moves one edge after its accept, so the entry sent in this cycle supplies the new head.
  always_comb begin
    accept_index = '0;
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      head_current[o] = sending[o] ? read_next : head[o];
      if (accept[o]) begin
        accept_index = accept_index | head_current[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= '0;
    end else begin
      sending <= accept;
    end
  end

  // Hold the entry one-hot to keep the switch stage shallow
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_select[e] <= accept_index == ENTRY_BITS'(e);
    end
  end

  // Read the entry being sent
  always_comb begin
    read_next = '0;
    read_message = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_select[e]) begin
        read_next = read_next | entry_next[e];
        read_message = read_message | entry_message[e];
      end
    end
    release_select = (|sending) ? read_select : '0;
  end

  // Update the per-output lists
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_list

    // Count one edge late, from the registered append and send, to keep the adder off the source and allocation paths
    always_ff @(posedge clk) begin
      if (reset) begin
        appended[o] <= 1'b0;
        late_count[o] <= '0;
      end else begin
        appended[o] <= append[o];
        if (appended[o] && !sending[o]) begin
          late_count[o] <= late_count[o] + 1'b1;
        end else if (sending[o] && !appended[o]) begin
          late_count[o] <= late_count[o] - 1'b1;
        end
      end
    end

    // Correct the late count for the last edge
    always_comb begin
      case ({appended[o], sending[o]})
        2'b10: begin
          crowded[o] = late_count[o] != '0;
          last[o] = late_count[o] == '0;
        end
        2'b01: begin
          crowded[o] = late_count[o] > COUNT_BITS'(2);
          last[o] = late_count[o] == COUNT_BITS'(2);
        end
        default: begin
          crowded[o] = late_count[o] > COUNT_BITS'(1);
          last[o] = late_count[o] == COUNT_BITS'(1);
        end
      endcase
    end

    // Mark a list queued at its append and empty at the accept of its last entry
    always_ff @(posedge clk) begin
      if (reset) begin
        queued[o] <= 1'b0;
      end else if (append[o]) begin
        queued[o] <= 1'b1;
      end else if (accept[o] && last[o]) begin
        queued[o] <= 1'b0;
      end
    end

    // Take the new head from the sent entry, unless an append refills an empty list
    always_ff @(posedge clk) begin
      if (append[o]) begin
        tail[o] <= free_slot;
      end
      if (append[o] && !queued[o]) begin
        head[o] <= free_slot;
      end else if (sending[o]) begin
        head[o] <= read_next;
      end
    end
  end

  // Track occupied entries
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied & ~release_select) | write_select;
    end
  end

  // Register ready from the entries free after this edge.
  // An accept frees its entry for the next write, which may reuse it in the cycle it is sent.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (|accept) || !(&((occupied & ~release_select) | write_select));
    end
  end

endmodule
