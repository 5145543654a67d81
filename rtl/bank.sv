// Vertex bank: queue, state, parent and depth

module bank
  import bfs_pkg::*;
#(
  // Keep the unit's common parameter and tile number, which the bank does not read
  // verilator lint_off UNUSEDPARAM
  parameter int BANK_ID = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_BITS-1:0] tile_id,
  // verilator lint_on UNUSEDSIGNAL

  // Queue writes from the crossbar output register, and credits back
  input  logic push,
  input  message_t push_message,
  output logic credit,

  // Search and level control
  input  logic clear_start,
  output logic clear_done,
  input  logic level_start,
  output logic closed,
  output logic close_expanded,
  output logic walkers_queued,
  output logic [DEPTH_BITS-1:0] level_count,

  // Root injection
  input  logic root_valid,
  input  logic [INDEX_BITS-1:0] root_index,
  input  logic [VERTEX_BITS-1:0] root_vertex,

  // Frontier scan
  output logic mask_valid,
  output logic [STATE_ADDRESS_BITS-1:0] mask_word,
  output logic [VERTICES_PER_WORD-1:0] mask_bits,
  input  logic mask_credit,
  output logic scan_done,

  // Result readback
  input  logic access_valid,
  input  logic [INDEX_BITS-1:0] access_index,
  output logic access_done,
  output logic [1:0] access_state,
  output logic [VERTEX_BITS-1:0] access_parent,
  output logic [DEPTH_BITS-1:0] access_depth,
  output logic access_corrected,
  output logic access_uncorrectable,
  input  logic [RECORD_BITS-1:0] ecc_flip,

  // Error pulses
  output logic protocol_error,
  output logic depth_overflow,

  // Memory BIST
  input  logic mbist_active,
  input  mbist_command_t mbist_record_command,
  input  mbist_command_t mbist_state_command,
  input  mbist_command_t mbist_queue_command,
  output logic [2:0] mbist_fail
);

  localparam int POINTER_BITS = QUEUE_ADDRESS_BITS + 1;
  localparam int OFFSET_BITS = INDEX_BITS - STATE_ADDRESS_BITS;
  localparam int WORD_BITS = 2 * VERTICES_PER_WORD;
  localparam int CREDIT_BITS = $clog2(MASK_CREDITS + 1);

  // Macro ports
  message_t queue_entry;
  logic [WORD_BITS-1:0] state_read_data;
  logic state_read_enable;
  logic [STATE_ADDRESS_BITS-1:0] state_read_address;
  logic [RECORD_BITS-1:0] record_code;
  logic [RECORD_BITS-1:0] record_read_data;
  logic record_chip_enable;

  // Memory test ports
  logic record_test_chip_enable;
  logic record_test_write_enable;
  logic [RECORD_ADDRESS_BITS-1:0] record_test_address;
  logic [RECORD_BITS-1:0] record_test_write_data;
  logic state_test_read_enable;
  logic [STATE_ADDRESS_BITS-1:0] state_test_read_address;
  logic state_test_write_enable;
  logic [STATE_ADDRESS_BITS-1:0] state_test_write_address;
  logic [WORD_BITS-1:0] state_test_write_data;
  logic queue_test_read_enable;
  logic [QUEUE_ADDRESS_BITS-1:0] queue_test_read_address;
  logic queue_test_write_enable;
  logic [QUEUE_ADDRESS_BITS-1:0] queue_test_write_address;
  logic [MESSAGE_BITS-1:0] queue_test_write_data;

  // Queue and walker markers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [NUM_WALKERS-1:0] queued_markers;

  // Issue
  logic functional;
  logic queue_ready;
  logic scan_ready;
  logic slot_free;
  logic issue_root;
  logic issue_clear;
  logic issue_access;
  logic issue_pop;
  logic issue_scan;
  logic scan_turn;
  logic scan_active;
  logic clear_active;
  logic [STATE_ADDRESS_BITS-1:0] sweep_address;
  logic [CREDIT_BITS-1:0] mask_credits;
  logic scan_refund;
  logic root_pending;
  logic [INDEX_BITS-1:0] root_target;
  logic access_pending;
  logic [INDEX_BITS-1:0] access_target;

  // Stage 1: queue read
  logic stage1_queue;
  logic stage1_scan;
  logic stage1_clear;
  logic stage1_root;
  logic stage1_access;
  logic stage1_last;
  logic [INDEX_BITS-1:0] stage1_index;
  logic [2:0] bypass_hit;

  // Stage 2: state read
  logic stage2_visit;
  logic stage2_marker;
  logic stage2_scan;
  logic stage2_clear;
  logic stage2_root;
  logic stage2_access;
  logic stage2_last;
  logic stage2_parity;
  logic [PORT_BITS-1:0] stage2_source;
  logic [INDEX_BITS-1:0] stage2_index;
  logic [VERTEX_BITS-1:0] stage2_parent;
  logic [2:0] stage2_hit;
  logic stage2_uses_state;

  // Stage 3: merge
  logic stage3_visit;
  logic stage3_marker;
  logic stage3_scan;
  logic stage3_clear;
  logic stage3_root;
  logic stage3_access;
  logic stage3_last;
  logic stage3_parity;
  logic [NUM_SOURCES-1:0] stage3_source_bit;
  logic [INDEX_BITS-1:0] stage3_index;
  logic [VERTEX_BITS-1:0] stage3_parent;
  logic [2:0] stage3_hit;
  logic [WORD_BITS-1:0] stage3_read_word;
  logic stage3_uses_state;
  logic [VERTICES_PER_WORD-1:0] stage3_position;
  logic [WORD_BITS-1:0] current_word;
  logic [1:0] field;
  logic [1:0] frontier_current;
  logic [1:0] frontier_next;
  logic [1:0] written_state;
  logic level_full;
  logic in_level;
  logic unvisited;
  logic first_visit;
  logic [VERTICES_PER_WORD-1:0] frontier_mask;
  logic [WORD_BITS-1:0] merged_word;
  logic state_write;
  logic [NUM_SOURCES-1:0] markers_taken;
  logic duplicate_marker;
  logic closing;

  // Level bookkeeping
  logic [NUM_SOURCES-1:0] marker_mask;
  logic expanded_any;
  logic [1:0] access_field;

  // Stage 4: state and record write
  logic stage4_uses_state;
  logic stage4_state_write;
  logic [WORD_BITS-1:0] stage4_word;
  logic [INDEX_BITS-1:0] stage4_index;
  logic [VERTEX_BITS-1:0] stage4_parent;
  logic [DEPTH_BITS-1:0] stage4_depth;
  logic stage4_record_write;
  logic stage4_record_read;
  logic stage4_scan_last;
  logic stage4_clear_last;

  // Bypass copies of the written words
  logic [WORD_BITS-1:0] stage5_word;
  logic [WORD_BITS-1:0] stage6_word;

  // Readback
  logic readback_capture;
  logic readback_decode;
  logic readback_clock;
  logic result_clock;
  logic [RECORD_BITS-1:0] readback_code;
  logic [RECORD_DATA_BITS-1:0] readback_data;
  logic readback_corrected;
  logic readback_uncorrectable;

  // Queue memory
  regfile_32x46 u_queue (
    .clk                (clk),
    .read_enable        (issue_pop),
    .read_address       (read_pointer[QUEUE_ADDRESS_BITS-1:0]),
    .read_data          (queue_entry),
    .write_enable       (push),
    .write_address      (write_pointer[QUEUE_ADDRESS_BITS-1:0]),
    .write_data         (push_message),
    .write_mask         ({MESSAGE_BITS{1'b1}}),
    .test_mode          (mbist_active),
    .test_read_enable   (queue_test_read_enable),
    .test_read_address  (queue_test_read_address),
    .test_write_enable  (queue_test_write_enable),
    .test_write_address (queue_test_write_address),
    .test_write_data    (queue_test_write_data)
  );

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (issue_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Return a credit for every pop
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= issue_pop;
    end
  end

  // Track walker markers as they are pushed
  always_ff @(posedge clk) begin
    if (reset || clear_start || closing) begin
      queued_markers <= '0;
    end else begin
      for (int w = 0; w < NUM_WALKERS; w++) begin
        if (push && push_message.marker && push_message.source == PORT_BITS'(w)) begin
          queued_markers[w] <= 1'b1;
        end
      end
    end
  end

  assign walkers_queued = &queued_markers;

  // Stop issuing while the memory test owns the macros.
  // The mode is static, so a registered copy keeps its wide fan-out off the issue path.
  always_ff @(posedge clk) begin
    functional <= !mbist_active;
  end

  // Pick the slot's operation
  assign queue_ready = write_pointer != read_pointer;
  assign scan_ready = scan_active && mask_credits != '0;
  assign slot_free = functional && !root_pending && !clear_active && !access_pending;
  assign issue_root = functional && root_pending;
  assign issue_access = functional && !root_pending && access_pending;
  assign issue_clear = functional && !root_pending && !access_pending && clear_active;
  assign issue_pop = slot_free && queue_ready && !(scan_ready && scan_turn);
  assign issue_scan = slot_free && scan_ready && !(queue_ready && !scan_turn);

  // Alternate scans and pops while both wait
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_turn <= 1'b0;
    end else if (issue_pop) begin
      scan_turn <= 1'b1;
    end else if (issue_scan) begin
      scan_turn <= 1'b0;
    end
  end

  // Step through the state words for a clear or a scan
  always_ff @(posedge clk) begin
    if (reset || clear_start || level_start) begin
      sweep_address <= '0;
    end else if (issue_clear || issue_scan) begin
      sweep_address <= sweep_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (issue_clear && sweep_address == '1) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_done <= 1'b0;
    end else if (clear_start) begin
      clear_done <= 1'b0;
    end else if (stage4_clear_last) begin
      clear_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      scan_active <= 1'b0;
    end else if (level_start) begin
      scan_active <= 1'b1;
    end else if (issue_scan && sweep_address == '1) begin
      scan_active <= 1'b0;
    end
  end

  // Raise scan_done the cycle after the last mask, so the dispatcher already holds it
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      scan_done <= 1'b1;
    end else if (level_start) begin
      scan_done <= 1'b0;
    end else if (stage4_scan_last) begin
      scan_done <= 1'b1;
    end
  end

  // Reserve a mask credit for every scan, and give it back if the mask is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_credits <= CREDIT_BITS'(MASK_CREDITS);
    end else begin
      mask_credits <= mask_credits + CREDIT_BITS'(mask_credit) + CREDIT_BITS'(scan_refund) - CREDIT_BITS'(issue_scan);
    end
  end

  // Register the root, which takes the next slot
  always_ff @(posedge clk) begin
    if (reset) begin
      root_pending <= 1'b0;
    end else begin
      root_pending <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      root_target <= root_index;
    end
  end

  // Hold a readback until it gets a slot
  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
    end else if (access_valid) begin
      access_pending <= 1'b1;
    end else if (issue_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_target <= access_index;
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_queue <= 1'b0;
      stage1_scan <= 1'b0;
      stage1_clear <= 1'b0;
      stage1_root <= 1'b0;
      stage1_access <= 1'b0;
    end else begin
      stage1_queue <= issue_pop;
      stage1_scan <= issue_scan;
      stage1_clear <= issue_clear;
      stage1_root <= issue_root;
      stage1_access <= issue_access;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= sweep_address == '1;
    if (issue_root) begin
      stage1_index <= root_target;
    end else if (issue_access) begin
      stage1_index <= access_target;
    end else begin
      stage1_index <= {sweep_address, OFFSET_BITS'(0)};
    end
  end

  // Address the state word straight from the queue output
  assign state_read_address = stage1_queue ? queue_entry.vertex[INDEX_BITS-1:OFFSET_BITS] : stage1_index[INDEX_BITS-1:OFFSET_BITS];
  assign state_read_enable = stage1_queue || stage1_scan || stage1_root || stage1_access;

  // Compare against the three words still ahead of the write
  assign bypass_hit[0] = stage2_uses_state && stage2_index[INDEX_BITS-1:OFFSET_BITS] == state_read_address;
  assign bypass_hit[1] = stage3_uses_state && stage3_index[INDEX_BITS-1:OFFSET_BITS] == state_read_address;
  assign bypass_hit[2] = stage4_uses_state && stage4_index[INDEX_BITS-1:OFFSET_BITS] == state_read_address;

  // Stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_visit <= 1'b0;
      stage2_marker <= 1'b0;
      stage2_scan <= 1'b0;
      stage2_clear <= 1'b0;
      stage2_root <= 1'b0;
      stage2_access <= 1'b0;
    end else begin
      stage2_visit <= stage1_queue && !queue_entry.marker;
      stage2_marker <= stage1_queue && queue_entry.marker;
      stage2_scan <= stage1_scan;
      stage2_clear <= stage1_clear;
      stage2_root <= stage1_root;
      stage2_access <= stage1_access;
    end
  end

  always_ff @(posedge clk) begin
    stage2_last <= stage1_last;
    stage2_parity <= queue_entry.parity;
    stage2_source <= queue_entry.source;
    stage2_index <= stage1_queue ? queue_entry.vertex[INDEX_BITS-1:0] : stage1_index;
    stage2_parent <= stage1_root ? root_vertex : queue_entry.parent;
    stage2_hit <= bypass_hit;
  end

  assign stage2_uses_state = stage2_visit || stage2_scan || stage2_clear || stage2_root || stage2_access;

  // State memory
  regfile_64x64 u_state (
    .clk                (clk),
    .read_enable        (state_read_enable),
    .read_address       (state_read_address),
    .read_data          (state_read_data),
    .write_enable       (stage4_state_write),
    .write_address      (stage4_index[INDEX_BITS-1:OFFSET_BITS]),
    .write_data         (stage4_word),
    .write_mask         ({WORD_BITS{1'b1}}),
    .test_mode          (mbist_active),
    .test_read_enable   (state_test_read_enable),
    .test_read_address  (state_test_read_address),
    .test_write_enable  (state_test_write_enable),
    .test_write_address (state_test_write_address),
    .test_write_data    (state_test_write_data)
  );

  // Stage 3
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_visit <= 1'b0;
      stage3_marker <= 1'b0;
      stage3_scan <= 1'b0;
      stage3_clear <= 1'b0;
      stage3_root <= 1'b0;
      stage3_access <= 1'b0;
    end else begin
      stage3_visit <= stage2_visit;
      stage3_marker <= stage2_marker;
      stage3_scan <= stage2_scan;
      stage3_clear <= stage2_clear;
      stage3_root <= stage2_root;
      stage3_access <= stage2_access;
    end
  end

  always_ff @(posedge clk) begin
    stage3_last <= stage2_last;
    stage3_parity <= stage2_parity;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      stage3_source_bit[s] <= stage2_source == PORT_BITS'(s);
    end
    for (int v = 0; v < VERTICES_PER_WORD; v++) begin
      stage3_position[v] <= stage2_index[OFFSET_BITS-1:0] == OFFSET_BITS'(v);
    end
    stage3_index <= stage2_index;
    stage3_parent <= stage2_parent;
    stage3_hit <= stage2_hit;
    stage3_read_word <= state_read_data;
  end

  assign stage3_uses_state = stage3_visit || stage3_scan || stage3_clear || stage3_root || stage3_access;

  // Take the newest copy of the word
  always_comb begin
    if (stage3_hit[0]) begin
      current_word = stage4_word;
    end else if (stage3_hit[1]) begin
      current_word = stage5_word;
    end else if (stage3_hit[2]) begin
      current_word = stage6_word;
    end else begin
      current_word = stage3_read_word;
    end
  end

  // Select one vertex field by its decoded position
  function automatic logic [1:0] position_field(input logic [WORD_BITS-1:0] word, input logic [VERTICES_PER_WORD-1:0] position);
    logic [1:0] picked;
    picked = '0;
    for (int v = 0; v < VERTICES_PER_WORD; v++) begin
      picked = picked | (word[2 * v +: 2] & {2{position[v]}});
    end
    return picked;
  endfunction

  // Pick the field from each copy before selecting, to keep the wide select off the visit path
  always_comb begin
    if (stage3_hit[0]) begin
      field = position_field(stage4_word, stage3_position);
    end else if (stage3_hit[1]) begin
      field = position_field(stage5_word, stage3_position);
    end else if (stage3_hit[2]) begin
      field = position_field(stage6_word, stage3_position);
    end else begin
      field = position_field(stage3_read_word, stage3_position);
    end
  end

  // Decide the visit
  assign frontier_current = level_count[0] ? STATE_FRONTIER_ODD : STATE_FRONTIER_EVEN;
  assign frontier_next = level_count[0] ? STATE_FRONTIER_EVEN : STATE_FRONTIER_ODD;
  assign level_full = &level_count[DEPTH_BITS-1:1];
  assign in_level = stage3_visit && stage3_parity == level_count[0];
  assign unvisited = field == STATE_UNVISITED;
  assign first_visit = in_level && unvisited && !level_full;
  assign written_state = stage3_root ? STATE_FRONTIER_EVEN : frontier_next;

  // Find the current frontier in the word
  always_comb begin
    for (int v = 0; v < VERTICES_PER_WORD; v++) begin
      frontier_mask[v] = current_word[2 * v +: 2] == frontier_current;
    end
  end

  // Merge the new states into the word
  always_comb begin
    merged_word = current_word;
    if (stage3_clear) begin
      merged_word = '0;
    end else if (stage3_scan) begin
      for (int v = 0; v < VERTICES_PER_WORD; v++) begin
        if (frontier_mask[v]) begin
          merged_word[2 * v +: 2] = STATE_EXPANDED;
        end
      end
    end else if (first_visit || stage3_root) begin
      for (int v = 0; v < VERTICES_PER_WORD; v++) begin
        if (stage3_position[v]) begin
          merged_word[2 * v +: 2] = written_state;
        end
      end
    end
  end

  assign state_write = stage3_clear || (stage3_scan && |frontier_mask) || first_visit || stage3_root;

  // Check the marker against those taken this level
  assign duplicate_marker = |(stage3_source_bit & marker_mask);
  assign markers_taken = marker_mask | stage3_source_bit;
  assign closing = stage3_marker && !duplicate_marker && &markers_taken;

  // Close the level
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      marker_mask <= '0;
      expanded_any <= 1'b0;
      level_count <= '0;
    end else if (closing) begin
      marker_mask <= '0;
      expanded_any <= 1'b0;
      level_count <= level_count + 1'b1;
    end else if (stage3_marker && !duplicate_marker) begin
      marker_mask <= markers_taken;
      expanded_any <= expanded_any || stage3_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_expanded <= 1'b0;
    end else if (closing) begin
      close_expanded <= expanded_any || stage3_index[0];
    end
  end

  // Report the merge results
  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 1'b0;
      protocol_error <= 1'b0;
      depth_overflow <= 1'b0;
      mask_valid <= 1'b0;
      scan_refund <= 1'b0;
    end else begin
      closed <= closing;
      protocol_error <= (stage3_visit && !in_level) || (stage3_marker && duplicate_marker);
      depth_overflow <= in_level && unvisited && level_full;
      mask_valid <= stage3_scan && |frontier_mask;
      scan_refund <= stage3_scan && !(|frontier_mask);
    end
  end

  always_ff @(posedge clk) begin
    mask_word <= stage3_index[INDEX_BITS-1:OFFSET_BITS];
    mask_bits <= frontier_mask;
  end

  always_ff @(posedge clk) begin
    if (stage3_access) begin
      access_field <= field;
    end
  end

  // Stage 4
  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_uses_state <= 1'b0;
      stage4_state_write <= 1'b0;
      stage4_record_write <= 1'b0;
      stage4_record_read <= 1'b0;
      stage4_scan_last <= 1'b0;
      stage4_clear_last <= 1'b0;
    end else begin
      stage4_uses_state <= stage3_uses_state;
      stage4_state_write <= state_write;
      stage4_record_write <= first_visit || stage3_root;
      stage4_record_read <= stage3_access;
      stage4_scan_last <= stage3_scan && stage3_last;
      stage4_clear_last <= stage3_clear && stage3_last;
    end
  end

  always_ff @(posedge clk) begin
    stage4_word <= merged_word;
    stage4_index <= stage3_index;
    stage4_parent <= stage3_parent;
    stage4_depth <= stage3_root ? '0 : level_count + 1'b1;
    stage5_word <= stage4_word;
    stage6_word <= stage5_word;
  end

  // Encode the record
  secded_encode u_encode (
    .data ({stage4_depth, stage4_parent}),
    .code (record_code)
  );

  assign record_chip_enable = stage4_record_write || stage4_record_read;

  // Parent and depth memory
  sram_2048x39 u_record (
    .clk               (clk),
    .chip_enable       (record_chip_enable),
    .write_enable      (stage4_record_write),
    .address           (stage4_index),
    .write_data        (record_code ^ ecc_flip),
    .read_data         (record_read_data),
    .test_mode         (mbist_active),
    .test_chip_enable  (record_test_chip_enable),
    .test_write_enable (record_test_write_enable),
    .test_address      (record_test_address),
    .test_write_data   (record_test_write_data)
  );

  // Capture and decode a readback
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_capture <= 1'b0;
      readback_decode <= 1'b0;
      access_done <= 1'b0;
    end else begin
      readback_capture <= stage4_record_read;
      readback_decode <= readback_capture;
      access_done <= readback_decode;
    end
  end

  clock_gate u_readback_clock_gate (
    .clk         (clk),
    .enable      (readback_capture),
    .test_enable (test_enable),
    .gated_clk   (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    readback_code <= record_read_data;
  end

  secded_decode u_decode (
    .code          (readback_code),
    .data          (readback_data),
    .corrected     (readback_corrected),
    .uncorrectable (readback_uncorrectable)
  );

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (readback_decode),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  // Report an unvisited vertex as zeros.
  // Its record was never written in this search, so the code word is whatever the SRAM held.
  logic access_reached;

  assign access_reached = access_field != STATE_UNVISITED;

  always_ff @(posedge result_clock) begin
    access_state <= access_field;
    access_depth <= access_reached ? readback_data[RECORD_DATA_BITS-1:VERTEX_BITS] : '0;
    access_parent <= access_reached ? readback_data[VERTEX_BITS-1:0] : '0;
    access_corrected <= access_reached && readback_corrected;
    access_uncorrectable <= access_reached && readback_uncorrectable;
  end

  // Memory BIST collar
  mbist_collar u_collar (
    .clk                      (clk),
    .reset                    (reset),
    .active                   (mbist_active),
    .record_command           (mbist_record_command),
    .state_command            (mbist_state_command),
    .queue_command            (mbist_queue_command),
    .record_test_chip_enable  (record_test_chip_enable),
    .record_test_write_enable (record_test_write_enable),
    .record_test_address      (record_test_address),
    .record_test_write_data   (record_test_write_data),
    .record_read_data         (record_read_data),
    .state_test_read_enable   (state_test_read_enable),
    .state_test_read_address  (state_test_read_address),
    .state_test_write_enable  (state_test_write_enable),
    .state_test_write_address (state_test_write_address),
    .state_test_write_data    (state_test_write_data),
    .state_read_data          (state_read_data),
    .queue_test_read_enable   (queue_test_read_enable),
    .queue_test_read_address  (queue_test_read_address),
    .queue_test_write_enable  (queue_test_write_enable),
    .queue_test_write_address (queue_test_write_address),
    .queue_test_write_data    (queue_test_write_data),
    .queue_read_data          (queue_entry),
    .fail                     (mbist_fail)
  );

endmodule
