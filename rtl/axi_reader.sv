// AXI read port shared by the walkers

module axi_reader
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_enable,

  // Walker requests
  input  logic [NUM_WALKERS-1:0] read_valid,
  input  logic [NUM_WALKERS-1:0][AXI_ADDRESS_BITS-1:0] read_address,
  input  logic [NUM_WALKERS-1:0] read_two_beats,
  output logic [NUM_WALKERS-1:0] read_ready,

  // Beats to the walkers, one valid per walker
  output logic [NUM_WALKERS-1:0] beat_valid,
  output logic [AXI_DATA_BITS-1:0] beat_data,
  output logic [1:0] beat_response,
  output logic beat_last,

  // Status
  output logic reads_outstanding,
  output logic stale_beat,

  // AXI4 read address channel
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [AXI_ADDRESS_BITS-1:0] axi_araddr,
  output logic [AXI_LEN_BITS-1:0] axi_arlen,

  // AXI4 read data channel
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [AXI_ID_BITS-1:0] axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast
);

  localparam int WALKER_BITS = $clog2(NUM_WALKERS);
  localparam int COUNT_BITS = 4;

  typedef struct packed {
    logic [WALKER_BITS-1:0] walker;
    logic [AXI_ADDRESS_BITS-1:0] address;
    logic two_beats;
  } request_t;

  // Pick walkers round-robin, starting after the last grant
  logic [WALKER_BITS-1:0] last_grant;
  logic [NUM_WALKERS-1:0] after_last;
  logic [NUM_WALKERS-1:0] grant;
  logic any_grant;
  logic [WALKER_BITS-1:0] grant_walker;
  logic skid_valid;

  always_comb begin
    for (int w = 0; w < NUM_WALKERS; w++) begin
      after_last[w] = w > int'(last_grant);
    end
  end

  always_comb begin
    logic [NUM_WALKERS-1:0] upper;
    logic found;
    upper = read_valid & after_last;
    grant = '0;
    grant_walker = '0;
    found = 1'b0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (!found && upper[w]) begin
        grant[w] = 1'b1;
        grant_walker = WALKER_BITS'(w);
        found = 1'b1;
      end
    end
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (!found && read_valid[w]) begin
        grant[w] = 1'b1;
        grant_walker = WALKER_BITS'(w);
        found = 1'b1;
      end
    end
  end

  // Grant only while the skid register is empty, so that arready never reaches the walkers.
  assign any_grant = |read_valid && !skid_valid;
  assign read_ready = skid_valid ? '0 : grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
    end
    else if (any_grant) begin
      last_grant <= grant_walker;
    end
  end

  // Select the granted request
  request_t granted;

  assign granted.walker = grant_walker;
  assign granted.address = read_address[grant_walker];
  assign granted.two_beats = read_two_beats[grant_walker];

  // Hold the address at the pins, with a skid register behind it
  logic address_valid;
  request_t address_request;
  request_t skid_request;
  logic address_taken;
  logic address_open;

  assign address_taken = axi_arvalid && axi_arready;
  assign address_open = !address_valid || address_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      if (address_open) begin
        address_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end
    else if (any_grant) begin
      if (address_open) begin
        address_valid <= 1'b1;
      end
      else begin
        skid_valid <= 1'b1;
      end
    end
    else if (address_taken) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (address_open) begin
        address_request <= skid_request;
      end
    end
    else if (any_grant) begin
      if (address_open) begin
        address_request <= granted;
      end
      else begin
        skid_request <= granted;
      end
    end
  end

  assign axi_arvalid = address_valid && port_enable;
  assign axi_arid = AXI_ID_BITS'(address_request.walker);
  assign axi_araddr = address_request.address;
  assign axi_arlen = AXI_LEN_BITS'(address_request.two_beats);

  // Capture R at the pins
  logic capture_valid;
  logic [AXI_ID_BITS-1:0] capture_id;
  logic [AXI_DATA_BITS-1:0] capture_data;
  logic [1:0] capture_response;
  logic capture_last;

  assign axi_rready = port_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    capture_id <= axi_rid;
    capture_data <= axi_rdata;
    capture_response <= axi_rresp;
    capture_last <= axi_rlast;
  end

  // Register the address handshake, which keeps axi_arready off the counters.
  // A beat is captured a cycle after it is taken, so its read is counted by then.
  logic handshake;
  logic [WALKER_BITS-1:0] handshake_walker;

  always_ff @(posedge clk) begin
    if (reset) begin
      handshake <= 1'b0;
    end
    else begin
      handshake <= address_taken;
    end
  end

  always_ff @(posedge clk) begin
    handshake_walker <= address_request.walker;
  end

  // Count bursts outstanding per ID from the address handshake
  logic [NUM_WALKERS-1:0][COUNT_BITS-1:0] bursts;
  logic [NUM_WALKERS-1:0] busy;
  logic known_id;
  logic [WALKER_BITS-1:0] capture_walker;

  assign capture_walker = capture_id[WALKER_BITS-1:0];
  assign known_id = capture_id < AXI_ID_BITS'(NUM_WALKERS) && busy[capture_walker];

  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_count
    logic issued;
    logic finished;

    assign busy[w] = bursts[w] != '0;
    assign issued = handshake && handshake_walker == WALKER_BITS'(w);
    assign finished = capture_valid && known_id && capture_last && capture_walker == WALKER_BITS'(w);

    always_ff @(posedge clk) begin
      if (reset) begin
        bursts[w] <= '0;
      end
      else begin
        bursts[w] <= bursts[w] + COUNT_BITS'(issued) - COUNT_BITS'(finished);
      end
    end
  end

  // Route the beat to its walker, or drop it
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
      stale_beat <= 1'b0;
      reads_outstanding <= 1'b0;
    end
    else begin
      for (int w = 0; w < NUM_WALKERS; w++) begin
        beat_valid[w] <= capture_valid && known_id && capture_walker == WALKER_BITS'(w);
      end
      stale_beat <= capture_valid && !known_id;
      reads_outstanding <= |busy || |read_valid || skid_valid || address_valid || handshake;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= capture_data;
    beat_response <= capture_response;
    beat_last <= capture_last;
  end

endmodule
