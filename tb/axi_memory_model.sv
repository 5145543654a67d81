// AXI read memory model

module axi_memory_model
  import bfs_reference::*;
  import bench_util::*;
(
  input  logic clk,
  input  logic checks_enabled,

  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [3:0] axi_arid,
  input  logic [39:0] axi_araddr,
  input  logic [7:0] axi_arlen,

  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [3:0] axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast
);

  typedef struct {
    int serial;
    longint unsigned address;
    int id;
    int beats;
    int sent;
    longint ready_cycle;
    bit offsets;
    bit stale;
    bit early;
  } burst_t;

  graph_model graph;
  burst_t bursts[$];
  longint cycle = 0;
  int edges = 0;
  int serial_next = 0;
  int current_serial = -1;

  // Settings a run may change
  int latency = 32;
  int ar_stall_percent = 0;
  int r_gap_percent = 0;
  longint unsigned error_address = 64'hFFFF_FFFF_FFFF_FFFF;
  int offset_burst_limit = 2;
  int list_beat_limit = 8;
  int early_beat_percent = 0;
  int early_beat_limit = 400;

  // Counts the runs read
  longint ar_count = 0;
  bit [15:0] ids_seen = '0;
  realtime last_ar_time = 0;
  longint offset_beats = 0;
  longint list_beats = 0;
  int error_responses = 0;
  int stale_beats_sent = 0;
  int boundary_bursts = 0;
  int two_beat_bursts = 0;
  int early_beats_idle = 0;
  int early_beats_waiting = 0;

  // Beats offered to walkers whose read has not had its address handshake
  longint idle_since[4] = '{default: -1000};
  int train_id = -1;
  int train_left = 0;
  int offered_stale_id = -1;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  function automatic int outstanding(input int id, input bit offsets);
    int count;
    count = 0;
    foreach (bursts[i]) begin
      if (bursts[i].id == id && bursts[i].offsets == offsets && !bursts[i].stale) begin
        count += offsets ? 1 : bursts[i].beats - bursts[i].sent;
      end
    end
    return count;
  endfunction

  function automatic int total_outstanding();
    int count;
    count = 0;
    foreach (bursts[i]) begin
      if (!bursts[i].stale) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit id_outstanding(input int id);
    foreach (bursts[i]) begin
      if (bursts[i].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Queue a beat for a walker that has no read outstanding
  task automatic inject_stale_beat(input int id);
    burst_t burst;
    if (id_outstanding(id)) begin
      fail($sformatf("stale beat asked for walker %0d, which has a read outstanding", id));
    end
    burst.serial = serial_next++;
    burst.address = graph.offsets_base & ~longint'(31);
    burst.id = id;
    burst.beats = 1;
    burst.sent = 0;
    burst.ready_cycle = cycle;
    burst.offsets = 1;
    burst.stale = 1;
    burst.early = 0;
    bursts.push_back(burst);
    stale_beats_sent++;
  endtask

  // Check a read address against the rules of the interface specification
  task automatic take_address(input int id, input longint unsigned address, input int length);
    burst_t burst;
    longint unsigned last_byte;
    bit offsets;
    bit list;
    last_byte = address + 32 * (length + 1) - 1;
    offsets = graph.in_offsets(address) || graph.in_offsets(last_byte);
    list = graph.in_neighbors(address) || graph.in_neighbors(last_byte);
    if (checks_enabled) begin
      if (id > 7) begin
        fail($sformatf("AR: arid %0d is not a walker number", id));
      end
      if (length > 1) begin
        fail($sformatf("AR: arlen %0d, bursts are one or two beats", length));
      end
      if (address[4:0] != 0) begin
        fail($sformatf("AR: araddr %h is not a multiple of 32", address));
      end
      if ((address >> 12) != (last_byte >> 12)) begin
        fail($sformatf("AR: burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
      end
      if (!offsets && !list) begin
        fail($sformatf("AR: burst at %h reads neither the offsets nor the neighbours", address));
      end
      if (offsets && outstanding(id, 1) >= offset_burst_limit) begin
        fail($sformatf("AR: walker %0d has %0d offset bursts outstanding", id, outstanding(id, 1) + 1));
      end
      if (!offsets && outstanding(id, 0) + length + 1 > list_beat_limit) begin
        fail($sformatf("AR: walker %0d has %0d list beats outstanding", id, outstanding(id, 0) + length + 1));
      end
    end
    if (((last_byte + 1) & 12'hFFF) == 0) begin
      boundary_bursts++;
    end
    if (length == 1) begin
      two_beat_bursts++;
    end
    burst.serial = serial_next++;
    burst.address = address;
    burst.id = id;
    burst.beats = length + 1;
    burst.sent = 0;
    burst.ready_cycle = cycle + latency;
    burst.offsets = offsets;
    burst.stale = 0;
    burst.early = 0;
    bursts.push_back(burst);
    ar_count++;
    ids_seen[id] = 1;
    last_ar_time = $realtime;
  endtask

  // Pick a beat among the IDs whose next beat is due, keeping each ID in order
  function automatic int choose_burst();
    int candidates[$];
    bit seen[16];
    foreach (bursts[i]) begin
      if (!seen[bursts[i].id]) begin
        seen[bursts[i].id] = 1;
        if (bursts[i].ready_cycle + bursts[i].sent <= cycle) begin
          candidates.push_back(i);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic int find_serial(input int serial);
    foreach (bursts[i]) begin
      if (bursts[i].serial == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  logic next_arready = 1'b0;
  logic next_rvalid = 1'b0;
  logic [3:0] next_rid = '0;
  logic [255:0] next_rdata = '0;
  logic [1:0] next_rresp = '0;
  logic next_rlast = 1'b0;

  // Keep the handshake inputs low for the first three core edges, because the tile's outputs are undefined until
  // its reset synchronizer has passed the low reset pin.
  // Refuse the address of a walker while a beat for it with no read behind it is offered, so that its read never
  // becomes outstanding in the edge that takes the beat.
  always @(posedge clk) begin
    edges = edges < 3 ? edges + 1 : edges;
    #(DRIVE_DELAY);
    axi_rvalid = next_rvalid && edges >= 3;
    axi_rid = next_rid;
    axi_rdata = next_rdata;
    axi_rresp = next_rresp;
    axi_rlast = next_rlast;
    axi_arready = next_arready && edges >= 3 && !(next_rvalid && offered_stale_id >= 0 && axi_arvalid === 1'b1
                                                  && axi_arid == 4'(offered_stale_id));
  end

  // Pick a walker for a beat ahead of its read: the rest of a train, a walker whose address waits at the pins, or one
  // that has just received its last beat and is about to issue its next read
  function automatic int early_walker(input bit ar_waiting);
    if (train_id >= 0 && train_left > 0 && !id_outstanding(train_id)) begin
      train_left--;
      if (axi_arvalid === 1'b1 && axi_arid == 4'(train_id)) begin
        train_left = 0;
      end
      return train_id;
    end
    train_id = -1;
    if (ar_waiting && axi_arid < 4 && !id_outstanding(int'(axi_arid)) && random_percent(early_beat_percent)) begin
      return int'(axi_arid);
    end
    for (int id = 0; id < 4; id++) begin
      if (cycle - idle_since[id] <= 2 && !id_outstanding(id) && !(axi_arvalid === 1'b1 && axi_arid == 4'(id))
          && random_percent(early_beat_percent)) begin
        train_id = id;
        train_left = random_below(12);
        return id;
      end
    end
    return -1;
  endfunction

  // Judge the handshakes at the falling edge, where the pins hold what the next rising edge takes,
  // and prepare what to drive after that edge
  always @(negedge clk) begin
    bit r_taken;
    bit ar_taken;
    int index;
    r_taken = axi_rvalid && axi_rready;
    ar_taken = axi_arvalid && axi_arready;

    // Retire the beat just taken
    if (r_taken) begin
      index = find_serial(current_serial);
      if (bursts[index].early) begin
        if (axi_arvalid === 1'b1 && axi_arid == 4'(bursts[index].id)) begin
          early_beats_waiting++;
        end
        else begin
          early_beats_idle++;
        end
      end
      if (bursts[index].offsets) begin
        offset_beats++;
      end
      else begin
        list_beats++;
      end
      bursts[index].sent++;
      if (bursts[index].sent == bursts[index].beats) begin
        int id;
        id = bursts[index].id;
        bursts.delete(index);
        if (id < 4 && !id_outstanding(id)) begin
          idle_since[id] = cycle;
        end
      end
      current_serial = -1;
      offered_stale_id = -1;
    end

    if (ar_taken) begin
      take_address(int'(axi_arid), axi_araddr, int'(axi_arlen));
    end
    cycle++;

    next_arready = !random_percent(ar_stall_percent);

    // Offer a beat of random data to a walker with no read outstanding, which the tile must drop
    if (current_serial < 0 && early_beat_percent > 0 && stale_beats_sent < early_beat_limit) begin
      int id;
      id = early_walker(axi_arvalid === 1'b1 && !ar_taken);
      if (id >= 0) begin
        burst_t burst;
        burst.serial = serial_next++;
        burst.address = 0;
        burst.id = id;
        burst.beats = 1;
        burst.sent = 0;
        burst.ready_cycle = cycle;
        burst.offsets = 0;
        burst.stale = 1;
        burst.early = 1;
        bursts.push_back(burst);
        stale_beats_sent++;
        current_serial = burst.serial;
        offered_stale_id = id;
        next_rvalid = 1'b1;
        next_rid = 4'(id);
        for (int w = 0; w < 8; w++) begin
          next_rdata[32*w +: 32] = random_word();
        end
        next_rresp = 2'd0;
        next_rlast = 1'b1;
      end
    end

    // Hold an offered beat until it is taken
    if (current_serial < 0) begin
      index = -1;
      if (!random_percent(r_gap_percent)) begin
        index = choose_burst();
      end
      if (index >= 0) begin
        longint unsigned beat_address;
        current_serial = bursts[index].serial;
        offered_stale_id = bursts[index].stale ? bursts[index].id : -1;
        beat_address = bursts[index].address + 32 * bursts[index].sent;
        next_rvalid = 1'b1;
        next_rid = 4'(bursts[index].id);
        next_rdata = graph.memory_beat(beat_address);
        next_rresp = (beat_address == error_address) ? 2'd2 : 2'd0;
        next_rlast = bursts[index].sent == bursts[index].beats - 1;
        if (beat_address == error_address) begin
          error_responses++;
        end
      end
      else begin
        next_rvalid = 1'b0;
        next_rid = 4'(random_below(16));
        next_rdata = {8{random_word()}};
        next_rresp = 2'(random_below(4));
        next_rlast = 1'(random_below(2));
      end
    end
  end

endmodule
