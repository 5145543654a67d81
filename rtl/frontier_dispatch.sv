// Frontier mask collection and vertex hand-out

module frontier_dispatch
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [TILE_BITS-1:0] tile_id,
  input  logic level_start,
  input  logic halt,

  // Frontier masks from the banks' scans
  input  logic [NUM_BANKS-1:0] mask_valid,
  input  logic [NUM_BANKS-1:0][STATE_ADDRESS_BITS-1:0] mask_word,
  input  logic [NUM_BANKS-1:0][VERTICES_PER_WORD-1:0] mask_bits,
  output logic [NUM_BANKS-1:0] mask_credit,
  input  logic [NUM_BANKS-1:0] scan_done,

  // Vertices to the walkers
  output logic [NUM_WALKERS-1:0] vertex_valid,
  output logic [NUM_WALKERS-1:0][VERTEX_BITS-1:0] vertex,
  input  logic [NUM_WALKERS-1:0] vertex_ready,
  output logic frontier_empty
);

  localparam int ENTRY_BITS = (MASK_CREDITS > 1) ? $clog2(MASK_CREDITS) : 1;
  localparam int BIT_INDEX_BITS = $clog2(VERTICES_PER_WORD);
  localparam int WALKER_BITS = $clog2(NUM_WALKERS);

  typedef struct packed {
    logic nonzero;
    logic [STATE_ADDRESS_BITS-1:0] word;
    logic [VERTICES_PER_WORD-1:0] bits;
  } mask_t;

  // Pick round-robin, starting after the previous winner
  function automatic logic [NUM_BANKS-1:0] pick_bank(input logic [NUM_BANKS-1:0] request,
                                                     input logic [BANK_BITS-1:0] previous);
    logic [NUM_BANKS-1:0] upper;
    logic found;
    pick_bank = '0;
    found = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      upper[b] = request[b] && b > int'(previous);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!found && upper[b]) begin
        pick_bank[b] = 1'b1;
        found = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!found && request[b]) begin
        pick_bank[b] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  function automatic logic [NUM_WALKERS-1:0] pick_walker(input logic [NUM_WALKERS-1:0] request,
                                                         input logic [WALKER_BITS-1:0] previous);
    logic [NUM_WALKERS-1:0] upper;
    logic found;
    pick_walker = '0;
    found = 1'b0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      upper[w] = request[w] && w > int'(previous);
    end
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (!found && upper[w]) begin
        pick_walker[w] = 1'b1;
        found = 1'b1;
      end
    end
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (!found && request[w]) begin
        pick_walker[w] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  // Mask buffers, one small ring per bank
  logic [NUM_BANKS-1:0][MASK_CREDITS-1:0] entry_valid;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] push_pointer;
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] pop_pointer;
  mask_t [NUM_BANKS-1:0] head;
  logic [NUM_BANKS-1:0] head_valid;
  logic [NUM_BANKS-1:0] head_ready;
  logic [NUM_BANKS-1:0] pop;

  // Working mask
  logic work_valid;
  logic [VERTICES_PER_WORD-1:0] work_bits;
  logic [BANK_BITS-1:0] work_bank;
  logic [STATE_ADDRESS_BITS-1:0] work_word;

  // Take the lowest vertex of the working mask
  logic [VERTICES_PER_WORD-1:0] lowest_bit;
  logic [VERTICES_PER_WORD-1:0] remaining_bits;
  logic [BIT_INDEX_BITS-1:0] lowest_index;

  assign lowest_bit = work_bits & (~work_bits + 1'b1);
  assign remaining_bits = work_bits & ~lowest_bit;

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < VERTICES_PER_WORD; i++) begin
      if (lowest_bit[i]) begin
        lowest_index = lowest_index | BIT_INDEX_BITS'(i);
      end
    end
  end

  // Hand a vertex to a walker that can take it at once
  logic [WALKER_BITS-1:0] last_walker;
  logic [NUM_WALKERS-1:0] open_walker;
  logic [NUM_WALKERS-1:0] target;
  logic extract;

  assign open_walker = vertex_ready & ~vertex_valid;
  assign target = pick_walker(open_walker, last_walker);
  assign extract = work_valid && |open_walker && !halt;

  // Refill the working mask as its last vertex leaves
  logic [BANK_BITS-1:0] last_bank;
  logic [NUM_BANKS-1:0] source;
  logic refill;
  mask_t source_mask;
  logic [BANK_BITS-1:0] source_bank;

  assign source = pick_bank(head_ready, last_bank);
  assign refill = (!work_valid || (extract && remaining_bits == '0)) && |head_ready && !halt;

  always_comb begin
    source_mask = '0;
    source_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (source[b]) begin
        source_mask = source_mask | head[b];
        source_bank = source_bank | BANK_BITS'(b);
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    mask_t [MASK_CREDITS-1:0] entry;

    assign head[b] = entry[pop_pointer[b]];
    assign head_valid[b] = entry_valid[b][pop_pointer[b]];
    assign head_ready[b] = head_valid[b] && head[b].nonzero;

    // Drop empty masks and everything on halt, one entry per cycle
    assign pop[b] = head_valid[b] && (halt || !head[b].nonzero || (refill && source[b]));

    for (genvar e = 0; e < MASK_CREDITS; e++) begin : g_entry
      logic write_enable;
      logic write_clock;

      assign write_enable = mask_valid[b] && push_pointer[b] == ENTRY_BITS'(e);

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
      );

      mask_t data;

      always_ff @(posedge write_clock) begin
        data <= '{nonzero: |mask_bits[b], word: mask_word[b], bits: mask_bits[b]};
      end

      assign entry[e] = data;

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[b][e] <= 1'b0;
        end
        else if (write_enable) begin
          entry_valid[b][e] <= 1'b1;
        end
        else if (pop[b] && pop_pointer[b] == ENTRY_BITS'(e)) begin
          entry_valid[b][e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        push_pointer[b] <= '0;
        pop_pointer[b] <= '0;
        mask_credit[b] <= 1'b0;
      end
      else begin
        if (mask_valid[b]) begin
          push_pointer[b] <= (push_pointer[b] == ENTRY_BITS'(MASK_CREDITS - 1)) ? '0 : push_pointer[b] + 1'b1;
        end
        if (pop[b]) begin
          pop_pointer[b] <= (pop_pointer[b] == ENTRY_BITS'(MASK_CREDITS - 1)) ? '0 : pop_pointer[b] + 1'b1;
        end
        mask_credit[b] <= pop[b];
      end
    end
  end

  // Load and drain the working mask
  always_ff @(posedge clk) begin
    if (reset || halt) begin
      work_valid <= 1'b0;
    end
    else if (refill) begin
      work_valid <= 1'b1;
    end
    else if (extract) begin
      work_valid <= remaining_bits != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      work_bits <= source_mask.bits;
      work_bank <= source_bank;
      work_word <= source_mask.word;
    end
    else if (extract) begin
      work_bits <= remaining_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_bank <= '0;
      last_walker <= '0;
    end
    else begin
      if (refill) begin
        last_bank <= source_bank;
      end
      if (extract) begin
        for (int w = 0; w < NUM_WALKERS; w++) begin
          if (target[w]) begin
            last_walker <= WALKER_BITS'(w);
          end
        end
      end
    end
  end

  // Load the hand-off registers
  logic [VERTEX_BITS-1:0] next_vertex;

  assign next_vertex = {tile_id, work_bank, work_word, lowest_index};

  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    logic load;
    logic load_clock;

    assign load = extract && target[w];

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (load_clock)
    );

    logic [VERTEX_BITS-1:0] data;

    always_ff @(posedge load_clock) begin
      data <= next_vertex;
    end

    assign vertex[w] = data;

    always_ff @(posedge clk) begin
      if (reset || halt) begin
        vertex_valid[w] <= 1'b0;
      end
      else if (load) begin
        vertex_valid[w] <= 1'b1;
      end
      else if (vertex_ready[w]) begin
        vertex_valid[w] <= 1'b0;
      end
    end
  end

  // Raise frontier_empty once all is drained, holding it from reset to the first level
  // A mask that arrives with the last scan_done counts as buffered, or the level could end a cycle early.
  logic nothing_buffered;

  assign nothing_buffered = entry_valid == '0 && !work_valid && vertex_valid == '0 && mask_valid == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      frontier_empty <= 1'b1;
    end
    else if (level_start) begin
      frontier_empty <= 1'b0;
    end
    else if (&scan_done && nothing_buffered) begin
      frontier_empty <= 1'b1;
    end
  end

endmodule
