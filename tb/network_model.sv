// Network model for the other 63 tiles

module network_model
  import bfs_reference::*;
  import bench_util::*;
(
  input  logic clk,
  input  logic checks_enabled,

  output logic net_in_valid,
  input  logic net_in_ready,
  output logic [63:0] net_in_flit,

  input  logic net_out_valid,
  output logic net_out_ready,
  input  logic [63:0] net_out_flit
);

  bfs_search reference;
  int tile_id = 0;
  int tag = 0;

  // Settings a run may change
  int out_stall_percent = 0;
  int in_gap_percent = 0;
  int stop_level = -1;
  int order_level = -1;
  int misroute_level = -1;
  int stale_level = -1;
  int double_marker_level = -1;
  logic [63:0] preload_flits[$];
  bit hold_preload = 0;
  int hold_level = -1;
  int hold_cycles = 0;
  bit early_markers = 0;
  int last_visit_hold = 0;
  int level_hold_cycles = 0;
  int marker_limit = 0;

  // Search progress
  int level = 0;
  int egress_level = 0;
  bit egress_checked = 0;
  bit stop_request = 0;
  bit search_finished = 0;
  int expected[longint];
  realtime egress_marker_time[int];
  realtime marker_sent_time[int];
  int probe_vertices[$];
  int flits_sent = 0;
  int flits_injected = 0;
  int egress_visits_seen = 0;
  bit egress_held = 0;
  realtime hold_end_time = 0.0;
  int edges = 0;
  int closed_level = -1;
  bit visits_done = 0;
  int ready_cycles_due = 0;
  int last_visits_held = 0;
  int held_egress_level = -1;
  int hold_left = 0;
  int hold_from_level = 0;
  bit marker_overdue = 0;

  initial begin
    net_in_valid = 1'b0;
    net_in_flit = '0;
    net_out_ready = 1'b0;
  end

  function automatic logic [63:0] visit_flit(input int vertex, input int parent, input int parity, input int tag_value);
    return {1'b0, 1'(parity), 1'b0, 4'(tag_value), 17'd0, 20'(vertex), 20'(parent)};
  endfunction

  function automatic logic [63:0] marker_flit(input int parity, input bit expanded, input int tag_value);
    return {1'b1, 1'(parity), expanded, 4'(tag_value), 17'd0, 40'd0};
  endfunction

  // Offer one flit just after the current rising edge and hold it until the tile takes it.
  // Ready is judged at the falling edge, where it holds what the next rising edge takes.
  task automatic send_flit(input logic [63:0] flit);
    #(DRIVE_DELAY);
    while (edges < 3) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    while (random_percent(in_gap_percent)) begin
      net_in_valid = 1'b0;
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    net_in_valid = 1'b1;
    net_in_flit = flit;
    forever begin
      @(negedge clk);
      if (net_in_ready === 1'b1 || stop_request) begin
        break;
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    net_in_valid = 1'b0;
    net_in_flit = {2{random_word()}};
    flits_sent++;
  endtask

  // A local vertex that the search never reaches
  function automatic int unreached_vertex();
    int vertex;
    do begin
      vertex = tile_id * TILE_VERTICES + random_below(TILE_VERTICES);
    end while (reference.depth.exists(vertex));
    return vertex;
  endfunction

  // Prepare the egress checks for a new search
  task automatic begin_search(input bfs_search reference_in, input int tile_in, input int tag_in);
    reference = reference_in;
    tile_id = tile_in;
    tag = tag_in;
    level = 0;
    egress_level = 0;
    stop_request = 0;
    search_finished = 0;
    egress_marker_time.delete();
    marker_sent_time.delete();
    probe_vertices.delete();
    egress_held = 0;
    closed_level = -1;
    ready_cycles_due = 0;
    held_egress_level = -1;
    hold_left = 0;
    hold_from_level = 0;
    marker_overdue = 0;
    reference.egress_visits(0, expected);
    visits_done = missing_visits() == 0;
    egress_checked = 1;
  endtask

  typedef struct {
    int vertex;
    int parent;
    int parity;
    int tag_value;
  } visit_t;

  // Keep the egress ready low for a fixed number of cycles
  task automatic hold_egress();
    egress_held = 1;
    repeat (hold_cycles) @(posedge clk);
    egress_held = 0;
    hold_end_time = $realtime;
  endtask

  // Play the other tiles' side of the search, level by level.
  // At hold_level the egress is held from the tile's marker of the level before, and the network's marker comes
  // without waiting for the tile's, because the other tiles' markers do not depend on it. The visits of the level
  // after still wait for the tile's marker, which the other tiles need before they can send them.
  // With early_markers set every level's marker comes that way.
  task automatic run_search();
    longint remote[$];
    visit_t visits[$];
    visit_t injected;
    wait (!hold_preload);
    @(posedge clk);
    while (preload_flits.size() > 0 && !stop_request) begin
      send_flit(preload_flits.pop_front());
    end
    forever begin
      if (level == hold_level + 1 || (early_markers && level > 0)) begin
        wait (egress_level >= level || stop_request);
        if (stop_request) begin
          return;
        end
      end
      reference.remote_visits(level, remote);
      visits.delete();
      foreach (remote[i]) begin
        visit_t visit;
        visit.vertex = int'(remote[i] >> 20);
        visit.parent = int'(remote[i] & 20'hFFFFF);
        visit.parity = level & 1;
        visit.tag_value = tag;
        visits.insert(random_below(visits.size() + 1), visit);
      end

      // Slip the injected flits in among the level's visits
      injected.parent = reference.graph.root;
      injected.parity = level & 1;
      injected.tag_value = tag;
      if (level == misroute_level) begin
        injected.vertex = ((tile_id + 1 + random_below(62)) % 64) * TILE_VERTICES + random_below(TILE_VERTICES);
        visits.insert(random_below(visits.size() + 1), injected);
        flits_injected++;
      end
      if (level == stale_level) begin
        injected.vertex = unreached_vertex();
        injected.tag_value = (tag + 1) % 16;
        probe_vertices.push_back(injected.vertex);
        visits.insert(random_below(visits.size() + 1), injected);
        injected.tag_value = tag;
        flits_injected++;
      end
      if (level == order_level) begin
        injected.vertex = unreached_vertex();
        injected.parity = (level + 1) & 1;
        probe_vertices.push_back(injected.vertex);
        visits.insert(random_below(visits.size() + 1), injected);
        flits_injected++;
      end

      foreach (visits[i]) begin
        send_flit(visit_flit(visits[i].vertex, visits[i].parent, visits[i].parity, visits[i].tag_value));
        if (stop_request) begin
          return;
        end
      end

      // Send the marker once this tile's own egress marker is out
      wait (egress_level > level || level == hold_level || early_markers || stop_request);
      if (stop_request || level == stop_level) begin
        return;
      end
      if (level + 1 == hold_level) begin
        fork
          hold_egress();
        join_none
      end
      @(posedge clk);
      send_flit(marker_flit(level & 1, reference.expanded(level, 0), tag));
      marker_sent_time[level] = $realtime;
      if (level == double_marker_level) begin
        flits_injected++;
        send_flit(marker_flit(level & 1, 1'b1, tag));
      end
      if (level >= reference.last_level) begin
        search_finished = 1;
        return;
      end
      level++;
    end
  endtask

  function automatic int missing_visits();
    int count;
    count = 0;
    foreach (expected[key]) begin
      count += expected[key];
    end
    return count;
  endfunction

  // Whether a flit at the pins is the last visit of the egress level
  function automatic bit last_visit(input logic [63:0] flit);
    longint key;
    key = {longint'(flit[39:20]), 20'(flit[19:0])};
    return !flit[63] && expected.exists(key) && expected[key] == 1 && missing_visits() == 1;
  endfunction

  // Drive net_out_ready, low for the first three core edges as in the memory model
  always @(posedge clk) begin
    edges = edges < 3 ? edges + 1 : edges;
    #(DRIVE_DELAY);

    // Hold the egress for level_hold_cycles from each of the tile's markers
    if (level_hold_cycles > 0 && egress_checked && hold_from_level != egress_level) begin
      hold_from_level = egress_level;
      hold_left = level_hold_cycles;
    end

    // Hold the last visit of each level at the pins for 1 to last_visit_hold cycles
    if (last_visit_hold > 0 && hold_left == 0 && egress_checked && held_egress_level != egress_level
        && net_out_valid === 1'b1 && last_visit(net_out_flit)) begin
      hold_left = 1 + random_below(last_visit_hold);
      held_egress_level = egress_level;
      last_visits_held++;
    end
    if (hold_left > 0) begin
      hold_left--;
      net_out_ready = 1'b0;
    end
    else begin
      net_out_ready = !egress_held && !random_percent(out_stall_percent) && edges >= 3;
    end
  end

  // Check every egress flit against the reference, at the falling edge before its transfer
  always @(negedge clk) begin
    logic [63:0] flit;
    flit = net_out_flit;

    // Once the level has ended in the tile and its last visit has left, its marker is due.
    // Count the cycles in which it could have left.
    if (marker_limit > 0 && egress_checked && visits_done && closed_level >= egress_level && !marker_overdue
        && net_out_ready === 1'b1) begin
      ready_cycles_due++;
      if (ready_cycles_due == marker_limit) begin
        marker_overdue = 1;
        fail($sformatf("egress: no marker of level %0d in %0d ready cycles after its last visit and the level's end",
                       egress_level, marker_limit));
      end
    end

    if (checks_enabled && net_out_valid && net_out_ready && egress_checked) begin
      int vertex;
      int parent;
      longint key;
      vertex = int'(flit[39:20]);
      parent = int'(flit[19:0]);
      key = {longint'(vertex), 20'(parent)};
      if (flit[60:57] != 4'(tag)) begin
        fail($sformatf("egress: flit %h has tag %0d, SEARCH_TAG is %0d", flit, flit[60:57], tag));
      end
      if (flit[56:40] != 0) begin
        fail($sformatf("egress: flit %h has reserved bits set", flit));
      end
      if (flit[62] != 1'(egress_level)) begin
        fail($sformatf("egress: flit %h has parity %0d in level %0d", flit, flit[62], egress_level));
      end
      if (!flit[63]) begin
        egress_visits_seen++;
        if (flit[61]) begin
          fail($sformatf("egress: visit %h has the expanded bit set", flit));
        end
        if (vertex_tile(vertex) == tile_id) begin
          fail($sformatf("egress: visit %h names a vertex of this tile", flit));
        end
        if (expected.exists(key) && expected[key] > 0) begin
          expected[key]--;
          visits_done = missing_visits() == 0;
        end
        else begin
          fail($sformatf("egress: unexpected visit of %h from %h in level %0d", vertex, parent, egress_level));
        end
      end
      else begin
        bit expanded;
        expanded = reference.expanded(egress_level, 1);
        if (flit[39:0] != 0) begin
          fail($sformatf("egress: marker %h carries a vertex or parent", flit));
        end
        if (flit[61] != expanded && !reference.all_local_poisoned(egress_level)) begin
          fail($sformatf("egress: marker of level %0d has expanded %0d, expected %0d", egress_level, flit[61], expanded));
        end
        if (missing_visits() != 0) begin
          fail($sformatf("egress: marker of level %0d came before %0d of its visits", egress_level, missing_visits()));
        end
        egress_marker_time[egress_level] = $realtime;
        ready_cycles_due = 0;
        egress_level++;
        reference.egress_visits(egress_level, expected);
        visits_done = missing_visits() == 0;
      end
    end
  end

endmodule
