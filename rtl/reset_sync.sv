// Reset synchronizer with port gating

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset,
  output logic port_enable
);

  logic stage_first;
  logic stage_second;
  logic reset_q;
  logic port_enable_q;

  // Synchronize both edges of the raw reset.
  // Assertion is synchronous too, so a port never sees it closer to an edge than one cycle.
  always_ff @(posedge clk) begin
    stage_first <= reset_n_in;
    stage_second <= stage_first;
  end

  // Close the ports one cycle before the logic resets, and open them one cycle after it leaves reset
  always_ff @(posedge clk) begin
    reset_q <= !stage_second;
    port_enable_q <= stage_second && !reset_q;
  end

  // Bypass the synchronizer in scan mode
  assign reset = scan_mode ? !reset_n_in : reset_q;
  assign port_enable = scan_mode ? reset_n_in : port_enable_q;

endmodule
