// Control outputs known after reset, from an unknown start

module reset_x_check_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic axi_arvalid;
  logic axi_arready = 1'b1;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [3:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic net_in_valid = 1'b0;
  logic net_in_ready;
  logic [63:0] net_in_flit = '0;
  logic net_out_valid;
  logic net_out_ready = 1'b1;
  logic [63:0] net_out_flit;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  bfs_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .net_in_flit    (net_in_flit),
    .net_out_valid  (net_out_valid),
    .net_out_ready  (net_out_ready),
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

  always #0.333 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int core_edges = 0;
  int ring_edges = 0;

  // Core outputs, from the fourth core edge of the reset on
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 4) begin
      core_samples++;
      if ($isunknown({axi_arvalid, axi_rready, net_in_ready, net_out_valid})) begin
        $error("reset x check: core handshake output unknown at %0t (arvalid %b rready %b net_in_ready %b net_out_valid %b)",
               $time, axi_arvalid, axi_rready, net_in_ready, net_out_valid);
        errors++;
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen})) begin
        $error("reset x check: AR payload unknown with axi_arvalid high at %0t", $time);
        errors++;
      end
      if (net_out_valid === 1'b1 && $isunknown(net_out_flit)) begin
        $error("reset x check: net_out_flit unknown with net_out_valid high at %0t", $time);
        errors++;
      end
    end
  end

  // Ring and test outputs, once both resets have acted and the status crossings have settled
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges > 6) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, mbist_done, mbist_fail, scan_out})) begin
        $error("reset x check: ring or test output unknown at %0t (ring_out_valid %b mbist_done %b mbist_fail %b scan_out %h)",
               $time, ring_out_valid, mbist_done, mbist_fail, scan_out);
        errors++;
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        $error("reset x check: ring_out_data unknown with ring_out_valid high at %0t", $time);
        errors++;
      end
    end
  end

  // Send a read request and a fetch of STATUS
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

  initial begin
    $display("reset x check: resets held from time 0");
    repeat (8) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    $display("reset x check: resets released at %0t", $time);
    repeat (6) @(posedge ring_clk);
    ring_packet(16'h0100);
    repeat (12) @(posedge ring_clk);
    ring_packet(16'h0200);
    repeat (12) @(posedge ring_clk);
    if (errors == 0) begin
      $display("reset x check: PASS, %0d core and %0d ring samples", core_samples, ring_samples);
    end
    else begin
      $display("reset x check: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
