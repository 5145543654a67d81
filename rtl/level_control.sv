// Tile barrier, level counter, start and termination

module level_control
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [TILE_BITS-1:0] tile_id,
  input  logic [VERTEX_BITS-1:0] root_vertex,
  input  logic start,
  input  logic halt,
  input  logic mbist_enable,

  // Banks
  output logic clear_start,
  input  logic [NUM_BANKS-1:0] clear_done,
  output logic [NUM_BANKS-1:0] root_valid,
  output logic [INDEX_BITS-1:0] root_index,
  input  logic [NUM_BANKS-1:0] bank_closed,
  input  logic [NUM_BANKS-1:0] close_expanded,
  input  logic marker_taken,

  // Level broadcast
  output logic level_start,
  output logic level_parity,
  output logic [DEPTH_BITS-1:0] level,
  output logic halted,

  // Status
  output logic running,
  output logic done,
  output logic ingress_enable
);

  logic settling;
  logic clearing;
  logic injecting;
  logic expanding;
  logic [NUM_BANKS-1:0] banks_cleared;
  logic [NUM_BANKS-1:0] banks_closed;
  logic any_expanded;
  logic [NUM_BANKS-1:0] root_bank;

  // Decide the search's next step
  logic start_accept;
  logic halt_accept;
  logic all_cleared;
  logic all_closed;
  logic advance;
  logic finish;

  assign start_accept = start && !running && !mbist_enable;
  assign halt_accept = running && halt;
  assign all_cleared = clearing && &banks_cleared;
  assign all_closed = expanding && &banks_closed && marker_taken;
  assign advance = !halt && all_closed && any_expanded;
  assign finish = !halt && all_closed && !any_expanded;

  // Decode the root's bank, or none if another tile owns it
  always_ff @(posedge clk) begin
    if (reset) begin
      root_bank <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        root_bank[b] <= vertex_tile(root_vertex) == tile_id && vertex_bank(root_vertex) == BANK_BITS'(b);
      end
    end
  end

  // Step through settle, clear, root injection and the levels
  always_ff @(posedge clk) begin
    if (reset || halt_accept) begin
      settling <= 1'b0;
      clearing <= 1'b0;
      injecting <= 1'b0;
      expanding <= 1'b0;
    end else begin
      settling <= start_accept;
      clearing <= settling || (clearing && !all_cleared);
      injecting <= all_cleared;
      expanding <= injecting || (expanding && !finish);
    end
  end

  // Skip the first cycle of the clear, so that a bank's clear_done from the last search has dropped
  always_ff @(posedge clk) begin
    if (reset || settling) begin
      banks_cleared <= '0;
    end else begin
      banks_cleared <= banks_cleared | clear_done;
    end
  end

  // Collect the banks' closes and expanded bits
  always_ff @(posedge clk) begin
    if (reset || injecting || all_closed) begin
      banks_closed <= '0;
      any_expanded <= 1'b0;
    end else begin
      banks_closed <= banks_closed | bank_closed;
      any_expanded <= any_expanded || |(bank_closed & close_expanded);
    end
  end

  // Drive the pulses to the banks and walkers
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_start <= 1'b0;
      root_valid <= '0;
      root_index <= '0;
      level_start <= 1'b0;
    end else begin
      clear_start <= start_accept;
      root_valid <= all_cleared && !halt ? root_bank : '0;
      root_index <= root_vertex[INDEX_BITS-1:0];
      level_start <= (injecting && !halt) || advance;
    end
  end

  // Count the levels
  always_ff @(posedge clk) begin
    if (reset || start_accept) begin
      level <= '0;
    end else if (advance) begin
      level <= level + 1'b1;
    end
  end

  assign level_parity = level[0];

  // Report the search state
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b0;
      halted <= 1'b0;
      ingress_enable <= 1'b0;
    end else if (start_accept) begin
      running <= 1'b1;
      done <= 1'b0;
      halted <= 1'b0;
      ingress_enable <= 1'b0;
    end else if (halt_accept) begin
      running <= 1'b0;
      halted <= 1'b1;
      ingress_enable <= 1'b0;
    end else if (finish) begin
      running <= 1'b0;
      done <= 1'b1;
      ingress_enable <= 1'b0;
    end else if (injecting) begin
      ingress_enable <= 1'b1;
    end
  end

endmodule
