// Binner reference model for the testbenches
`timescale 1ns/1ps

package tbin_reference_pkg;

  localparam int TILES = 64;
  localparam int CHUNKS = 128;
  localparam int CHUNK_ENTRIES = 8;
  localparam int BUCKETS = 4;
  localparam int CUT_LENGTH = 5;
  localparam int FARTHER_CHUNKS = 3;
  localparam int FLUSH_TAG = 127;

  typedef struct packed {
    logic [15:0] mask;
    logic [21:0] prim_id;
    logic [23:0] key;
  } entry_t;

  // Slice list beat, laid out as list_data of tbin_slice
  typedef struct packed {
    logic [6:0]  tag;
    logic [5:0]  local_tile;
    logic        partial;
    logic        last;
    logic [15:0] mask;
    logic [21:0] prim_id;
    logic [23:0] key;
  } beat_t;

  // Expansion result of one primitive
  typedef struct {
    bit          format_error;
    bit          dropped;
    logic [23:0] key;
    logic [21:0] prim_id;
    int          count;
    int          tile [$];
    logic [15:0] mask [$];
  } expansion_t;

  function automatic logic [23:0] depth_key(logic [31:0] depth);
    return depth[31] ? 24'd0 : depth[31:8];
  endfunction

  function automatic int slice_of_tile(int tile);
    return ((tile >> 5) & 1) * 4 + (tile & 3);
  endfunction

  function automatic int local_of_tile(int tile);
    return ((tile >> 6) & 7) * 8 + ((tile >> 2) & 7);
  endfunction

  function automatic int global_tile(int slice, int local_tile);
    return ((local_tile >> 3) & 7) * 64 + ((slice >> 2) & 1) * 32 + (local_tile & 7) * 4 + (slice & 3);
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // Window clipping and tile expansion
  // Class methods stay functions in the generated model, which keeps the bench small to build.
  class window;

    // Subtile coverage of one axis inside one tile
    static function logic [3:0] axis_cover(int low, int high, int tile_index);
      logic [3:0] covered;
      for (int s = 0; s < 4; s++) begin
        int first;
        first = 32 * tile_index + 8 * s;
        covered[s] = (low <= first + 7) && (high >= first);
      end
      return covered;
    endfunction

    // Clip, drop and step over 2x2 tile blocks, x fastest
    static function expansion_t expand(logic [127:0] data, int origin_x, int origin_y);
      expansion_t result;
      int x_min;
      int y_min;
      int x_max;
      int y_max;
      int rx0;
      int rx1;
      int ry0;
      int ry1;
      int tx0;
      int tx1;
      int ty0;
      int ty1;

      x_min = int'(data[47:32]);
      y_min = int'(data[63:48]);
      x_max = int'(data[79:64]);
      y_max = int'(data[95:80]);
      result.key = depth_key(data[31:0]);
      result.prim_id = data[117:96];
      result.format_error = data[127:118] != 0 || data[31];
      result.count = 0;

      rx0 = x_min - origin_x;
      rx1 = x_max - origin_x;
      ry0 = y_min - origin_y;
      ry1 = y_max - origin_y;
      result.dropped = x_max < x_min || y_max < y_min || rx1 < 0 || rx0 > 1023 || ry1 < 0 || ry0 > 511;
      if (result.dropped) begin
        return result;
      end

      rx0 = max_int(rx0, 0);
      rx1 = min_int(rx1, 1023);
      ry0 = max_int(ry0, 0);
      ry1 = min_int(ry1, 511);
      tx0 = rx0 >> 5;
      tx1 = rx1 >> 5;
      ty0 = ry0 >> 5;
      ty1 = ry1 >> 5;
      for (int by = ty0; by <= ty1; by += 2) begin
        for (int bx = tx0; bx <= tx1; bx += 2) begin
          for (int ty = by; ty <= min_int(by + 1, ty1); ty++) begin
            for (int tx = bx; tx <= min_int(bx + 1, tx1); tx++) begin
              logic [3:0] columns;
              logic [3:0] rows;
              logic [15:0] mask;
              columns = axis_cover(rx0, rx1, tx);
              rows = axis_cover(ry0, ry1, ty);
              for (int sy = 0; sy < 4; sy++) begin
                for (int sx = 0; sx < 4; sx++) begin
                  mask[4 * sy + sx] = columns[sx] & rows[sy];
                end
              end
              result.tile.push_back(ty * 32 + tx);
              result.mask.push_back(mask);
              result.count++;
            end
          end
        end
      end
      return result;
    endfunction

  endclass

  // One slice's bucket and chunk store
  class slice_store;
    entry_t chunk [CHUNKS][$];
    bit     chunk_used [CHUNKS];
    int     free_chunks;
    int     bucket_count [TILES];
    int     split_key [TILES][BUCKETS];
    int     chain [TILES][BUCKETS][$];
    bit     partial [TILES];
    int     round_robin;
    int     inserts;
    int     splits;
    int     flushes;
    int     cuts;
    bit     cut_end [CHUNKS];
    int     flush_full_count;
    beat_t  beats [$];
    bit     beat_flushed [$];
    bit     flushing;

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CHUNKS; c++) begin
        chunk[c].delete();
        chunk_used[c] = 1'b0;
      end
      for (int t = 0; t < TILES; t++) begin
        bucket_count[t] = 0;
        partial[t] = 1'b0;
        for (int b = 0; b < BUCKETS; b++) begin
          chain[t][b].delete();
          split_key[t][b] = 0;
        end
      end
      free_chunks = CHUNKS;
      round_robin = 0;
      inserts = 0;
      splits = 0;
      flushes = 0;
      cuts = 0;
      for (int c = 0; c < CHUNKS; c++) begin
        cut_end[c] = 1'b0;
      end
      flush_full_count = 0;
      flushing = 1'b0;
      beats.delete();
      beat_flushed.delete();
    endfunction

    function int allocate();
      for (int c = 0; c < CHUNKS; c++) begin
        if (!chunk_used[c]) begin
          chunk_used[c] = 1'b1;
          free_chunks--;
          return c;
        end
      end
      $fatal(1, "reference store has no free chunk");
      return -1;
    endfunction

    function void release_chunk(int c);
      chunk[c].delete();
      chunk_used[c] = 1'b0;
      free_chunks++;
    endfunction

    function int lowest_key(int c);
      return int'(chunk[c][chunk[c].size() - 1].key);
    endfunction

    function int entry_count(int tile);
      int total;
      total = 0;
      for (int b = 0; b < bucket_count[tile]; b++) begin
        foreach (chain[tile][b][i]) begin
          total += chunk[chain[tile][b][i]].size();
        end
      end
      return total;
    endfunction

    // Insert after every entry with a key at least as far
    function void sorted_insert(int c, entry_t e);
      int position;
      position = 0;
      while (position < chunk[c].size() && chunk[c][position].key >= e.key) begin
        position++;
      end
      chunk[c].insert(position, e);
    endfunction

    function void emit(entry_t e, bit last, bit partial_flag, int tile, int tag);
      beat_t beat;
      beat.key = e.key;
      beat.prim_id = e.prim_id;
      beat.mask = e.mask;
      beat.last = last;
      beat.partial = partial_flag;
      beat.local_tile = tile[5:0];
      beat.tag = tag[6:0];
      beats.push_back(beat);
      beat_flushed.push_back(flushing);
    endfunction

    // Stream one bucket, free its chunks
    function void stream_bucket(int tile, int b, bit last_bucket, bit partial_flag, int tag);
      int chunks_left;
      chunks_left = chain[tile][b].size();
      foreach (chain[tile][b][i]) begin
        int c;
        c = chain[tile][b][i];
        foreach (chunk[c][j]) begin
          bit last;
          last = last_bucket && i == chunks_left - 1 && j == chunk[c].size() - 1;
          emit(chunk[c][j], last, partial_flag, tile, tag);
        end
        release_chunk(c);
      end
      chain[tile][b].delete();
    endfunction

    function void remove_bucket(int tile, int b);
      for (int k = b; k < bucket_count[tile] - 1; k++) begin
        split_key[tile][k] = split_key[tile][k + 1];
        chain[tile][k] = chain[tile][k + 1];
      end
      chain[tile][bucket_count[tile] - 1].delete();
      bucket_count[tile]--;
    endfunction

    function void early_flush(int tile);
      int victim;
      victim = -1;
      if (bucket_count[tile] > 0) begin
        victim = tile;
      end else begin
        for (int k = 0; k < TILES; k++) begin
          int t;
          t = (round_robin + k) % TILES;
          if (victim < 0 && bucket_count[t] > 0) begin
            victim = t;
          end
        end
      end
      if (victim < 0) begin
        $fatal(1, "reference store is full with no bucket");
      end
      if (free_chunks == 0) begin
        flush_full_count++;
      end
      flushes++;
      flushing = 1'b1;
      stream_bucket(victim, 0, 1'b1, 1'b1, FLUSH_TAG);
      flushing = 1'b0;
      remove_bucket(victim, 0);
      partial[victim] = 1'b1;
      round_robin = (victim + 1) % TILES;
    endfunction

    // Cut a long chain, the farther bucket takes the farthest chunks
    function void cut(int tile, int b);
      for (int k = bucket_count[tile]; k > b; k--) begin
        split_key[tile][k] = split_key[tile][k - 1];
        chain[tile][k] = chain[tile][k - 1];
      end
      bucket_count[tile]++;
      chain[tile][b].delete();
      for (int i = 0; i < FARTHER_CHUNKS; i++) begin
        chain[tile][b].push_back(chain[tile][b + 1].pop_front());
      end
      split_key[tile][b] = lowest_key(chain[tile][b][FARTHER_CHUNKS - 1]);
      cut_end[chain[tile][b][FARTHER_CHUNKS - 1]] = 1'b1;
      cuts++;
    endfunction

    function void insert(int tile, entry_t e);
      inserts++;
      forever begin
        int b;
        int i;
        int c;
        int n;

        // Start bucket 0
        if (bucket_count[tile] == 0) begin
          if (free_chunks == 0) begin
            early_flush(tile);
            continue;
          end
          c = allocate();
          chunk[c].push_back(e);
          bucket_count[tile] = 1;
          split_key[tile][0] = 0;
          chain[tile][0].delete();
          chain[tile][0].push_back(c);
          return;
        end

        // Pick bucket and chunk
        b = bucket_count[tile] - 1;
        for (int k = bucket_count[tile] - 1; k >= 0; k--) begin
          if (split_key[tile][k] < int'(e.key)) begin
            b = k;
          end
        end
        i = chain[tile][b].size() - 1;
        for (int k = chain[tile][b].size() - 1; k >= 0; k--) begin
          if (lowest_key(chain[tile][b][k]) < int'(e.key)) begin
            i = k;
          end
        end
        c = chain[tile][b][i];

        if (chunk[c].size() < CHUNK_ENTRIES) begin
          sorted_insert(c, e);
          return;
        end

        // Split a full chunk
        if (free_chunks == 0) begin
          early_flush(tile);
          continue;
        end
        splits++;
        n = allocate();
        if (int'(e.key) < lowest_key(c)) begin
          chunk[n].push_back(e);
        end else begin
          sorted_insert(c, e);
          while (chunk[c].size() > 5) begin
            chunk[n].push_front(chunk[c].pop_back());
          end
        end
        chain[tile][b].insert(i + 1, n);
        if (chain[tile][b].size() >= CUT_LENGTH && bucket_count[tile] < BUCKETS) begin
          cut(tile, b);
        end
        return;
      end
    endfunction

    function void resolve(int tile, int tag);
      entry_t empty;
      if (bucket_count[tile] == 0) begin
        empty = '0;
        emit(empty, 1'b1, partial[tile], tile, tag);
      end else begin
        for (int b = 0; b < bucket_count[tile]; b++) begin
          stream_bucket(tile, b, b == bucket_count[tile] - 1, partial[tile], tag);
        end
        bucket_count[tile] = 0;
      end
      partial[tile] = 1'b0;
    endfunction

  endclass

endpackage
