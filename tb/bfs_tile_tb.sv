// Top-level testbench of the tile

module bfs_tile_tb;

  import bfs_reference::*;
  import bench_util::*;

  // Registers
  localparam int CONTROL = 8'h00;
  localparam int STATUS = 8'h01;
  localparam int LEVEL = 8'h02;
  localparam int ERRORS = 8'h03;
  localparam int TILE = 8'h04;
  localparam int ROOT_LOW = 8'h05;
  localparam int ROOT_HIGH = 8'h06;
  localparam int OFFSETS_BASE = 8'h08;
  localparam int NEIGHBORS_BASE = 8'h0C;
  localparam int ECC_INJECT = 8'h10;
  localparam int READ_VERTEX = 8'h11;
  localparam int RESULT_PARENT_LOW = 8'h12;
  localparam int RESULT_PARENT_HIGH = 8'h13;
  localparam int RESULT_DEPTH = 8'h14;
  localparam int MBIST_FAIL_LOW = 8'h18;
  localparam int MBIST_FAIL_HIGH = 8'h19;

  localparam int START = 1;
  localparam int HALT = 2;
  localparam int CLEAR_ERRORS = 4;

  localparam int RUNNING = 1 << 0;
  localparam int DONE = 1 << 1;
  localparam int HALTED = 1 << 2;
  localparam int READS_OUTSTANDING = 1 << 3;
  localparam int WALKERS_IDLE = 1 << 4;
  localparam int EGRESS_IDLE = 1 << 5;
  localparam int MBIST_DONE = 1 << 6;
  localparam int MBIST_FAIL = 1 << 7;
  localparam int ERROR = 1 << 8;

  localparam int PROTOCOL = 1 << 0;
  localparam int DEPTH_OVERFLOW = 1 << 1;
  localparam int AXI_RESPONSE = 1 << 2;
  localparam int STALE_BEAT = 1 << 3;
  localparam int ORDER = 1 << 4;
  localparam int MISROUTE = 1 << 5;
  localparam int ECC_CORRECTED = 1 << 6;
  localparam int ECC_UNCORRECTABLE = 1 << 7;
  localparam int STALE_FLIT = 1 << 8;

  // Pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic net_in_valid;
  logic net_in_ready;
  logic [63:0] net_in_flit;
  logic net_out_valid;
  logic net_out_ready;
  logic [63:0] net_out_flit;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  logic core_started;
  logic core_closed;
  logic ring_started;
  logic ring_closed;
  logic core_checks;
  logic ring_checks;
  logic ring_settled = 1'b0;

  assign core_checks = core_started && !core_closed;
  assign ring_checks = ring_started && !ring_closed && ring_settled;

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
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  axi_memory_model u_memory (
    .clk            (core_clk),
    .checks_enabled (core_checks),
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
    .axi_rlast      (axi_rlast)
  );

  network_model u_network (
    .clk            (core_clk),
    .checks_enabled (core_checks),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .net_in_flit    (net_in_flit),
    .net_out_valid  (net_out_valid),
    .net_out_ready  (net_out_ready),
    .net_out_flit   (net_out_flit)
  );

  ring_host u_ring (
    .clk            (ring_clk),
    .checks_enabled (ring_checks),
    .enable         (ring_settled),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  port_rules u_rules (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .net_out_valid  (net_out_valid),
    .net_out_ready  (net_out_ready),
    .net_out_flit   (net_out_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .core_started   (core_started),
    .core_closed    (core_closed),
    .ring_started   (ring_started),
    .ring_closed    (ring_closed)
  );

  // Clocks
  realtime core_period = 0.66667;
  realtime ring_period = 10.0;
  realtime watchdog_ns = 100000.0;

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    realtime high;
    void'($value$plusargs("ring_ns=%f", ring_period));
    high = $rtoi(ring_period * 500.0 + 0.5) / 1000.0;
    #(0.11);
    forever begin
      #(ring_period - high) ring_clk = 1'b1;
      #(high) ring_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // Search state shared by the runs
  graph_model graph;
  bfs_search reference;
  int search_tag = 1;
  int expanded_through = 0;
  int run_seed = 1;
  int fault_local = -1;
  realtime core_release_time = 0.0;

  // Register access, served by one process so that its code is built once

  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_EXPECT = 2;
  localparam int COMMAND_READBACK = 3;
  localparam int COMMAND_CHECK_VERTEX = 4;

  bit command_pending = 0;
  int command_kind;
  int command_address;
  int command_data;
  string command_text;
  int command_result;
  logic [15:0] result_unknown;
  int result_state;
  int result_parent;
  int result_depth;
  bit result_corrected;
  bit result_uncorrectable;

  task automatic command(input int kind, input int address, input int data, input string text);
    command_kind = kind;
    command_address = address;
    command_data = data;
    command_text = text;
    command_pending = 1;
    wait (!command_pending);
  endtask

  task automatic write_register(input int address, input int data);
    command(COMMAND_WRITE, address, data, "");
  endtask

  task automatic read_register(input int address, output int data);
    command(COMMAND_READ, address, 0, "");
    data = command_result;
  endtask

  task automatic expect_register(input int address, input int expected, input string what);
    command(COMMAND_EXPECT, address, expected, what);
  endtask

  task automatic readback(input int local_vertex, output int state, output int parent, output int depth,
                          output bit corrected, output bit uncorrectable);
    command(COMMAND_READBACK, local_vertex, 0, "");
    state = result_state;
    parent = result_parent;
    depth = result_depth;
    corrected = result_corrected;
    uncorrectable = result_uncorrectable;
  endtask

  task automatic check_vertex(input int local_vertex, input int flags_expected);
    command(COMMAND_CHECK_VERTEX, local_vertex, flags_expected, "");
  endtask

  task automatic serve_read(input int address, output int data);
    bit error;
    u_ring.read_register(address, data, error);
    if (error) begin
      fail($sformatf("ring: read of register %h answered with error outside core reset", address));
    end
    result_unknown = u_ring.last_unknown;
  endtask

  logic [15:0] unknown;
  logic [15:0] unknown_parent;

  task automatic serve_readback(input int local_vertex);
    int value;
    int low;
    int high;
    bit error;
    u_ring.write_register(READ_VERTEX, local_vertex, error);
    for (int attempt = 0; attempt < 8; attempt++) begin
      serve_read(READ_VERTEX, value);
      if (value[15]) begin
        break;
      end
    end
    if (value != (16'h8000 | local_vertex)) begin
      fail($sformatf("readback: READ_VERTEX reads %h for vertex %h", value, local_vertex));
    end
    serve_read(RESULT_DEPTH, value);
    unknown = result_unknown;
    serve_read(RESULT_PARENT_LOW, low);
    unknown_parent = result_unknown;
    serve_read(RESULT_PARENT_HIGH, high);
    unknown_parent |= result_unknown;
    if (high > 15) begin
      fail($sformatf("readback: RESULT_PARENT_HIGH has unused bits set (%h)", high));
    end
    result_state = value[13:12];
    result_depth = value[11:0];
    result_corrected = value[14];
    result_uncorrectable = value[15];
    result_parent = (high << 16) | low;
  endtask

  // Judge one readback against the reference
  function automatic void judge_vertex(input int local_vertex, input int flags_expected);
    int vertex;
    int state_expected;
    vertex = graph.tile_id * TILE_VERTICES + local_vertex;
    state_expected = 0;
    if (reference.depth.exists(vertex)) begin
      state_expected = reference.depth[vertex] <= expanded_through ? 3 : 1 + (reference.depth[vertex] & 1);
    end
    if (unknown[13:12] != 0) begin
      fail($sformatf("vertex %h: state reads X", vertex));
    end
    if (result_state != 0 && (unknown != 0 || unknown_parent != 0)) begin
      fail($sformatf("vertex %h: RESULT_DEPTH or RESULT_PARENT has X bits (%h %h)", vertex, unknown, unknown_parent));
    end
    if (result_state != state_expected) begin
      fail($sformatf("vertex %h: state %0d, expected %0d (depth %0d)", vertex, result_state, state_expected,
                     reference.depth.exists(vertex) ? reference.depth[vertex] : -1));
    end
    else if (result_state != 0) begin
      if (result_depth != reference.depth[vertex]) begin
        fail($sformatf("vertex %h: depth %0d, expected %0d", vertex, result_depth, reference.depth[vertex]));
      end
      if (!reference.valid_parent(vertex, result_parent)) begin
        fail($sformatf("vertex %h at depth %0d: parent %h is not a neighbour one level up", vertex, result_depth,
                       result_parent));
      end
    end
    if (result_state == 0 && (unknown != 0 || unknown_parent != 0 || result_depth != 0 || result_parent != 0 ||
                              result_corrected || result_uncorrectable)) begin
      fail($sformatf("vertex %h: unvisited but reads depth %h parent %h flags %0d%0d", vertex, result_depth,
                     result_parent, result_uncorrectable, result_corrected));
    end
    if (flags_expected < 0) begin
      flags_expected = (local_vertex == fault_local && !result_parent[0]) ? 1 : 0;
    end
    if (result_state != 0 && {result_uncorrectable, result_corrected} != 2'(flags_expected)) begin
      fail($sformatf("vertex %h: CORRECTED %0d UNCORRECTABLE %0d, expected %0d", vertex, result_corrected,
                     result_uncorrectable, flags_expected));
    end
  endfunction

  initial begin
    forever begin
      bit error;
      wait (command_pending);
      case (command_kind)
        COMMAND_WRITE: begin
          u_ring.write_register(command_address, command_data, error);
          if (error) begin
            fail($sformatf("ring: write of register %h answered with error outside core reset", command_address));
          end
        end
        COMMAND_READ: serve_read(command_address, command_result);
        COMMAND_EXPECT: begin
          serve_read(command_address, command_result);
          if (result_unknown != 0 || command_result != command_data) begin
            fail($sformatf("register %h (%s) reads %h, expected %h", command_address, command_text, command_result,
                           command_data));
          end
        end
        COMMAND_READBACK: serve_readback(command_address);
        default: begin
          serve_readback(command_address);
          judge_vertex(command_address, command_data);
        end
      endcase
      command_pending = 0;
    end
  end

  // Poll STATUS until the masked bits match
  task automatic wait_status(input int mask, input int value, input realtime timeout_ns, output int status);
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      read_register(STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end while ($realtime < limit);
    fail($sformatf("STATUS stayed %h waiting for %h under mask %h", status, value, mask));
  endtask

  // Resets

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    wait (!core_closed);

    // Requests within eight ring cycles of a core reset can be refused or dropped
    repeat (10) @(posedge ring_clk);
  endtask

  // Pulse the ring reset. The host sends again from the fourth ring edge after the release.
  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_settled = 1'b0;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    u_ring.flush();
    ring_settled = 1'b1;
  endtask

  // Read the registers that a reset of the other domain must leave alone
  task automatic snapshot_registers(ref int values[$]);
    int addresses[$];
    addresses = '{STATUS, LEVEL, ERRORS, TILE, ROOT_LOW, ROOT_HIGH, OFFSETS_BASE, OFFSETS_BASE + 1, OFFSETS_BASE + 2,
                  NEIGHBORS_BASE, NEIGHBORS_BASE + 1, NEIGHBORS_BASE + 2, ECC_INJECT, READ_VERTEX};
    values.delete();
    foreach (addresses[i]) begin
      int data;
      read_register(addresses[i], data);
      values.push_back(data);
    end
  endtask

  task automatic compare_registers(input int saved[$], input string when);
    int after[$];
    snapshot_registers(after);
    foreach (saved[i]) begin
      if (after[i] != saved[i]) begin
        fail($sformatf("%s: register %0d of the snapshot changed from %h to %h", when, i, saved[i], after[i]));
      end
    end
  endtask

  // Search set-up and checks

  // Graph settings shared by the small searches
  function automatic graph_model small_graph(input int tile, input int seed);
    graph_model g;
    g = new();
    g.seed = seed;
    g.tile_id = tile;
    g.tiles = '{tile, (tile + 1) % 64, (tile + 7) % 64, (tile + 63) % 64};
    g.pool_size = 240;
    g.pool_start = random_below(TILE_VERTICES);
    g.pool_stride = 129 + 2 * random_below(200);
    g.degree_base = 3;
    g.degree_jitter = 3;
    g.list_start = random_below(5000);
    g.offsets_base = 40'h01_0000_0000 + 4 * random_below(1 << 20);
    g.neighbors_base = 40'h40_0000_0000 + 4 * random_below(1 << 20);
    return g;
  endfunction

  // Pick a root with neighbours: a pool vertex of this tile, or of another tile
  function automatic int pick_root(input graph_model g, input bit remote);
    int vertex;
    do begin
      vertex = g.pool[random_below(g.pool.size())];
    end while ((vertex_tile(vertex) == g.tile_id) == remote || g.degree(vertex) == 0);
    return vertex;
  endfunction

  // Pick roots until one reaches enough vertices for the run to mean something
  function automatic int pick_root_reaching(input graph_model g, input bit remote, input int minimum);
    bfs_search trial;
    int vertex;
    trial = new(g);
    for (int attempt = 0; attempt < 50; attempt++) begin
      vertex = pick_root(g, remote);
      g.root = vertex;
      trial.run(4095);
      if (trial.order.size() >= minimum) begin
        break;
      end
    end
    return vertex;
  endfunction

  task automatic configure(input graph_model g, input int tag, input bit verify);
    write_register(TILE, (tag << 8) | g.tile_id);
    write_register(ROOT_LOW, g.root & 16'hFFFF);
    write_register(ROOT_HIGH, g.root >> 16);
    for (int i = 0; i < 3; i++) begin
      write_register(OFFSETS_BASE + i, int'((g.offsets_base >> (16 * i)) & 16'hFFFF));
      write_register(NEIGHBORS_BASE + i, int'((g.neighbors_base >> (16 * i)) & 16'hFFFF));
    end
    if (verify) begin
      expect_register(TILE, (tag << 8) | g.tile_id, "TILE");
      expect_register(ROOT_LOW, g.root & 16'hFFFF, "ROOT_LOW");
      expect_register(ROOT_HIGH, g.root >> 16, "ROOT_HIGH");
      for (int i = 0; i < 3; i++) begin
        expect_register(OFFSETS_BASE + i, int'((g.offsets_base >> (16 * i)) & 16'hFFFF), "OFFSETS_BASE");
        expect_register(NEIGHBORS_BASE + i, int'((g.neighbors_base >> (16 * i)) & 16'hFFFF), "NEIGHBORS_BASE");
      end
    end
  endtask

  // Compute the reference of a new search
  task automatic prepare_search(input graph_model g, input int level_limit);
    graph = g;
    reference = new(g);
    reference.run(level_limit);
  endtask

  // Configure the tile and the models, start the search and play the network's side
  // Flip one random bit of every record write where the run asks, so that readback goes through the correction.
  // The four encodings below each flip exactly one bit.
  bit ecc_random = 0;
  bit ecc_single = 0;

  task automatic choose_ecc();
    int first;
    int second;
    int value;
    if (!ecc_random) begin
      return;
    end
    first = random_below(39);
    second = random_below(39);
    case (random_below(4))
      0: value = 16'h0040 | first;
      1: value = 16'h4000 | (second << 8) | first;
      2: value = 16'h4040 | (first << 8) | first;
      default: value = 16'h4040 | ((39 + random_below(25)) << 8) | first;
    endcase
    if (value[14] && !value[6]) begin
      first = second;
    end
    write_register(ECC_INJECT, value);
    ecc_single = 1;
    note($sformatf("search: ECC_INJECT %h flips bit %0d", value, first));
  endtask

  task automatic launch_search(input bit verify);
    u_memory.graph = graph;
    search_tag = (search_tag + 1) % 16;
    configure(graph, search_tag, verify);
    choose_ecc();
    u_network.begin_search(reference, graph.tile_id, search_tag);
    note($sformatf("search: tile %0d tag %0d root %h, %0d vertices reached over %0d levels",
                   graph.tile_id, search_tag, graph.root, reference.order.size(), reference.last_level));
    fork
      u_network.run_search();
    join_none
    write_register(CONTROL, START);
  endtask

  task automatic start_search(input graph_model g, input int level_limit, input bit verify);
    prepare_search(g, level_limit);
    launch_search(verify);
  endtask

  task automatic wait_done(input realtime timeout_ns);
    int status;
    wait_status(DONE | RUNNING, DONE, timeout_ns, status);
    if ((status & (HALTED | READS_OUTSTANDING | WALKERS_IDLE | EGRESS_IDLE)) != (WALKERS_IDLE | EGRESS_IDLE)) begin
      fail($sformatf("STATUS %h after DONE", status));
    end
    if (!u_network.search_finished) begin
      fail("DONE before the network delivered the last marker");
    end
    expect_register(LEVEL, reference.last_level, "LEVEL after DONE");
    expanded_through = reference.last_level;
    note($sformatf("search done at level %0d", reference.last_level));
  endtask

  // Halt the search and wait for its reads to drain
  task automatic halt_search();
    int status;
    write_register(CONTROL, HALT);
    wait_status(HALTED | RUNNING | READS_OUTSTANDING, HALTED, 20000.0, status);
    u_network.stop_request = 1;
  endtask

  // Check every reached vertex of this tile and a sample of the others
  int probe_vertices[$];

  task automatic check_results(input int unreached_samples, input int flags_expected, input int errors_expected);
    int vertices[$];
    int checked;
    reference.local_reached(vertices);
    if (ecc_single && flags_expected == 0) begin
      flags_expected = 1;
      errors_expected |= ECC_CORRECTED;
    end
    foreach (vertices[i]) begin
      check_vertex(vertex_local(vertices[i]), flags_expected);
    end
    if (errors_expected >= 0) begin
      expect_errors(errors_expected);
    end
    else begin
      int errors_value;
      read_register(ERRORS, errors_value);
      if ((errors_value & ~ECC_CORRECTED) != 0) begin
        fail($sformatf("ERRORS reads %h, expected at most ECC_CORRECTED", errors_value));
      end
    end

    // Read unvisited vertices after ERRORS is judged, so that a flag they raised by mistake cannot hide
    checked = vertices.size();
    foreach (u_network.probe_vertices[i]) begin
      check_vertex(vertex_local(u_network.probe_vertices[i]), 0);
      checked++;
    end
    foreach (probe_vertices[i]) begin
      check_vertex(vertex_local(probe_vertices[i]), 0);
      checked++;
    end
    for (int i = 0; i < unreached_samples; i++) begin
      int local_vertex;
      local_vertex = random_below(TILE_VERTICES);
      if (!reference.depth.exists(graph.tile_id * TILE_VERTICES + local_vertex)) begin
        check_vertex(local_vertex, 0);
        checked++;
      end
    end
    write_register(CONTROL, CLEAR_ERRORS);
    note($sformatf("readback: %0d vertices checked, %0d reached", checked, vertices.size()));
  endtask

  task automatic expect_errors(input int expected);
    int status;
    expect_register(ERRORS, expected, "ERRORS");
    read_register(STATUS, status);
    if (((status & ERROR) != 0) != (expected != 0)) begin
      fail($sformatf("STATUS.ERROR is %0d with ERRORS %h", (status & ERROR) != 0, expected));
    end
  endtask

  // Runs

  // Level 1 of a degree-128 graph over this tile's own vertices, about 16,000 visits
  task automatic run_workload();
    graph_model g;
    longint ar_before;
    realtime busy_start;
    realtime busy_end;
    real cycles;
    real rate;
    int visits;
    int walkers;
    g = new();
    g.seed = run_seed;
    g.tile_id = 9;
    g.pool_size = TILE_VERTICES;
    g.pool_start = 0;
    g.pool_stride = 1;
    g.degree_base = 128;
    g.degree_jitter = 0;
    g.list_start = 0;
    g.offsets_base = 40'h01_2340_0000;
    g.neighbors_base = 40'h08_0000_0000;
    g.build();
    g.root = 9 * TILE_VERTICES + 4321;
    u_network.stop_level = 1;
    watchdog_ns = 80000.0;
    start_search(g, 2, 0);

    // Open the window at the first read after this tile's level-0 marker
    wait (u_network.egress_level >= 1);
    u_memory.ids_seen = '0;
    ar_before = u_memory.ar_count;
    wait (u_memory.ar_count > ar_before);
    busy_start = u_memory.last_ar_time;

    // Close it at the level-1 marker, which the tile sends only after its last visit is in a bank queue
    wait (u_network.egress_level >= 2);
    busy_end = u_network.egress_marker_time[1];
    visits = 0;
    for (int i = 0; i < reference.level_size(1); i++) begin
      visits += graph.degree(reference.level_vertex(1, i));
    end

    // Count the walkers by the read IDs of the level, since every walker reads in it
    walkers = $countones(u_memory.ids_seen);
    cycles = (busy_end - busy_start) / core_period;
    rate = visits / cycles / walkers;
    note($sformatf("workload: %0d visits of level 1 in %0.0f cycles by %0d walkers, %0d list beats", visits, cycles,
                   walkers, u_memory.list_beats));
    $display("FIGURE visit_rate %0.4f", rate);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);

    // Halt rather than expand level 2, then sample the results
    halt_search();
    expanded_through = 1;
    check_vertex(vertex_local(g.root), 0);
    for (int i = 0; i < 4; i++) begin
      check_vertex(vertex_local(reference.level_vertex(1, random_below(reference.level_size(1)))), 0);
      check_vertex(vertex_local(reference.level_vertex(2, random_below(reference.level_size(2)))), 0);
    end
    expect_errors(0);
    for (int i = 0; i < 2; i++) begin
      int local_vertex;
      do begin
        local_vertex = random_below(TILE_VERTICES);
      end while (reference.depth.exists(9 * TILE_VERTICES + local_vertex));
      check_vertex(local_vertex, 0);
    end

    // Search again after a core reset, which leaves the crossbar's buffered messages and links from the busy level
    core_reset(8);
    g = small_graph(9, run_seed + 1);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    u_network.stop_level = -1;
    start_search(g, 4095, 0);
    wait_done(60000.0);
    expect_errors(0);
  endtask

  // Full searches over a few tiles' IDs
  task automatic run_search();
    graph_model g;
    int tile;
    int status;
    tile = 63;
    g = small_graph(tile, run_seed);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    u_memory.r_gap_percent = 20;
    u_memory.ar_stall_percent = 20;
    u_network.out_stall_percent = 30;
    u_network.in_gap_percent = 30;

    // Unused bits read 0
    write_register(TILE, 16'hFFFF);
    expect_register(TILE, 16'h0F3F, "TILE after writing ones");
    write_register(ROOT_HIGH, 16'hFFFF);
    expect_register(ROOT_HIGH, 16'h000F, "ROOT_HIGH after writing ones");
    write_register(OFFSETS_BASE + 2, 16'hFFFF);
    expect_register(OFFSETS_BASE + 2, 16'h00FF, "OFFSETS_BASE high after writing ones");
    expect_register(CONTROL, 0, "CONTROL");
    expect_register(LEVEL, 0, "LEVEL before any search");
    expect_register(STATUS, WALKERS_IDLE | EGRESS_IDLE, "STATUS before any search");

    start_search(g, 4095, 1);

    // A configuration write while RUNNING is dropped, and so is START
    read_register(STATUS, status);
    if (status & RUNNING) begin
      write_register(CONTROL, START);
      write_register(TILE, 16'h0000);
      write_register(ROOT_LOW, (g.root + 1) & 16'hFFFF);
      expect_register(TILE, (search_tag << 8) | tile, "TILE after a write while RUNNING");
      expect_register(ROOT_LOW, g.root & 16'hFFFF, "ROOT_LOW after a write while RUNNING");
    end
    else begin
      fail($sformatf("STATUS %h right after START", status));
    end

    // Packets for other nodes and the reserved op pass on untouched
    u_ring.pass_through(5, 0);
    u_ring.pass_through(63, 1);
    u_ring.pass_through(0, 3);

    wait_done(60000.0);
    check_results(12, 0, 0);
    expect_errors(0);

    // A second search from a root in another tile, with heavy egress backpressure and ingress bursts
    g = small_graph(tile, run_seed + 100);
    g.build();
    g.root = pick_root_reaching(g, 1, 20);
    u_network.out_stall_percent = 70;
    u_network.in_gap_percent = 0;
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);

    // Hold the egress back through a level with many remote visits, followed by one with few. A walker's marker
    // then waits in the crossbar while the banks close the level, and the next level could end meanwhile.
    run_held_egress(tile);
  endtask

  // Total of a level's visits that the tile sends to other tiles
  function automatic int remote_count(input int level);
    int visits[longint];
    int count;
    reference.egress_visits(level, visits);
    count = 0;
    foreach (visits[key]) begin
      count += visits[key];
    end
    return count;
  endfunction

  task automatic run_held_egress(input int tile);
    graph_model g;
    int held_level;
    longint ar_before;
    held_level = -1;
    for (int attempt = 0; attempt < 40 && held_level < 0; attempt++) begin
      g = small_graph(tile, run_seed + 200 + attempt);
      g.tiles = '{tile, tile, (tile + 1) % 64, (tile + 63) % 64};
      g.build();
      g.root = pick_root_reaching(g, 0, 20);
      prepare_search(g, 4095);
      for (int level = 1; level + 2 <= reference.last_level && held_level < 0; level++) begin
        if (remote_count(level) >= 12 && remote_count(level) <= 24 && remote_count(level + 1) <= 2) begin
          held_level = level;
        end
      end
    end
    if (held_level < 0) begin
      fail("held egress: no graph has a level to hold");
      return;
    end
    u_network.out_stall_percent = 0;
    u_network.hold_level = held_level;
    u_network.hold_cycles = 1500;
    launch_search(0);
    note($sformatf("held egress: level %0d with %0d remote visits, level %0d with %0d, held for %0d cycles",
                   held_level, remote_count(held_level), held_level + 1, remote_count(held_level + 1),
                   u_network.hold_cycles));
    wait (u_network.egress_held);
    ar_before = u_memory.ar_count;
    wait (!u_network.egress_held);
    note($sformatf("held egress: released with the tile at egress level %0d, %0d reads issued during the hold",
                   u_network.egress_level, u_memory.ar_count - ar_before));
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);
    u_network.hold_level = -1;
  endtask

  // Hold the egress through a level with many remote visits. The walkers' crossbar inputs then fill with egress
  // entries, so that an egress list runs through the upper entries, which a light egress load never reaches.
  task automatic run_egress_backlog(input int tile);
    graph_model g;
    int held_level;
    int most;

    // Pick a graph whose busiest level sends at least 160 remote visits
    held_level = -1;
    for (int attempt = 0; attempt < 20 && held_level < 0; attempt++) begin
      g = small_graph(tile, run_seed + 300 + attempt);
      g.pool_size = 480;
      g.degree_base = 6;
      g.degree_jitter = 4;
      g.build();
      g.root = pick_root_reaching(g, 0, 100);
      prepare_search(g, 4095);
      most = 0;
      for (int level = 1; level + 2 <= reference.last_level; level++) begin
        if (remote_count(level) > most) begin
          most = remote_count(level);
          held_level = level;
        end
      end
      if (most < 160) begin
        held_level = -1;
      end
    end
    if (held_level < 0) begin
      fail("egress backlog: no graph has a level with 160 remote visits");
      return;
    end

    // Hold long enough for the input buffers to fill, then let the backlog drain
    u_network.out_stall_percent = 0;
    u_network.hold_level = held_level;
    u_network.hold_cycles = 1000;
    launch_search(0);
    note($sformatf("egress backlog: level %0d with %0d remote visits, held for %0d cycles", held_level,
                   remote_count(held_level), u_network.hold_cycles));
    wait (u_network.egress_held);
    wait (!u_network.egress_held);
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);
    u_network.hold_level = -1;
  endtask

  // One frontier vertex in every state word of every bank (a dense level for the scans and the dispatcher's credits)
  task automatic run_dense();
    graph_model g;
    g = new();
    g.kind = GRAPH_DENSE;
    g.seed = run_seed;
    g.tile_id = 33;
    g.root = 33 * TILE_VERTICES + 5 * BANK_VERTICES + 1001;
    g.list_start = 17;
    g.offsets_base = 40'h02_0000_0000;
    g.neighbors_base = 40'h02_8000_0000;
    g.build();
    u_memory.r_gap_percent = 10;
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(0, 0, 0);
    expect_errors(0);
  endtask

  // Back-to-back visits to one word and to one vertex
  task automatic run_repeat();
    graph_model g;
    g = small_graph(41, run_seed);
    g.tiles = '{41, 40};
    g.pool_size = 96;
    g.pool_start = 3 * BANK_VERTICES + 64;
    g.pool_stride = 1;
    g.repeat_run = 4;
    g.degree_base = 8;
    g.degree_jitter = 8;
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    u_network.in_gap_percent = 0;
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);
  endtask

  // A larger search with full readback, to find a visit that the crossbar loses or doubles
  task automatic run_heavy();
    graph_model g;
    g = small_graph(55, run_seed);
    g.tiles = '{55, 55, 55, 54};
    g.hot_bank = random_below(8);
    g.hot_percent = 25;
    g.pool_size = 1600;
    g.pool_stride = 9 + 2 * random_below(1000);
    g.degree_base = 12;
    g.degree_jitter = 6;
    g.build();
    g.root = pick_root_reaching(g, 0, 1000);
    u_network.in_gap_percent = 0;
    u_memory.r_gap_percent = 5;
    watchdog_ns = 400000.0;
    start_search(g, 4095, 0);
    wait_done(100000.0);
    check_results(4, 0, 0);
    expect_errors(0);
  endtask

  // Visits of the next level right behind the network marker while one bank is congested
  task automatic run_congested();
    graph_model g;
    g = small_graph(61, run_seed);
    g.hot_bank = 3;
    g.hot_percent = 50;
    g.degree_base = 6;
    g.degree_jitter = 4;
    g.pool_size = 160;
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    u_network.in_gap_percent = 0;
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);
  endtask

  task automatic wait_outstanding(input int count, input int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if ((count == 0) == (u_memory.total_outstanding() == 0) && u_memory.total_outstanding() >= count) begin
        return;
      end
      @(posedge core_clk);
    end
    fail($sformatf("memory: %0d bursts outstanding after %0d cycles, waiting for %0d",
                   u_memory.total_outstanding(), limit_cycles, count));
  endtask

  task automatic expect_reset_registers();
    int status;
    read_register(STATUS, status);
    if (status != (WALKERS_IDLE | EGRESS_IDLE)) begin
      fail($sformatf("STATUS reads %h after core reset", status));
    end
    expect_register(LEVEL, 0, "LEVEL after core reset");
    expect_register(ERRORS, 0, "ERRORS after core reset");
    expect_register(TILE, 0, "TILE after core reset");
    expect_register(ROOT_LOW, 0, "ROOT_LOW after core reset");
    expect_register(ROOT_HIGH, 0, "ROOT_HIGH after core reset");
    expect_register(OFFSETS_BASE, 0, "OFFSETS_BASE after core reset");
    expect_register(NEIGHBORS_BASE + 2, 0, "NEIGHBORS_BASE after core reset");
    expect_register(ECC_INJECT, 0, "ECC_INJECT after core reset");
    expect_register(READ_VERTEX, 0, "READ_VERTEX after core reset");
  endtask

  // Core resets: after a halt, with reads outstanding, and short with the ring idle
  task automatic run_reset_core();
    graph_model g;
    longint ar_before;
    int data;
    bit error;

    // Halt, drain, then reset while the network still offers flits
    g = small_graph(47, run_seed);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    u_network.in_gap_percent = 0;
    start_search(g, 4095, 0);
    wait (u_network.egress_level >= 2);
    halt_search();
    note("reset: core reset after HALT");
    fork
      core_reset(60);
      begin
        wait (core_closed);
        repeat (4) @(posedge ring_clk);
        u_ring.read_register(STATUS, data, error);
        if (!error) begin
          fail("ring: a read during core reset was not answered with error");
        end
      end
    join
    expect_reset_registers();

    // Reset with reads outstanding: the beats left over are taken from the first open cycle, dropped and flagged
    g = small_graph(47, run_seed + 1);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    start_search(g, 4095, 0);
    wait_outstanding(2, 20000);
    note($sformatf("reset: core reset with %0d bursts outstanding", u_memory.total_outstanding()));
    u_network.stop_request = 1;
    core_reset(4);
    ar_before = u_memory.ar_count;
    wait_outstanding(0, 2000);
    repeat (10) @(posedge core_clk);
    if (u_memory.ar_count != ar_before) begin
      fail("memory: reads issued after core reset with no search running");
    end
    expect_errors(STALE_BEAT);
    write_register(CONTROL, CLEAR_ERRORS);
    expect_errors(0);

    // A four-cycle reset with the ring idle after an odd number of requests must not replay the last one
    if (u_ring.requests_taken % 2 == 1) begin
      read_register(STATUS, data);
    end
    write_register(TILE, 16'h0523);
    note($sformatf("reset: short core reset after %0d ring requests", u_ring.requests_taken));
    repeat (12) @(posedge ring_clk);
    core_reset(4);
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_ring.read_register(TILE, data, error);
      if (!error) begin
        break;
      end
    end
    if (error || data != 0) begin
      fail($sformatf("TILE reads %h (error %0d) after a short core reset, expected 0", data, error));
    end
    expect_reset_registers();

    // A read request crossing when the core reset comes is completed or dropped, and the next fetch tells which
    fork
      u_ring.request_once(STATUS, data);
      begin
        repeat (2) @(posedge ring_clk);
        core_reset(6);
      end
    join
    if (data[7:5] == 0) begin
      u_ring.fetch_once(data);
      if (data[6] == data[5] || data[7]) begin
        fail($sformatf("ring: fetch after a request cut by core reset came back with flags %b", data[7:5]));
      end
      if (data[6]) begin
        note("reset: the request cut by core reset was dropped");
      end
      else begin
        note("reset: the request cut by core reset completed");
      end
    end
    else begin
      note($sformatf("reset: the request sent into the core reset came back with flags %b", data[7:5]));
    end

    // The tile still searches, from a root in another tile so that level-0 visits wait at the closed ingress
    g = small_graph(47, run_seed + 2);
    g.build();
    g.root = pick_root_reaching(g, 1, 20);
    u_network.stop_request = 0;
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);
  endtask

  // Ring resets: during a search with a request crossing, and idle after an odd number of requests
  task automatic run_reset_ring();
    graph_model g;
    int saved[$];
    int value;
    bit error;
    int vertex_before;
    int vertex_after;

    // Read back only written vertices, because an unwritten record can set the ECC flags
    g = small_graph(45, run_seed);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    start_search(g, 4095, 0);
    vertex_before = vertex_local(g.root);
    vertex_after = vertex_before;
    for (int i = 0; i < reference.level_size(1); i++) begin
      if (vertex_tile(reference.level_vertex(1, i)) == g.tile_id) begin
        vertex_after = vertex_local(reference.level_vertex(1, i));
      end
    end
    wait (u_network.egress_level >= 2);
    write_register(READ_VERTEX, vertex_before);

    // The write crossing at the ring reset is either completed or dropped as a whole
    note("reset: ring reset while a write of READ_VERTEX crosses");
    fork
      u_ring.write_register(READ_VERTEX, vertex_after, error);
      begin
        repeat (2 + random_below(6)) @(posedge ring_clk);
        ring_reset(5);
      end
    join
    read_register(READ_VERTEX, value);
    if ((value & 16'h3FFF) != vertex_after && (value & 16'h3FFF) != vertex_before) begin
      fail($sformatf("READ_VERTEX reads %h after the ring reset, expected %h or %h", value, vertex_before,
                     vertex_after));
    end
    expect_register(TILE, (search_tag << 8) | g.tile_id, "TILE after ring reset");
    wait_done(60000.0);
    check_results(4, 0, 0);
    expect_errors(0);

    // Leave an odd number of requests, the last a write, then reset the ring alone
    write_register(READ_VERTEX, vertex_after);
    snapshot_registers(saved);
    if (u_ring.requests_taken % 2 == 1) begin
      read_register(LEVEL, value);
    end
    write_register(READ_VERTEX, vertex_after);
    note($sformatf("reset: ring reset with the ring idle after %0d requests", u_ring.requests_taken));
    repeat (10) @(posedge ring_clk);
    fork
      ring_reset(6);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.send_raw({6'd0, 2'd0, 8'd0}, TILE, 16'h0A3F);
      end
    join

    // The first fetch after the reset, from the fourth ring edge, finds no completed read
    u_ring.fetch_once(value);
    if (value[6:5] != 0) begin
      fail($sformatf("ring: the first fetch after a ring reset came back with header flags %b", value[7:5]));
    end
    compare_registers(saved, "ring reset alone");
  endtask

  // A visit of a halted search reaches the next search and must be discarded by its tag
  task automatic run_restart();
    graph_model g;
    bfs_search next_reference;
    int old_tag;
    int stale_vertex;
    int status;

    g = small_graph(59, run_seed);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    u_network.in_gap_percent = 0;
    start_search(g, 4095, 0);
    wait (u_network.egress_level >= 2);
    halt_search();
    repeat (20) @(posedge core_clk);
    expect_errors(0);
    old_tag = search_tag;

    g = small_graph(59, run_seed + 5);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    prepare_search(g, 4095);
    do begin
      stale_vertex = 59 * TILE_VERTICES + random_below(TILE_VERTICES);
    end while (reference.depth.exists(stale_vertex));
    probe_vertices.push_back(stale_vertex);

    // Give the old visit level 0's parity, so that only its tag can tell it from a visit of the new search
    u_network.preload_flits.push_back(u_network.visit_flit(stale_vertex, g.root, 0, old_tag));

    // Hold the old visit back until the new search runs, because a halted tile discards flits without a flag
    u_network.hold_preload = 1;
    launch_search(0);
    wait_status(RUNNING, RUNNING, 2000.0, status);
    u_network.hold_preload = 0;
    wait_done(60000.0);
    check_results(4, 0, STALE_FLIT);
    expect_errors(0);
  endtask

  // Error flags from pin-level causes, SEC-DED, 4 KB boundaries and backpressure
  task automatic run_errors();
    graph_model g;
    int poisoned_vertex;
    longint unsigned beat_address;
    int first_word;
    int straddles;
    int found;
    int status;
    int vertices[$];

    // This run sets ECC_INJECT itself
    ecc_random = 0;

    // Offset pairs of vertices 1018 + 1024n straddle 4 KB with this base
    g = small_graph(27, run_seed);
    g.degree_base = 6;
    g.degree_jitter = 6;
    g.pool_size = 200;
    g.offsets_base = 40'h03_0000_0014;
    g.extra_locals = '{1018, 5114, 9210, 13306};

    // Add vertices whose lists straddle 4 KB
    found = 0;
    for (int i = 0; i < TILE_VERTICES && found < 4; i += 97) begin
      longint unsigned first;
      longint unsigned last;
      first = g.neighbors_base + 4 * g.offset_word(27, i);
      last = g.neighbors_base + 4 * g.offset_word(27, i + 1) - 1;
      if (last > first && (first >> 12) != (last >> 12)) begin
        g.extra_locals.push_back(i);
        found++;
      end
    end
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    prepare_search(g, 4095);

    // Answer the offsets beat of one reached vertex with SLVERR. Every vertex whose offset pair touches that beat loses its list.
    reference.local_reached(vertices);
    poisoned_vertex = vertices[1 + random_below(vertices.size() - 1)];
    beat_address = (g.offsets_base + 4 * vertex_local(poisoned_vertex)) & ~longint'(31);
    first_word = int'((longint'(beat_address) - longint'(g.offsets_base)) / 4);
    for (int i = first_word - 1; i <= first_word + 7; i++) begin
      if (i >= 0 && i < TILE_VERTICES) begin
        reference.poisoned[27 * TILE_VERTICES + i] = 1;
      end
    end
    reference.run(4095);
    u_memory.error_address = beat_address;
    note($sformatf("errors: SLVERR on the offsets beat at %h, vertex %h", beat_address, poisoned_vertex));

    u_network.out_stall_percent = 50;
    u_network.misroute_level = 1;
    u_network.order_level = 1;
    u_network.stale_level = reference.last_level > 2 ? 2 : 1;
    u_network.double_marker_level = reference.last_level > 2 ? 2 : 0;
    // Both enables name bit 7, which flips it once
    write_register(ECC_INJECT, 16'h4747);
    expect_register(ECC_INJECT, 16'h4747, "ECC_INJECT");
    launch_search(0);
    wait_done(60000.0);
    if (u_memory.error_responses == 0) begin
      fail("errors: the SLVERR beat was never read");
    end
    if (u_memory.boundary_bursts == 0) begin
      fail("errors: no burst ended on a 4 KB boundary");
    end
    note($sformatf("errors: %0d bursts ended on a 4 KB boundary, %0d flits injected",
                   u_memory.boundary_bursts, u_network.flits_injected));

    // A beat for a walker with nothing outstanding
    u_memory.inject_stale_beat(3);
    repeat (40) @(posedge core_clk);
    expect_errors(AXI_RESPONSE | ORDER | MISROUTE | STALE_FLIT | STALE_BEAT);

    // Every record was written with one bit flipped
    check_results(4, 1, AXI_RESPONSE | ORDER | MISROUTE | STALE_FLIT | STALE_BEAT | ECC_CORRECTED);
    expect_errors(0);

    // Two flips, one of them in the check bits
    g = small_graph(27, run_seed + 3);
    g.pool_size = 24;
    g.build();
    g.root = pick_root_reaching(g, 0, 8);
    u_memory.error_address = 64'hFFFF_FFFF_FFFF_FFFF;
    u_network.misroute_level = -1;
    u_network.order_level = -1;
    u_network.stale_level = -1;
    u_network.double_marker_level = -1;
    write_register(ECC_INJECT, 16'h6043);
    start_search(g, 4095, 0);
    wait_done(60000.0);
    reference.local_reached(vertices);
    for (int i = 0; i < vertices.size() && i < 3; i++) begin
      int state;
      int parent;
      int depth;
      bit corrected;
      bit uncorrectable;
      readback(vertex_local(vertices[i]), state, parent, depth, corrected, uncorrectable);
      if (state != 3 || !uncorrectable || corrected) begin
        fail($sformatf("vertex %h: state %0d CORRECTED %0d UNCORRECTABLE %0d after two flips",
                       vertices[i], state, corrected, uncorrectable));
      end
    end
    expect_errors(ECC_UNCORRECTABLE);
    write_register(CONTROL, CLEAR_ERRORS);

    // Sweep the flipped bit over the whole code word, one small search each, and read back a vertex of every bank.
    // The other field names the next bit with its enable off, which must flip nothing.
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      int value;
      bit [7:0] banks_seen;
      g = small_graph(27, run_seed + 10 + bit_index);
      g.tiles = '{27};
      g.pool_size = 32;
      g.pool_stride = BANK_VERTICES + 33;
      g.build();
      g.root = pick_root_reaching(g, 0, 16);
      if (bit_index % 2 == 0) begin
        value = 16'h0040 | (((bit_index + 1) % 39) << 8) | bit_index;
      end
      else begin
        value = 16'h4000 | (bit_index << 8) | ((bit_index + 1) % 39);
      end
      write_register(ECC_INJECT, value);
      start_search(g, 4095, 0);
      wait_done(60000.0);
      reference.local_reached(vertices);
      banks_seen = '0;
      foreach (vertices[i]) begin
        if (!banks_seen[vertex_bank(vertices[i])]) begin
          banks_seen[vertex_bank(vertices[i])] = 1;
          check_vertex(vertex_local(vertices[i]), 1);
        end
      end
      expect_errors(ECC_CORRECTED);
      write_register(CONTROL, CLEAR_ERRORS);
    end
    note("errors: one flipped bit swept over the 39-bit code word");
  endtask

  // Wait for DONE, and tell the network model which levels have ended, so that it can judge when each of the tile's
  // markers is due. Stop early at a search that has hung or whose egress owes a marker.
  task automatic wait_done_or_hang(input realtime timeout_ns);
    int status;
    int level;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_register(STATUS, status);
      if ((status & (DONE | RUNNING)) == DONE || u_network.marker_overdue || $realtime > limit) begin
        break;
      end
      read_register(LEVEL, level);
      if (level - 1 > u_network.closed_level) begin
        u_network.closed_level = level - 1;
      end
    end
    if ((status & (DONE | RUNNING)) != DONE) begin
      string outcome;
      outcome = u_network.marker_overdue ? "stopped" : "hung";
      read_register(LEVEL, level);
      fail($sformatf("search %s with STATUS %h and LEVEL %0d, the tile's last marker of level %0d", outcome, status,
                     level, u_network.egress_level - 1));
      return;
    end

    // The network's last marker can come first, so the tile's own can still wait at the egress
    u_network.closed_level = reference.last_level;
    for (int i = 0; i < 4000 && u_network.egress_level <= reference.last_level; i++) begin
      if (u_network.marker_overdue) begin
        break;
      end
      @(posedge core_clk);
    end
    if (u_network.egress_level <= reference.last_level) begin
      if (!u_network.marker_overdue) begin
        fail($sformatf("egress: no marker of level %0d within 4000 cycles of DONE", u_network.egress_level));
      end
      return;
    end
    wait_done(1000.0);
  endtask

  // The network's marker of every level arrives before the tile's, and the egress falls behind, so that the banks
  // close a level before the egress reaches its walkers' markers. Two searches hold the egress for 400 cycles from
  // each of the tile's markers and then the last visit of each level at the pins for up to 12 cycles. Two have the
  // egress ready one cycle in ten, over lists long enough to keep it behind. The tile's marker of every level must
  // follow its last visit.
  task automatic run_egress_marker();
    graph_model g;
    u_network.early_markers = 1;
    u_network.marker_limit = 32;
    u_network.in_gap_percent = 0;
    for (int round = 0; round < 4 && error_count == 0; round++) begin
      g = small_graph(21, run_seed + round);
      if (round < 2) begin
        u_network.out_stall_percent = 0;
        u_network.level_hold_cycles = 400;
        u_network.last_visit_hold = 12;
      end
      else begin
        g.degree_base = 6;
        g.degree_jitter = 4;
        u_network.out_stall_percent = 90;
        u_network.level_hold_cycles = 0;
        u_network.last_visit_hold = 0;
      end
      g.build();
      g.root = pick_root_reaching(g, round % 2, 40);
      u_network.last_visits_held = 0;
      start_search(g, 4095, 0);
      wait_done_or_hang(60000.0);
      if (error_count > 0) begin
        break;
      end
      if (u_network.egress_level != reference.last_level + 1) begin
        fail($sformatf("egress: %0d markers sent in a search of %0d levels", u_network.egress_level,
                       reference.last_level + 1));
      end
      if (round < 2) begin
        if (u_network.last_visits_held == 0) begin
          fail("egress marker: no level's last visit was held");
        end
        note($sformatf("egress marker: last visit held in %0d of %0d levels", u_network.last_visits_held,
                       reference.last_level + 1));
      end
      check_results(4, 0, 0);
      expect_errors(0);
    end
    u_network.early_markers = 0;
    u_network.marker_limit = 0;
    u_network.level_hold_cycles = 0;
    u_network.last_visit_hold = 0;
    u_network.out_stall_percent = 0;
  endtask

  // Watch the ingress for flits of the next search while this tile is still halted.
  // The tile sees a flit's tag only once it has taken it, so it may take two (head and skid register) and hold them.
  int next_search_tag = -1;
  int next_flit_cycles = 0;
  int next_flits_taken = 0;

  always @(negedge core_clk) begin
    if (next_search_tag >= 0 && net_in_valid === 1'b1 && net_in_flit[60:57] == 4'(next_search_tag)) begin
      next_flit_cycles++;
      if (net_in_ready === 1'b1) begin
        next_flits_taken++;
        if (next_flits_taken > 2) begin
          fail($sformatf("ingress: the halted tile took flit %h, its flit %0d of the next search, before its START",
                         net_in_flit, next_flits_taken));
        end
      end
    end
  end

  // Offer a flit of the halted search, which the halted tile must take and discard
  task automatic offer_halted_flit(input logic [63:0] flit);
    int sent;
    bit refused;
    sent = u_network.flits_sent;
    refused = 0;
    fork
      begin
        repeat (200) @(posedge core_clk);
        if (u_network.flits_sent == sent) begin
          refused = 1;
          u_network.stop_request = 1;
        end
      end
    join_none
    u_network.send_flit(flit);
    if (refused) begin
      fail($sformatf("ingress: the halted tile held back flit %h of the halted search for 200 cycles", flit));
      u_network.stop_request = 0;
    end
  endtask

  // A halted tile gets the next search's level-0 visits and marker from a tile that started first.
  // It must discard flits of the halted search, hold the others back until its own START, and lose none.
  task automatic run_halted_ingress();
    graph_model g;
    int old_tag;
    int old_parity;
    int old_root;
    int status;
    int probe;
    longint remote[$];
    u_network.in_gap_percent = 0;
    for (int round = 0; round < 2 && error_count == 0; round++) begin
      // Halt a search in its second or third level
      g = small_graph(37, run_seed + 10 * round);
      g.build();
      g.root = pick_root_reaching(g, 0, 20);
      start_search(g, 4095, 0);
      wait (u_network.egress_level >= 1 + round);
      halt_search();
      old_tag = search_tag;
      old_parity = u_network.level & 1;
      old_root = g.root;
      repeat (20) @(posedge core_clk);
      expect_errors(0);

      // Start the next search from a root in another tile with at least two neighbours in this one
      for (int attempt = 0; attempt < 20; attempt++) begin
        g = small_graph(37, run_seed + 10 * round + 1 + attempt);
        g.build();
        g.root = pick_root_reaching(g, 1, 20);
        prepare_search(g, 4095);
        reference.remote_visits(0, remote);
        if (remote.size() >= 2) begin
          break;
        end
      end
      if (remote.size() < 2) begin
        fail("halted ingress: no root sends two level-0 visits to this tile");
        return;
      end
      probe_vertices.delete();

      // Flits of the halted search, before and after the next search's configuration
      u_network.stop_request = 0;
      for (int i = 0; i < 5; i++) begin
        do begin
          probe = 37 * TILE_VERTICES + random_below(TILE_VERTICES);
        end while (reference.depth.exists(probe));
        probe_vertices.push_back(probe);
        if (i == 3) begin
          u_memory.graph = graph;
          search_tag = (search_tag + 1) % 16;
          configure(graph, search_tag, 0);
        end
        offer_halted_flit(u_network.visit_flit(probe, old_root, old_parity, old_tag));
        if (i == 2 || i == 4) begin
          offer_halted_flit(u_network.marker_flit(old_parity, 1'b1, old_tag));
        end
      end

      // The next search's flits wait at net_in until the START
      u_network.early_markers = 1;
      u_network.begin_search(reference, graph.tile_id, search_tag);
      next_flit_cycles = 0;
      next_flits_taken = 0;
      next_search_tag = search_tag;
      fork
        u_network.run_search();
      join_none
      repeat (300) @(posedge core_clk);
      read_register(STATUS, status);
      if ((status & (HALTED | RUNNING)) != HALTED) begin
        fail($sformatf("halted ingress: STATUS %h before the START", status));
      end
      next_search_tag = -1;
      note($sformatf("halted ingress: tag %0d halted, next search's flits offered for %0d cycles with tag %0d, %0d taken",
                     old_tag, next_flit_cycles, search_tag, next_flits_taken));
      if (next_flit_cycles == 0) begin
        fail("halted ingress: no flit of the next search was offered before the START");
      end
      write_register(CONTROL, START);
      wait_done_or_hang(30000.0);
      if (error_count > 0) begin
        break;
      end
      check_results(4, 0, 0);
      expect_errors(0);
      u_network.early_markers = 0;
    end
    u_network.early_markers = 0;
  endtask

  // Beats of random data for walkers whose read has had no address handshake: with the address not yet at the pins,
  // and with it waiting at the pins while axi_arready is low. The tile must drop each and keep the search unchanged.
  task automatic run_early_beat();
    graph_model g;
    for (int round = 0; round < 2 && error_count == 0; round++) begin
      g = small_graph(29, run_seed + round);
      g.build();
      g.root = pick_root_reaching(g, 0, 40);
      u_memory.ar_stall_percent = 40;
      u_memory.early_beats_idle = 0;
      u_memory.early_beats_waiting = 0;
      u_memory.stale_beats_sent = 0;
      u_memory.early_beat_percent = 25;
      start_search(g, 4095, 0);
      wait_done_or_hang(60000.0);
      u_memory.early_beat_percent = 0;
      note($sformatf("early beat: %0d beats before the address, %0d with the address waiting at the pins",
                     u_memory.early_beats_idle, u_memory.early_beats_waiting));
      if (error_count > 0) begin
        break;
      end
      if (u_memory.early_beats_idle == 0 || u_memory.early_beats_waiting == 0) begin
        fail("early beat: a case was not driven");
      end
      check_results(4, 0, STALE_BEAT);
      expect_errors(0);
    end
  endtask

  // Keep only a writable register's own bits
  task automatic check_writable_bits(input int address, input int mask, input string name);
    int patterns[3];
    patterns = '{16'hFFFF, random_below(1 << 16), 0};
    foreach (patterns[i]) begin
      write_register(address, patterns[i]);
      expect_register(address, patterns[i] & mask, $sformatf("%s after writing %h", name, patterns[i]));
    end
  endtask

  // A read-only register reads 0 in its unused bits and ignores writes
  task automatic check_read_only_bits(input int address, input int mask, input string name);
    int previous;
    read_register(address, previous);
    if ((previous & ~mask) != 0) begin
      fail($sformatf("register %h (%s) reads %h, with unused bits set", address, name, previous));
    end
    write_register(address, 16'hFFFF);
    expect_register(address, previous, $sformatf("%s after writing FFFF", name));
  endtask

  // Unused bits of every register read 0 and ignore writes. ECC_INJECT has no bit 7 and no bit 15.
  task automatic run_register_bits();
    graph_model g;
    int vertices[$];
    int vertex;
    int value;
    int status;

    // Search first, so that a readback finds written records
    g = small_graph(13, run_seed);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(4, 0, 0);

    note("register bits: ECC_INJECT");
    write_register(ECC_INJECT, 16'h8080);
    expect_register(ECC_INJECT, 16'h0000, "ECC_INJECT after writing 8080");
    write_register(ECC_INJECT, 16'hFFFF);
    expect_register(ECC_INJECT, 16'h7F7F, "ECC_INJECT after writing FFFF");

    note("register bits: configuration registers");
    check_writable_bits(ECC_INJECT, 16'h7F7F, "ECC_INJECT");
    check_writable_bits(TILE, 16'h0F3F, "TILE");
    check_writable_bits(ROOT_LOW, 16'hFFFF, "ROOT_LOW");
    check_writable_bits(ROOT_HIGH, 16'h000F, "ROOT_HIGH");
    for (int i = 0; i < 3; i++) begin
      check_writable_bits(OFFSETS_BASE + i, i == 2 ? 16'h00FF : 16'hFFFF, "OFFSETS_BASE");
      check_writable_bits(NEIGHBORS_BASE + i, i == 2 ? 16'h00FF : 16'hFFFF, "NEIGHBORS_BASE");
    end

    // READ_VERTEX takes bits 13:0 of a write and reads RESULT_VALID in bit 15
    note("register bits: readback and read-only registers");
    reference.local_reached(vertices);
    vertex = vertex_local(vertices[random_below(vertices.size())]);
    write_register(READ_VERTEX, 16'hC000 | vertex);
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_register(READ_VERTEX, value);
      if (value[15]) begin
        break;
      end
    end
    if (value != (16'h8000 | vertex)) begin
      fail($sformatf("READ_VERTEX reads %h after writing %h", value, 16'hC000 | vertex));
    end
    check_read_only_bits(RESULT_PARENT_LOW, 16'hFFFF, "RESULT_PARENT_LOW");
    check_read_only_bits(RESULT_PARENT_HIGH, 16'h000F, "RESULT_PARENT_HIGH");
    check_read_only_bits(RESULT_DEPTH, 16'hFFFF, "RESULT_DEPTH");
    check_read_only_bits(STATUS, 16'h01FF, "STATUS");
    check_read_only_bits(LEVEL, 16'h0FFF, "LEVEL");
    check_read_only_bits(ERRORS, 16'h01FF, "ERRORS");
    check_read_only_bits(MBIST_FAIL_LOW, 16'hFFFF, "MBIST_FAIL_LOW");
    check_read_only_bits(MBIST_FAIL_HIGH, 16'h00FF, "MBIST_FAIL_HIGH");

    // Addresses without a register read 0, and writes to them change no register
    begin
      int saved[$];
      int unused[12];
      unused = '{8'h07, 8'h0B, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1A, 8'h1F, 8'h20, 8'h40, 8'h80, 8'hFF};
      snapshot_registers(saved);
      foreach (unused[i]) begin
        write_register(unused[i], 16'hFFFF);
        expect_register(unused[i], 0, "an address without a register");
      end
      compare_registers(saved, "writes to addresses without a register");
    end

    // CONTROL reads 0, and its unused bits start nothing
    read_register(STATUS, status);
    expect_register(CONTROL, 0, "CONTROL");
    write_register(CONTROL, 16'hFFF8);
    expect_register(CONTROL, 0, "CONTROL after writing FFF8");
    expect_register(STATUS, status, "STATUS after writing FFF8 to CONTROL");

    // A written bit 7 changes no flip: bit 5 alone is flipped, so every record needs one correction
    write_register(ECC_INJECT, 16'h80C5);
    expect_register(ECC_INJECT, 16'h0045, "ECC_INJECT after writing 80C5");
    g = small_graph(13, run_seed + 1);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    start_search(g, 4095, 0);
    wait_done(60000.0);
    check_results(4, 1, ECC_CORRECTED);
    write_register(ECC_INJECT, 0);
    expect_errors(0);
  endtask

  // Memory BIST through core reset, then a search on the tested memories
  task automatic run_mbist();
    graph_model g;
    int fault_bit;
    int fault_mask;
    int low;
    int high;
    int status;
    longint ar_before;
    real bist_cycles;
    ecc_random = 0;
    fault_bit = -1;
    fault_mask = 0;
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_mask=%d", fault_mask));
    if (fault_bit >= 0) begin
      fault_mask = 1 << fault_bit;
    end
    // Sample mbist_done between ring edges, so that its rise is timed to one ring cycle
    while (mbist_done !== 1'b1 && $realtime < core_release_time + 40000.0) begin
      @(negedge ring_clk);
    end
    if (mbist_done !== 1'b1) begin
      fail("mbist: mbist_done did not rise within 40 us");
    end
    bist_cycles = ($realtime - core_release_time) / core_period;
    note($sformatf("mbist: done after %0.1f core cycles, mbist_fail %b", bist_cycles, mbist_fail));

    // March C- takes 10 operations on each of the 2,048 record words, and the release, the start, the last compare
    // and the ring crossing add 25 cycles. A done before that could miss a fault found by the last read.
    if (bist_cycles < 20480.0 + 25.0) begin
      fail($sformatf("mbist: mbist_done rose after %0.1f core cycles, before the last compare can have settled",
                     bist_cycles));
    end
    if (mbist_fail !== (fault_mask != 0)) begin
      fail($sformatf("mbist: mbist_fail is %b with fault mask %h", mbist_fail, fault_mask));
    end
    read_register(STATUS, status);
    if ((status & (MBIST_DONE | MBIST_FAIL | RUNNING)) != (MBIST_DONE | (fault_mask != 0 ? MBIST_FAIL : 0))) begin
      fail($sformatf("mbist: STATUS reads %h", status));
    end
    read_register(MBIST_FAIL_LOW, low);
    read_register(MBIST_FAIL_HIGH, high);
    if (((high << 16) | low) != fault_mask) begin
      fail($sformatf("mbist: MBIST_FAIL reads %h, expected %h", (high << 16) | low, fault_mask));
    end

    // START is ignored while mbist_en is high
    ar_before = u_memory.ar_count;
    g = small_graph(3, run_seed);
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    configure(g, 5, 0);
    write_register(CONTROL, START);
    read_register(STATUS, status);
    if (status & RUNNING) begin
      fail("mbist: START was taken with mbist_en high");
    end

    // Leave BIST mode under core reset
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(DRIVE_DELAY);
    mbist_en = 1'b0;
    repeat (8) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    wait (!core_closed);
    repeat (10) @(posedge ring_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail("mbist: mbist_done or mbist_fail still high after core reset");
    end
    if (u_memory.ar_count != ar_before) begin
      fail("mbist: reads issued in BIST mode");
    end

    // A faulty state or queue macro would corrupt any search, so search only when the record macros alone fail
    if ((fault_mask & ~24'h249249) != 0) begin
      return;
    end

    // Search on the tested memories, reaching word 1 of the faulty record macro's bank
    g = small_graph(3, run_seed + 1);
    if (fault_bit >= 0) begin
      fault_local = (fault_bit / 3) * BANK_VERTICES + 1;
      g.extra_locals = '{fault_local};
    end
    g.build();
    g.root = pick_root_reaching(g, 0, 20);
    start_search(g, 4095, 0);
    if (fault_bit >= 0 && !reference.depth.exists(3 * TILE_VERTICES + fault_local)) begin
      fail($sformatf("mbist: the search does not reach vertex %h of the faulty macro", fault_local));
    end
    wait_done(60000.0);
    check_results(4, fault_bit >= 0 ? -1 : 0, fault_bit >= 0 ? -1 : 0);
    expect_errors(0);
  endtask

  // A path of 4,096 vertices: the visit that would give depth 4,095 is refused
  task automatic run_deep();
    graph_model g;
    g = new();
    g.kind = GRAPH_PATH;
    g.tile_id = 2;
    g.root = 2 * TILE_VERTICES;
    g.build();
    watchdog_ns = 2.0e7;
    start_search(g, 4095, 0);
    wait_done(1.9e7);
    expect_errors(DEPTH_OVERFLOW);
    check_vertex(4094, 0);
    check_vertex(4095, 0);
  endtask

  task automatic run_main();
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("seed=%d", run_seed));
    ecc_random = $test$plusargs("ecc_random");
    seed_random(run_seed);
    note($sformatf("run: test=%s seed=%0d core %0.5f ns ring %0.3f ns", test, run_seed, core_period, ring_period));

    // Reset both domains, with the BIST enabled through the reset where the run asks
    mbist_en = test == "mbist";
    repeat (8) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    wait (!core_closed && !ring_closed);
    @(posedge ring_clk);
    ring_settled = 1'b1;

    case (test)
      "workload": run_workload();
      "search": begin
        run_search();
        run_early_beat();
      end
      "congested": begin
        run_congested();
        run_egress_backlog(61);
        run_repeat();
        run_egress_marker();
      end
      "heavy": run_heavy();
      "dense": run_dense();
      "repeat": run_repeat();
      "reset_core": begin
        run_reset_core();
        run_register_bits();
      end
      "reset_ring": run_reset_ring();
      "restart": begin
        run_restart();
        run_halted_ingress();
      end
      "errors": run_errors();
      "mbist": run_mbist();
      "deep": run_deep();
      "egress_marker": run_egress_marker();
      "halted_ingress": run_halted_ingress();
      "early_beat": run_early_beat();
      "register_bits": run_register_bits();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    run_main();
    repeat (20) @(posedge core_clk);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
