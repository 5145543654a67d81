// Memory BIST on the routed netlist

module netlist_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_RING_CYCLES = 8;
  localparam int LIMIT_CORE_CYCLES = 40000;
  localparam int SETTLE_RING_CYCLES = 4;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic mbist_en = 1'b1;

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
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Core clock of 667 ps, ring clock of 10 ns
  always begin
    #0.333 core_clk = 1'b1;
    #0.334 core_clk = 1'b0;
  end

  always #5.0 ring_clk = !ring_clk;

  int core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Count the reads that the BIST must never issue
  int reads = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && axi_arvalid === 1'b1) begin
      reads++;
    end
  end

  string fault;
  bit expect_fail;
  int start_cycle;
  int errors = 0;

  initial begin

    expect_fail = $value$plusargs("memory_fault=%s", fault);
    if (expect_fail) begin
      $display("netlist bist: fault in every macro whose path contains %s, expecting mbist_fail high", fault);
    end
    else begin
      $display("netlist bist: no fault, expecting mbist_fail low");
    end

    // Hold both resets with mbist_en high, then release them together
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start_cycle = core_cycles;
    $display("netlist bist: resets released at core cycle %0d", start_cycle);

    // Wait for mbist_done, reporting progress
    while (mbist_done !== 1'b1 && core_cycles - start_cycle < LIMIT_CORE_CYCLES) begin
      @(posedge ring_clk);
      if ((core_cycles - start_cycle) % 3000 < 15) begin
        $display("netlist bist: core cycle %0d, mbist_done %b mbist_fail %b", core_cycles - start_cycle, mbist_done, mbist_fail);
      end
    end
    if (mbist_done !== 1'b1) begin
      $display("netlist bist: FAIL, mbist_done is %b after %0d core cycles", mbist_done, core_cycles - start_cycle);
      $finish;
    end
    $display("netlist bist: mbist_done after %0d core cycles, mbist_fail %b", core_cycles - start_cycle, mbist_fail);

    // Let the sticky result settle, then judge it
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    if (mbist_done !== 1'b1) begin
      $display("netlist bist: mbist_done fell to %b", mbist_done);
      errors++;
    end
    if (mbist_fail !== expect_fail) begin
      $display("netlist bist: mbist_fail is %b, expected %b", mbist_fail, expect_fail);
      errors++;
    end
    if (reads != 0) begin
      $display("netlist bist: %0d AXI read requests during the BIST", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("netlist bist: PASS, mbist_fail %b after %0d core cycles", mbist_fail, core_cycles - start_cycle);
    end
    else begin
      $display("netlist bist: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
