// Scan shift through every chain

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int LEAD_ZEROS = 24;
  localparam int RANDOM_BITS = 1536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
  logic mbist_done;
  logic mbist_fail;

  bfs_tile dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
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
    .net_out_ready  (1'b0),
    .net_out_flit   (net_out_flit),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int pattern_bits;
  bit pattern [CHAINS][];

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int seen_length [CHAINS];
  bit seen_inverting [CHAINS];

  // Read the chain lengths and parities
  task automatic read_chains();
    string path;
    string header;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d,%d,%d", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting != 0;
      longest = chain_length > longest ? chain_length : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan shift: %0d chains in %s, expected %0d", count, path, CHAINS);
    end
  endtask

  // Build the patterns
  // Each chain gets zeros with a single one, then random bits. The one and
  // the seed differ from chain to chain, so that crossed chains show up as
  // mismatches.
  task automatic make_patterns();
    int unsigned state;
    pattern_bits = 2 * LEAD_ZEROS + RANDOM_BITS;
    if (pattern_bits <= longest) begin
      pattern_bits = longest + RANDOM_BITS;
    end
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[pattern_bits];
      state = 32'h9e37_79b9 ^ (c * 32'h85eb_ca6b + 1);
      for (int k = 0; k < pattern_bits; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (k < 2 * LEAD_ZEROS) begin
          pattern[c][k] = k == LEAD_ZEROS + c;
        end
        else begin
          pattern[c][k] = state[0];
        end
      end
    end
  endtask

  // Compare every scan_out with its scan_in from one chain length earlier
  // Every flop starts unknown, so the first known bit at a scan_out gives the
  // length and the parity that the netlist has.
  task automatic compare(input int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      int shifted;
      if (seen_length[c] < 0 && !$isunknown(scan_out[c]) && cycle < pattern_bits) begin
        seen_length[c] = cycle;
        seen_inverting[c] = scan_out[c] ^ pattern[c][0];
      end
      shifted = cycle - length[c];
      if (shifted >= 0 && shifted < pattern_bits) begin
        expected = pattern[c][shifted] ^ inverting[c];
        if ($isunknown(scan_out[c])) begin
          unknowns[c]++;
        end
        if (scan_out[c] !== expected) begin
          if (mismatches[c] == 0) begin
            first_error[c] = cycle;
          end
          mismatches[c]++;
        end
      end
    end
  endtask

  int cycles;
  int failed = 0;

  initial begin
    read_chains();
    make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_error[c] = -1;
      seen_length[c] = -1;
    end
    cycles = pattern_bits + longest;
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles",
             CHAINS, longest, pattern_bits, cycles);

    // Shift on scan_clk, driving scan_in and sampling scan_out with the clock low
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      compare(cycle);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle < pattern_bits ? pattern[c][cycle] : 1'b0;
      end
      #(HALF_PERIOD_NS) scan_clk = 1'b1;
      #(HALF_PERIOD_NS) scan_clk = 1'b0;
      if (cycle % 256 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    $display("scan shift: chain  length  parity     seen  parity     result");
    for (int c = 0; c < CHAINS; c++) begin
      string parity;
      string seen_parity;
      parity = inverting[c] ? "inverting" : "true     ";
      seen_parity = seen_length[c] < 0 ? "-        " : seen_inverting[c] ? "inverting" : "true     ";
      if (mismatches[c] == 0 && seen_length[c] == length[c] && seen_inverting[c] == inverting[c]) begin
        $display("scan shift: %5d  %6d  %s  %5d  %s  PASS", c, length[c], parity, seen_length[c], seen_parity);
      end
      else begin
        $display("scan shift: %5d  %6d  %s  %5d  %s  FAIL, %0d mismatches, %0d unknown, first at cycle %0d",
                 c, length[c], parity, seen_length[c], seen_parity, mismatches[c], unknowns[c], first_error[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
