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

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETTLE,
    PHASE_CLEAR,
    PHASE_ROOT,
    PHASE_LEVEL
  } phase_t;

  phase_t phase;
  logic [NUM_BANKS-1:0] banks_cleared;
  logic [NUM_BANKS-1:0] banks_closed;
  logic any_expanded;
  logic root_local;
  logic [NUM_BANKS-1:0] root_bank;

  // Decode the root's owner
  assign root_local = vertex_tile(root_vertex) == tile_id;

  always_comb begin
    root_bank = '0;
    root_bank[vertex_bank(root_vertex)] = root_local;
  end

  // Sequence the search
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      running <= 1'b0;
      done <= 1'b0;
      halted <= 1'b0;
      ingress_enable <= 1'b0;
      clear_start <= 1'b0;
      root_valid <= '0;
      root_index <= '0;
      level_start <= 1'b0;
      level <= '0;
      banks_cleared <= '0;
      banks_closed <= '0;
      any_expanded <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      root_valid <= '0;
      level_start <= 1'b0;

      if (running && halt) begin
        phase <= PHASE_IDLE;
        running <= 1'b0;
        halted <= 1'b1;
        ingress_enable <= 1'b1;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (start && !mbist_enable) begin
              phase <= PHASE_SETTLE;
              running <= 1'b1;
              done <= 1'b0;
              halted <= 1'b0;
              ingress_enable <= 1'b0;
              clear_start <= 1'b1;
              level <= '0;
            end
          end

          // Skip one cycle so that a bank's clear_done from the last search has dropped
          PHASE_SETTLE: begin
            phase <= PHASE_CLEAR;
            banks_cleared <= '0;
          end

          PHASE_CLEAR: begin
            banks_cleared <= banks_cleared | clear_done;
            if (&banks_cleared) begin
              phase <= PHASE_ROOT;
              root_valid <= root_bank;
              root_index <= root_vertex[INDEX_BITS-1:0];
            end
          end

          PHASE_ROOT: begin
            phase <= PHASE_LEVEL;
            level_start <= 1'b1;
            ingress_enable <= 1'b1;
            banks_closed <= '0;
            any_expanded <= 1'b0;
          end

          PHASE_LEVEL: begin
            banks_closed <= banks_closed | bank_closed;
            any_expanded <= any_expanded || |(bank_closed & close_expanded);
            if (&banks_closed) begin
              banks_closed <= '0;
              any_expanded <= 1'b0;
              if (any_expanded) begin
                level_start <= 1'b1;
                level <= level + 1'b1;
              end else begin
                phase <= PHASE_IDLE;
                running <= 1'b0;
                done <= 1'b1;
                ingress_enable <= 1'b0;
              end
            end
          end

          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  assign level_parity = level[0];

endmodule
