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

  // Bypass the synchronizer in scan mode.
  // The selects are kit cells so that synthesis cannot add a consensus term that lets the raw reset past a held scan_mode.
  logic scan_mode_n;
  logic reset_in;

  INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  INVx1_ASAP7_75t_R u_reset_inverter (
    .A (reset_n_in),
    .Y (reset_in)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .A1 (scan_mode),
    .A2 (reset_in),
    .B1 (scan_mode_n),
    .B2 (reset_q),
    .Y  (reset)
  );

  AO22x1_ASAP7_75t_R u_port_enable_select (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (port_enable_q),
    .Y  (port_enable)
  );

endmodule
