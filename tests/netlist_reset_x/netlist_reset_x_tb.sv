// Known control outputs after reset on the routed netlist

module netlist_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_ERRORS = 10;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  logic axi_arvalid;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rready;
  logic net_in_ready;
  logic net_out_valid;
  logic [63:0] net_out_flit;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  bfs_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        (4'd0),
    .axi_rdata      (256'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .net_in_valid   (1'b0),
    .net_in_ready   (net_in_ready),
    .net_in_flit    (64'd0),
    .net_out_valid  (net_out_valid),
    .net_out_ready  (1'b1),
    .net_out_flit   (net_out_flit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Core clock of 667 ps, ring clock of 10 ns
  always begin
    #0.333 core_clk = 1'b1;
    #0.334 core_clk = 1'b0;
  end

  always #5.0 ring_clk = !ring_clk;

  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int core_edges = 0;
  int ring_edges = 0;

  // Count an error and show the first few
  function automatic void error(input string message);
    if (errors < SHOWN_ERRORS) begin
      $display("netlist reset x: %s", message);
    end
    errors++;
  endfunction

  // Check the core outputs from the fourth core edge of the reset on
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 4) begin
      core_samples++;
      if ($isunknown({axi_arvalid, axi_rready, net_in_ready, net_out_valid})) begin
        error($sformatf("core handshake output unknown at core edge %0d (arvalid %b rready %b net_in_ready %b net_out_valid %b)",
                        core_edges, axi_arvalid, axi_rready, net_in_ready, net_out_valid));
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen})) begin
        error($sformatf("AR payload unknown with axi_arvalid high at core edge %0d", core_edges));
      end
      if (net_out_valid === 1'b1 && $isunknown(net_out_flit)) begin
        error($sformatf("net_out_flit unknown with net_out_valid high at core edge %0d", core_edges));
      end
    end
  end

  // Check the ring and BIST outputs once both resets have acted and the status crossings have settled
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges > 6) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, mbist_done, mbist_fail})) begin
        error($sformatf("ring or BIST output unknown at ring edge %0d (ring_out_valid %b mbist_done %b mbist_fail %b)",
                        ring_edges, ring_out_valid, mbist_done, mbist_fail));
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        error($sformatf("ring_out_data unknown with ring_out_valid high at ring edge %0d", ring_edges));
      end
    end
  end

  // Send one ring packet
  task automatic ring_packet(input logic [15:0] header);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(posedge ring_clk);
    ring_in_data <= 16'h0001;
    @(posedge ring_clk);
    ring_in_data <= 16'h0000;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  int ring_words = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_words++;
    end
  end

  initial begin
    $display("netlist reset x: resets held from time 0, every flop unknown");
    repeat (8) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    $display("netlist reset x: resets released");

    // Read a register, then fetch the result, with STATUS as the address
    repeat (6) @(posedge ring_clk);
    ring_packet(16'h0100);
    repeat (12) @(posedge ring_clk);
    ring_packet(16'h0200);
    repeat (12) @(posedge ring_clk);
    $display("netlist reset x: %0d ring words came back", ring_words);
    if (ring_words == 0) begin
      error("no ring word came back");
    end
    if (errors == 0) begin
      $display("netlist reset x: PASS, %0d core and %0d ring samples", core_samples, ring_samples);
    end
    else begin
      $display("netlist reset x: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
