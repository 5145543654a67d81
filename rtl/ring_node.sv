// Register ring node

module ring_node
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_enable,

  // Ring pins
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Requests to the core, held stable behind the toggle
  output logic request_toggle,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [RING_BITS-1:0] request_data,
  input  logic acknowledge_toggle,
  input  logic [RING_BITS-1:0] response_data,
  output logic ring_handshake_clear,
  input  logic core_handshake_clear,
  input  logic core_in_reset,

  // Memory BIST status from the core domain
  input  logic core_mbist_done,
  input  logic core_mbist_fail,
  output logic mbist_done,
  output logic mbist_fail
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;

  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_ADDRESS = 2'd1;
  localparam logic [1:0] WORD_DATA = 2'd2;

  // Synchronize the core's handshake and status
  logic acknowledge_seen;
  logic core_clear_seen;
  logic core_reset_seen;
  logic mbist_done_seen;
  logic mbist_fail_seen;

  sync_2ff #(
    .WIDTH (5)
  ) u_core_sync (
    .clk      (clk),
    .data_in  ({acknowledge_toggle, core_handshake_clear, core_in_reset, core_mbist_done, core_mbist_fail}),
    .data_out ({acknowledge_seen, core_clear_seen, core_reset_seen, mbist_done_seen, mbist_fail_seen})
  );

  // Track the word position within a packet
  logic in_valid;
  logic [1:0] word;
  logic header_word;
  logic address_word;
  logic data_word;

  assign in_valid = ring_in_valid && port_enable;
  assign header_word = in_valid && word == WORD_HEADER;
  assign address_word = in_valid && word == WORD_ADDRESS;
  assign data_word = in_valid && word == WORD_DATA;

  always_ff @(posedge clk) begin
    if (reset || !in_valid || word == WORD_DATA) begin
      word <= WORD_HEADER;
    end else begin
      word <= word + 1'b1;
    end
  end

  // Decode a header addressed to this node
  logic [5:0] hops;
  logic [1:0] op;
  logic addressed;
  logic is_request;
  logic is_fetch;
  logic pending;
  logic lost;
  logic result_valid;
  logic request_error;
  logic request_busy;
  logic request_accept;
  logic fetch_busy;
  logic fetch_error;
  logic fetch_valid;

  assign hops = ring_in_data[15:10];
  assign op = ring_in_data[9:8];
  assign addressed = header_word && hops == '0;
  assign is_request = op == OP_WRITE || op == OP_READ;
  assign is_fetch = op == OP_FETCH;

  assign request_error = addressed && is_request && core_reset_seen;
  assign request_busy = addressed && is_request && !core_reset_seen && (ring_handshake_clear || pending);
  assign request_accept = addressed && is_request && !core_reset_seen && !ring_handshake_clear && !pending;
  assign fetch_busy = addressed && is_fetch && pending;
  assign fetch_error = addressed && is_fetch && !pending && lost;
  assign fetch_valid = addressed && is_fetch && !pending && !lost && result_valid;

  // Remember what the rest of the packet does
  logic packet_take;
  logic packet_write;
  logic packet_fetch;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_take <= 1'b0;
      packet_write <= 1'b0;
      packet_fetch <= 1'b0;
    end else if (header_word) begin
      packet_take <= request_accept;
      packet_write <= op == OP_WRITE;
      packet_fetch <= fetch_valid;
    end else if (!in_valid) begin
      packet_take <= 1'b0;
      packet_fetch <= 1'b0;
    end
  end

  // Forward every word one cycle later
  logic out_valid;
  logic [RING_BITS-1:0] result_data;
  logic [RING_BITS-1:0] out_data_next;

  always_comb begin
    out_data_next = ring_in_data;
    if (header_word) begin
      out_data_next[15:10] = hops - 1'b1;
      out_data_next[7] = ring_in_data[7] || request_busy || fetch_busy;
      out_data_next[6] = ring_in_data[6] || request_error || fetch_error;
      out_data_next[5] = ring_in_data[5] || fetch_valid;
    end else if (data_word && packet_fetch) begin
      out_data_next = result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= in_valid;
      ring_out_data <= out_data_next;
    end
  end

  assign ring_out_valid = out_valid && port_enable;

  // Capture the request behind the toggle
  logic request_taken;
  logic request_complete;

  assign request_taken = data_word && packet_take;
  assign request_complete = pending && acknowledge_seen == request_toggle && !ring_handshake_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      if (address_word && packet_take) begin
        request_address <= ring_in_data[7:0];
      end
      if (request_taken) begin
        request_write <= packet_write;
        request_data <= ring_in_data;
      end
    end
  end

  // Hold the handshake cleared after either side resets, until both toggles read 0
  always_ff @(posedge clk) begin
    if (reset || core_clear_seen) begin
      ring_handshake_clear <= 1'b1;
    end else if (!acknowledge_seen && !request_toggle) begin
      ring_handshake_clear <= 1'b0;
    end
  end

  // The toggle is cleared one cycle after the clear flag rises, not by reset itself.
  // The core then always sees the clear flag long before the toggle falls, and never takes the fall for a request.
  always_ff @(posedge clk) begin
    if (ring_handshake_clear) begin
      request_toggle <= 1'b0;
    end else if (request_taken) begin
      request_toggle <= !request_toggle;
    end
  end

  // Follow the request to completion or loss
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      lost <= 1'b0;
      result_valid <= 1'b0;
      result_data <= '0;
    end else if (core_clear_seen || ring_handshake_clear) begin
      pending <= 1'b0;
      if (pending || request_taken) begin
        lost <= 1'b1;
      end
    end else if (request_taken) begin
      pending <= 1'b1;
      lost <= 1'b0;
      if (!packet_write) begin
        result_valid <= 1'b0;
      end
    end else if (request_complete) begin
      pending <= 1'b0;
      if (!request_write) begin
        result_valid <= 1'b1;
        result_data <= response_data;
      end
    end
  end

  // Drive the BIST result pins
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= mbist_done_seen;
      mbist_fail <= mbist_done_seen && mbist_fail_seen;
    end
  end

endmodule
