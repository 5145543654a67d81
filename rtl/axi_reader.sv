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
endmodule
