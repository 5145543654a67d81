// Configuration, status and readback registers

module tile_regs
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Requests from the ring node, held stable behind the toggle
  input  logic request_toggle,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [RING_BITS-1:0] request_data,
  output logic acknowledge_toggle,
  output logic [RING_BITS-1:0] response_data,
  output logic core_handshake_clear,
  input  logic ring_handshake_clear,

  // Configuration
  output logic [TILE_BITS-1:0] tile_id,
  output logic [SEARCH_TAG_BITS-1:0] search_tag,
  output logic [AXI_ADDRESS_BITS-1:0] offsets_base,
  output logic [AXI_ADDRESS_BITS-1:0] neighbors_base,
  output logic [VERTEX_BITS-1:0] root_vertex,
  output logic [RECORD_BITS-1:0] ecc_flip,
  output logic start,
  output logic halt,

  // Status
  input  logic running,
  input  logic done,
  input  logic halted,
  input  logic [DEPTH_BITS-1:0] level,
  input  logic reads_outstanding,
  input  logic [NUM_WALKERS-1:0] walker_idle,
  input  logic egress_idle,

  // Readback through the banks
  output logic [NUM_BANKS-1:0] access_valid,
  output logic [INDEX_BITS-1:0] access_index,
  input  logic [NUM_BANKS-1:0] access_done,
  input  logic [NUM_BANKS-1:0][1:0] access_state,
  input  logic [NUM_BANKS-1:0][VERTEX_BITS-1:0] access_parent,
  input  logic [NUM_BANKS-1:0][DEPTH_BITS-1:0] access_depth,
  input  logic [NUM_BANKS-1:0] access_corrected,
  input  logic [NUM_BANKS-1:0] access_uncorrectable,

  // Error pulses
  input  logic [NUM_BANKS-1:0] protocol_error,
  input  logic [NUM_BANKS-1:0] depth_overflow,
  input  logic [NUM_WALKERS-1:0] response_error,
  input  logic stale_beat,
  input  logic order_error,
  input  logic misroute_error,
  input  logic stale_flit,

  // Memory BIST results
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic [MBIST_MACROS-1:0] mbist_fail_bits
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_LEVEL = 8'h02;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h03;
  localparam logic [7:0] ADDRESS_TILE = 8'h04;
  localparam logic [7:0] ADDRESS_ROOT_LOW = 8'h05;
  localparam logic [7:0] ADDRESS_ROOT_HIGH = 8'h06;
  localparam logic [7:0] ADDRESS_OFFSETS_LOW = 8'h08;
  localparam logic [7:0] ADDRESS_OFFSETS_MIDDLE = 8'h09;
  localparam logic [7:0] ADDRESS_OFFSETS_HIGH = 8'h0A;
  localparam logic [7:0] ADDRESS_NEIGHBORS_LOW = 8'h0C;
  localparam logic [7:0] ADDRESS_NEIGHBORS_MIDDLE = 8'h0D;
  localparam logic [7:0] ADDRESS_NEIGHBORS_HIGH = 8'h0E;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h10;
  localparam logic [7:0] ADDRESS_READ_VERTEX = 8'h11;
  localparam logic [7:0] ADDRESS_PARENT_LOW = 8'h12;
  localparam logic [7:0] ADDRESS_PARENT_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_DEPTH = 8'h14;
  localparam logic [7:0] ADDRESS_MBIST_LOW = 8'h18;
  localparam logic [7:0] ADDRESS_MBIST_HIGH = 8'h19;

  localparam int ERROR_BITS = 9;

  // Synchronize the ring's handshake
  logic request_seen;
  logic ring_clear_seen;

  sync_2ff #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk      (clk),
    .data_in  ({request_toggle, ring_handshake_clear}),
    .data_out ({request_seen, ring_clear_seen})
  );

  // Stay cleared after a core reset until the ring shows its own clear flag
  always_ff @(posedge clk) begin
    if (reset) begin
      core_handshake_clear <= 1'b1;
    end else if (ring_clear_seen) begin
      core_handshake_clear <= 1'b0;
    end
  end

  // Capture a new request into core registers, and act on it in the next cycle
  logic arrival;
  logic captured;
  logic execute;
  logic captured_write;
  logic [7:0] captured_address;
  logic [RING_BITS-1:0] captured_data;

  assign arrival = !core_handshake_clear && !ring_clear_seen && request_seen != acknowledge_toggle;
  assign execute = captured && arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= arrival && !captured;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_write <= 1'b0;
      captured_address <= '0;
      captured_data <= '0;
    end else if (arrival && !captured) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= request_data;
    end
  end

  // Keep the acknowledge toggle through a core reset and clear it only when the ring is cleared.
  // A reset that cleared it at once could make a pending toggle on the ring side read as acknowledged.

  always_ff @(posedge clk) begin
    if (ring_clear_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (execute) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Decode the request
  logic write_strobe;
  logic configuration_write;
  logic clear_errors;

  assign write_strobe = execute && captured_write;
  assign configuration_write = write_strobe && !running;

  // Configuration registers
  logic [6:0] ecc_first;
  logic [6:0] ecc_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_id <= '0;
      search_tag <= '0;
      root_vertex <= '0;
      offsets_base <= '0;
      neighbors_base <= '0;
      ecc_first <= '0;
      ecc_second <= '0;
    end else if (configuration_write) begin
      case (captured_address)
        ADDRESS_TILE: begin
          tile_id <= captured_data[5:0];
          search_tag <= captured_data[11:8];
        end
        ADDRESS_ROOT_LOW: root_vertex[15:0] <= captured_data;
        ADDRESS_ROOT_HIGH: root_vertex[19:16] <= captured_data[3:0];
        ADDRESS_OFFSETS_LOW: offsets_base[15:0] <= captured_data;
        ADDRESS_OFFSETS_MIDDLE: offsets_base[31:16] <= captured_data;
        ADDRESS_OFFSETS_HIGH: offsets_base[39:32] <= captured_data[7:0];
        ADDRESS_NEIGHBORS_LOW: neighbors_base[15:0] <= captured_data;
        ADDRESS_NEIGHBORS_MIDDLE: neighbors_base[31:16] <= captured_data;
        ADDRESS_NEIGHBORS_HIGH: neighbors_base[39:32] <= captured_data[7:0];
        ADDRESS_ECC_INJECT: begin
          ecc_first <= captured_data[6:0];
          ecc_second <= captured_data[14:8];
        end
        default: ;
      endcase
    end
  end

  // Expand ECC_INJECT into the code word mask
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_flip <= '0;
    end else begin
      for (int i = 0; i < RECORD_BITS; i++) begin
        ecc_flip[i] <= (ecc_first[6] && ecc_first[5:0] == 6'(i)) || (ecc_second[6] && ecc_second[5:0] == 6'(i));
      end
    end
  end

  // Pulse START, HALT and CLEAR_ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      halt <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      start <= write_strobe && captured_address == ADDRESS_CONTROL && captured_data[0];
      halt <= write_strobe && captured_address == ADDRESS_CONTROL && captured_data[1];
      clear_errors <= write_strobe && captured_address == ADDRESS_CONTROL && captured_data[2];
    end
  end

  // Launch a readback in the vertex's bank
  logic [LOCAL_BITS-1:0] read_vertex;
  logic readback_pending;
  logic result_valid;
  logic readback_write;
  logic readback_done;
  logic [BANK_BITS-1:0] readback_bank;

  assign readback_write = write_strobe && captured_address == ADDRESS_READ_VERTEX;
  assign readback_bank = read_vertex[LOCAL_BITS-1:INDEX_BITS];
  assign readback_done = readback_pending && access_done[readback_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_vertex <= '0;
      readback_pending <= 1'b0;
      access_valid <= '0;
      access_index <= '0;
    end else begin
      access_valid <= '0;
      if (readback_write) begin
        read_vertex <= captured_data[LOCAL_BITS-1:0];
        readback_pending <= 1'b1;
        access_valid[captured_data[LOCAL_BITS-1:INDEX_BITS]] <= 1'b1;
        access_index <= captured_data[INDEX_BITS-1:0];
      end else if (readback_done) begin
        readback_pending <= 1'b0;
      end
    end
  end

  // Capture the readback result
  logic [VERTEX_BITS-1:0] result_parent;
  logic [DEPTH_BITS-1:0] result_depth;
  logic [1:0] result_state;
  logic result_corrected;
  logic result_uncorrectable;
  logic ecc_corrected_event;
  logic ecc_uncorrectable_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_parent <= '0;
      result_depth <= '0;
      result_state <= '0;
      result_corrected <= 1'b0;
      result_uncorrectable <= 1'b0;
      ecc_corrected_event <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
    end else begin
      ecc_corrected_event <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
      if (readback_write) begin
        result_valid <= 1'b0;
      end else if (readback_done) begin
        result_valid <= 1'b1;
        result_parent <= access_parent[readback_bank];
        result_depth <= access_depth[readback_bank];
        result_state <= access_state[readback_bank];
        result_corrected <= access_corrected[readback_bank];
        result_uncorrectable <= access_uncorrectable[readback_bank];
        ecc_corrected_event <= access_corrected[readback_bank];
        ecc_uncorrectable_event <= access_uncorrectable[readback_bank];
      end
    end
  end

  // Collect error pulses
  logic [ERROR_BITS-1:0] error_events;
  logic [ERROR_BITS-1:0] errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_events <= '0;
    end else begin
      error_events <= {
        stale_flit,
        ecc_uncorrectable_event,
        ecc_corrected_event,
        misroute_error,
        order_error,
        stale_beat,
        |response_error,
        |depth_overflow,
        |protocol_error
      };
    end
  end

  // Keep errors sticky, and let an error in the clearing cycle survive
  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else if (clear_errors) begin
      errors <= error_events;
    end else begin
      errors <= errors | error_events;
    end
  end

  // Select the read data
  logic [RING_BITS-1:0] read_data;
  logic [RING_BITS-1:0] status;

  assign status = {
    7'd0,
    |errors,
    mbist_done && mbist_fail,
    mbist_done,
    egress_idle,
    &walker_idle,
    reads_outstanding,
    halted,
    done,
    running
  };

  always_comb begin
    case (captured_address)
      ADDRESS_STATUS: read_data = status;
      ADDRESS_LEVEL: read_data = 16'(level);
      ADDRESS_ERRORS: read_data = 16'(errors);
      ADDRESS_TILE: read_data = {4'd0, search_tag, 2'd0, tile_id};
      ADDRESS_ROOT_LOW: read_data = root_vertex[15:0];
      ADDRESS_ROOT_HIGH: read_data = 16'(root_vertex[19:16]);
      ADDRESS_OFFSETS_LOW: read_data = offsets_base[15:0];
      ADDRESS_OFFSETS_MIDDLE: read_data = offsets_base[31:16];
      ADDRESS_OFFSETS_HIGH: read_data = 16'(offsets_base[39:32]);
      ADDRESS_NEIGHBORS_LOW: read_data = neighbors_base[15:0];
      ADDRESS_NEIGHBORS_MIDDLE: read_data = neighbors_base[31:16];
      ADDRESS_NEIGHBORS_HIGH: read_data = 16'(neighbors_base[39:32]);
      ADDRESS_ECC_INJECT: read_data = {1'b0, ecc_second, 1'b0, ecc_first};
      ADDRESS_READ_VERTEX: read_data = {result_valid, 1'b0, read_vertex};
      ADDRESS_PARENT_LOW: read_data = result_parent[15:0];
      ADDRESS_PARENT_HIGH: read_data = 16'(result_parent[19:16]);
      ADDRESS_DEPTH: read_data = {result_uncorrectable, result_corrected, result_state, result_depth};
      ADDRESS_MBIST_LOW: read_data = mbist_fail_bits[15:0];
      ADDRESS_MBIST_HIGH: read_data = 16'(mbist_fail_bits[23:16]);
      default: read_data = '0;
    endcase
  end

  // Hold the response behind the acknowledge toggle.
  // It has no reset, so that a core reset just after a read cannot change a value the ring is about to capture.
  always_ff @(posedge clk) begin
    if (execute && !captured_write) begin
      response_data <= read_data;
    end
  end

endmodule
