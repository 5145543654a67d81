// Pin-level handshake and reset rules

module port_rules
  import bench_util::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic axi_arvalid,
  input  logic axi_arready,
  input  logic [3:0] axi_arid,
  input  logic [39:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  input  logic axi_rready,
  input  logic net_in_valid,
  input  logic net_in_ready,
  input  logic net_out_valid,
  input  logic net_out_ready,
  input  logic [63:0] net_out_flit,
  input  logic ring_out_valid,
  input  logic [15:0] ring_out_data,
  input  logic [15:0] scan_out,
  input  logic mbist_done,
  input  logic mbist_fail,

  output logic core_started,
  output logic core_closed,
  output logic ring_started,
  output logic ring_closed
);

  // Edges seen with the reset pin low or high, saturated
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int core_handshakes = 0;

  logic arvalid_held = 1'b0;
  logic [51:0] ar_payload_held;
  logic net_out_held = 1'b0;
  logic [63:0] net_out_payload_held;

  initial begin
    core_started = 1'b0;
    core_closed = 1'b1;
    ring_started = 1'b0;
    ring_closed = 1'b1;
  end

  // Sample at the falling edge, where every pin holds the value that the next rising edge takes.
  // A port closes after the third rising edge that sees the reset pin low, and opens after the fourth that sees it high.
  always @(negedge core_clk) begin
    bit open_before;
    open_before = core_started && !core_closed;

    if (open_before) begin
      // Control outputs never unknown once reset has acted
      if ($isunknown({axi_arvalid, axi_rready, net_in_ready, net_out_valid})) begin
        fail("pins: a core handshake output is X or Z");
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen})) begin
        fail("pins: AR payload is X or Z while axi_arvalid is high");
      end
      if (net_out_valid === 1'b1 && $isunknown(net_out_flit)) begin
        fail("pins: net_out_flit is X or Z while net_out_valid is high");
      end
      if (axi_rready !== 1'b1) begin
        fail("pins: axi_rready is low while the core is out of reset");
      end

      // Valid held with its payload until the transfer
      if (arvalid_held && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr, axi_arlen} !== ar_payload_held)) begin
        fail($sformatf("pins: AR changed before axi_arready (arvalid %b, id/addr/len %h, held %h)",
                       axi_arvalid, {axi_arid, axi_araddr, axi_arlen}, ar_payload_held));
      end
      if (net_out_held && (net_out_valid !== 1'b1 || net_out_flit !== net_out_payload_held)) begin
        fail($sformatf("pins: egress changed before net_out_ready (valid %b, flit %h, held %h)",
                       net_out_valid, net_out_flit, net_out_payload_held));
      end
    end

    if (core_started && core_closed) begin
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || net_in_ready !== 1'b0 || net_out_valid !== 1'b0) begin
        fail($sformatf("pins: port open during core reset (arvalid %b rready %b net_in_ready %b net_out_valid %b)",
                       axi_arvalid, axi_rready, net_in_ready, net_out_valid));
      end
    end

    arvalid_held = open_before && axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    ar_payload_held = {axi_arid, axi_araddr, axi_arlen};
    net_out_held = open_before && net_out_valid === 1'b1 && net_out_ready !== 1'b1;
    net_out_payload_held = net_out_flit;

    if (core_rst_n === 1'b0) begin
      core_low_edges = core_low_edges < 100 ? core_low_edges + 1 : core_low_edges;
      core_high_edges = 0;
    end
    else begin
      core_high_edges = core_high_edges < 100 ? core_high_edges + 1 : core_high_edges;
      if (core_high_edges == 1 && core_low_edges < 3) begin
        fail("pins: core reset shorter than the bench allows");
      end
      core_low_edges = 0;
    end
    if (core_low_edges >= 3) begin
      core_started <= 1'b1;
      core_closed <= 1'b1;
    end
    else if (core_high_edges >= 4) begin
      core_closed <= 1'b0;
    end
  end

  // Track the ring reset in the same way
  always @(negedge ring_clk) begin
    if (ring_started && !ring_closed) begin
      if ($isunknown({ring_out_valid, mbist_done, mbist_fail, scan_out})) begin
        fail("pins: a ring or test output is X or Z");
      end
    end
    if (ring_started && ring_closed && ring_out_valid !== 1'b0) begin
      fail("pins: ring_out_valid high during ring reset");
    end
    if (ring_rst_n === 1'b0) begin
      ring_low_edges = ring_low_edges < 100 ? ring_low_edges + 1 : ring_low_edges;
      ring_high_edges = 0;
    end
    else begin
      ring_high_edges = ring_high_edges < 100 ? ring_high_edges + 1 : ring_high_edges;
      ring_low_edges = 0;
    end
    if (ring_low_edges >= 3) begin
      ring_started <= 1'b1;
      ring_closed <= 1'b1;
    end
    else if (ring_high_edges >= 4) begin
      ring_closed <= 1'b0;
    end
  end

endmodule
