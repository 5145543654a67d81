// Graph generator and breadth-first-search reference

package bfs_reference;

  localparam int TILE_VERTICES = 16384;
  localparam int BANK_VERTICES = 2048;

  typedef enum int {
    GRAPH_RANDOM,
    GRAPH_DENSE,
    GRAPH_PATH
  } graph_kind_t;

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned x;
    x = a ^ (b * 32'h9E3779B9);
    x ^= x >> 16;
    x *= 32'h85EBCA6B;
    x ^= x >> 13;
    x *= 32'hC2B2AE35;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic int vertex_tile(input int vertex);
    return (vertex >> 14) & 63;
  endfunction

  function automatic int vertex_local(input int vertex);
    return vertex & (TILE_VERTICES - 1);
  endfunction

  function automatic int vertex_bank(input int vertex);
    return (vertex >> 11) & 7;
  endfunction

  // Graph in CSR form, computed from the array position so that nothing is stored
  class graph_model;
    graph_kind_t kind = GRAPH_RANDOM;
    int unsigned seed = 1;
    int tile_id = 0;
    int tiles[$];
    int pool_size = 256;
    int pool_start = 0;
    int pool_stride = 129;
    int extra_locals[$];
    int degree_base = 3;
    int degree_jitter = 3;
    int list_start = 0;
    int repeat_run = 1;
    int hot_bank = -1;
    int hot_percent = 0;
    int dense_degree = 512;
    int root = 0;
    longint unsigned offsets_base = 40'h01_0000_0000;
    longint unsigned neighbors_base = 40'h20_0000_0000;
    int pool[$];

    // Fill the vertex pool from the settings
    function void build();
      pool.delete();
      if (tiles.size() == 0) begin
        tiles.push_back(tile_id);
      end
      if (kind == GRAPH_DENSE) begin
        for (int word = 0; word < 512; word++) begin
          pool.push_back(tile_id * TILE_VERTICES + (word / 64) * BANK_VERTICES + (word % 64) * 32 + mix(seed, word) % 32);
        end
      end
      else begin
        for (int k = 0; k < pool_size; k++) begin
          pool.push_back(tiles[k % tiles.size()] * TILE_VERTICES + (pool_start + k * pool_stride) % TILE_VERTICES);
        end
        foreach (extra_locals[i]) begin
          pool.push_back(tile_id * TILE_VERTICES + extra_locals[i]);
        end
      end
    endfunction

    function int root_dense_local();
      return vertex_local(root);
    endfunction

    // Word i of a tile's offsets array
    function int unsigned offset_word(input int tile, input int index);
      if (kind == GRAPH_DENSE) begin
        return list_start + index + (index > root_dense_local() ? dense_degree - 1 : 0);
      end
      if (kind == GRAPH_PATH) begin
        return index;
      end
      if (degree_jitter == 0) begin
        return list_start + degree_base * index;
      end
      return list_start + degree_base * index + mix(seed ^ (tile * 977), index) % (degree_jitter + 1);
    endfunction

    // Word j of a tile's neighbour array, with junk in bits 31:20
    function int unsigned neighbor_word(input int tile, input int unsigned position);
      int unsigned hash;
      int unsigned junk;
      int vertex;
      hash = mix(seed + tile * 7919, position / repeat_run);
      junk = mix(position, 77);
      if (kind == GRAPH_PATH) begin
        vertex = tile * TILE_VERTICES + (position + 1) % TILE_VERTICES;
      end
      else if (kind == GRAPH_DENSE && tile == tile_id
          && position >= offset_word(tile, root_dense_local())
          && position < offset_word(tile, root_dense_local()) + dense_degree) begin
        vertex = pool[position - offset_word(tile, root_dense_local())];
      end
      else if (hot_bank >= 0 && (hash >> 24) % 100 < hot_percent) begin
        vertex = tile_id * TILE_VERTICES + hot_bank * BANK_VERTICES + ((hash >> 8) % 64) * 31;
      end
      else begin
        vertex = pool[(hash >> 8) % pool.size()];
      end
      return {junk[11:0], vertex[19:0]};
    endfunction

    function int degree(input int vertex);
      return offset_word(vertex_tile(vertex), vertex_local(vertex) + 1)
             - offset_word(vertex_tile(vertex), vertex_local(vertex));
    endfunction

    function int neighbor(input int vertex, input int k);
      int unsigned word;
      word = neighbor_word(vertex_tile(vertex), offset_word(vertex_tile(vertex), vertex_local(vertex)) + k);
      return word & 32'hFFFFF;
    endfunction

    function bit in_offsets(input longint unsigned address);
      return address >= offsets_base && address < offsets_base + 4 * (TILE_VERTICES + 1);
    endfunction

    function bit in_neighbors(input longint unsigned address);
      return address >= neighbors_base
             && address < neighbors_base + 4 * longint'(offset_word(tile_id, TILE_VERTICES));
    endfunction

    // Contents of this tile's memory at a byte address
    function bit [31:0] memory_word(input longint unsigned address);
      if (in_offsets(address)) begin
        return offset_word(tile_id, int'((address - offsets_base) >> 2));
      end
      if (in_neighbors(address)) begin
        return neighbor_word(tile_id, int'((address - neighbors_base) >> 2));
      end
      return 32'hDEAD_0000 | address[15:0];
    endfunction

    function bit [255:0] memory_beat(input longint unsigned address);
      bit [255:0] beat;
      for (int w = 0; w < 8; w++) begin
        beat[32*w +: 32] = memory_word(address + 4 * w);
      end
      return beat;
    endfunction
  endclass

  // Global search over every tile of the graph
  class bfs_search;
    graph_model graph;
    int depth[int];
    int order[$];
    int level_first[$];
    int last_level;
    bit truncated;
    bit overflow;
    bit poisoned[int];

    function new(input graph_model graph_in);
      graph = graph_in;
    endfunction

    // Expand levels until one has no vertex, or until level_limit levels are done
    function void run(input int level_limit);
      int level;
      depth.delete();
      order.delete();
      level_first.delete();
      truncated = 0;
      overflow = 0;
      depth[graph.root] = 0;
      order.push_back(graph.root);
      level_first.push_back(0);
      level = 0;
      forever begin
        int first;
        int stop;
        first = level_first[level];
        stop = order.size();
        if (first == stop) begin
          break;
        end
        if (level == level_limit) begin
          truncated = 1;
          break;
        end
        level_first.push_back(stop);
        for (int index = first; index < stop; index++) begin
          int u;
          u = order[index];
          if (!poisoned.exists(u)) begin
            for (int k = 0; k < graph.degree(u); k++) begin
              int v;
              v = graph.neighbor(u, k);
              if (level + 1 >= 4095) begin
                overflow |= !depth.exists(v);
              end
              else if (!depth.exists(v)) begin
                depth[v] = level + 1;
                order.push_back(v);
              end
            end
          end
        end
        level++;
      end
      last_level = level;
    endfunction

    function int level_size(input int level);
      if (level >= level_first.size()) begin
        return 0;
      end
      if (level + 1 < level_first.size()) begin
        return level_first[level + 1] - level_first[level];
      end
      return order.size() - level_first[level];
    endfunction

    function int level_vertex(input int level, input int index);
      return order[level_first[level] + index];
    endfunction

    // Whether some vertex at this depth lies in this tile (local) or elsewhere
    function bit expanded(input int level, input bit local_tile);
      for (int index = 0; index < level_size(level); index++) begin
        if ((vertex_tile(level_vertex(level, index)) == graph.tile_id) == local_tile) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Whether every local vertex of the level lost its list to an error response
    function bit all_local_poisoned(input int level);
      for (int index = 0; index < level_size(level); index++) begin
        int u;
        u = level_vertex(level, index);
        if (vertex_tile(u) == graph.tile_id && !poisoned.exists(u)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Visits that other tiles send this tile while expanding a level, as {vertex, parent}
    function void remote_visits(input int level, ref longint visits[$]);
      visits.delete();
      for (int index = 0; index < level_size(level); index++) begin
        int u;
        u = level_vertex(level, index);
        if (vertex_tile(u) != graph.tile_id) begin
          for (int k = 0; k < graph.degree(u); k++) begin
            int v;
            v = graph.neighbor(u, k);
            if (vertex_tile(v) == graph.tile_id) begin
              visits.push_back({longint'(v), 20'(u)});
            end
          end
        end
      end
    endfunction

    // Visits this tile must send to other tiles while expanding a level
    function void egress_visits(input int level, ref int visits[longint]);
      visits.delete();
      if (truncated && level >= last_level) begin
        return;
      end
      for (int index = 0; index < level_size(level); index++) begin
        int u;
        u = level_vertex(level, index);
        if (vertex_tile(u) == graph.tile_id && !poisoned.exists(u)) begin
          for (int k = 0; k < graph.degree(u); k++) begin
            int v;
            longint key;
            v = graph.neighbor(u, k);
            if (vertex_tile(v) != graph.tile_id) begin
              key = {longint'(v), 20'(u)};
              if (visits.exists(key)) begin
                visits[key]++;
              end
              else begin
                visits[key] = 1;
              end
            end
          end
        end
      end
    endfunction

    // A parent is valid if it sits one level up and lists the vertex
    function bit valid_parent(input int vertex, input int parent);
      if (!depth.exists(vertex)) begin
        return 0;
      end
      if (depth[vertex] == 0) begin
        return parent == vertex;
      end
      if (!depth.exists(parent) || depth[parent] != depth[vertex] - 1 || poisoned.exists(parent)) begin
        return 0;
      end
      for (int k = 0; k < graph.degree(parent); k++) begin
        if (graph.neighbor(parent, k) == vertex) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Local vertices reached by the search
    function void local_reached(ref int vertices[$]);
      vertices.delete();
      foreach (order[index]) begin
        if (vertex_tile(order[index]) == graph.tile_id) begin
          vertices.push_back(order[index]);
        end
      end
    endfunction
  endclass

endpackage
