package agg_model_pkg;

  localparam int OPEN_GROUPS = 2;
  localparam int ROWS = 8;
  localparam int TILES = 8;
  localparam int STREAMS = 2;
  localparam int SLOTS = 4;
  localparam int CREDITS = 9;
  localparam int LATENCY = 13;

  localparam bit [7:0] OP_SET_MASK = 8'h01;
  localparam bit [7:0] OP_SET_LIMIT = 8'h02;
  localparam bit [7:0] OP_FLUSH = 8'h03;

  localparam bit [15:0] STATUS_OK = 16'd0;
  localparam bit [15:0] STATUS_ZERO_LIMIT = 16'd1;
  localparam bit [15:0] STATUS_UNKNOWN = 16'd2;

  localparam bit [15:0] RESET_MASK = 16'hFFFF;
  localparam int RESET_LIMIT = 65535;

  // kind 0 group, 1 reply; limit and mask are those in force when the entry left
  typedef struct {
    bit kind;
    bit [63:0] data;
    int limit;
    bit [15:0] mask;
  } agg_entry_t;

  typedef struct {
    bit [15:0] key;
    bit [31:0] sum;
    int count;
  } agg_piece_t;

  function automatic bit [63:0] group_data(bit [15:0] key, int count, bit [31:0] sum);
    bit [15:0] count_field;
    count_field = count[15:0];
    return {key, count_field, sum};
  endfunction

  function automatic bit [63:0] reply_data(bit [7:0] opcode, bit [7:0] tag, bit [15:0] status,
                                           bit [15:0] operand);
    return {opcode, tag, status, 16'h0000, operand};
  endfunction

  function automatic string entry_text(bit kind, bit [63:0] data);
    if (kind) begin
      return $sformatf("reply op %02h tag %02h status %0d operand %04h", data[63:56], data[55:48],
                       data[47:32], data[15:0]);
    end
    return $sformatf("group key %04h count %0d sum %08h", data[63:48], data[47:32], data[31:0]);
  endfunction

  // egress stream that carries a tile's entries at the top
  function automatic int stream_of_tile(int tile);
    return (tile % 4) < 2 ? 0 : 1;
  endfunction

  class agg_tile_model;

    int tile;
    bit [15:0] key_mask;
    int count_limit;

    bit group_used[OPEN_GROUPS];
    bit [15:0] group_key[OPEN_GROUPS];
    bit [31:0] group_sum[OPEN_GROUPS];
    int group_count[OPEN_GROUPS];
    longint group_last_use[OPEN_GROUPS];
    longint use_clock;

    agg_entry_t expected[$];

    longint blocks;
    longint packets;
    longint groups_out;
    longint replies_out;

    function new(int tile = 0);
      this.tile = tile;
      reset();
    endfunction

    function void reset();
      key_mask = RESET_MASK;
      count_limit = RESET_LIMIT;
      for (int g = 0; g < OPEN_GROUPS; g++) begin
        group_used[g] = 0;
        group_key[g] = 0;
        group_sum[g] = 0;
        group_count[g] = 0;
        group_last_use[g] = 0;
      end
      use_clock = 0;
      expected.delete();
    endfunction

    function void clear_statistics();
      blocks = 0;
      packets = 0;
      groups_out = 0;
      replies_out = 0;
    endfunction

    function void depart(bit [15:0] key, int count, bit [31:0] sum);
      agg_entry_t entry;
      entry.kind = 0;
      entry.data = group_data(key, count, sum);
      entry.limit = count_limit;
      entry.mask = key_mask;
      expected.push_back(entry);
      groups_out++;
    endfunction

    function void reply(bit [7:0] opcode, bit [7:0] tag, bit [15:0] status, bit [15:0] operand);
      agg_entry_t entry;
      entry.kind = 1;
      entry.data = reply_data(opcode, tag, status, operand);
      entry.limit = count_limit;
      entry.mask = key_mask;
      expected.push_back(entry);
      replies_out++;
    endfunction

    function void touch(int g);
      use_clock++;
      group_last_use[g] = use_clock;
    endfunction

    // every open group leaves in index order
    function void flush_groups();
      for (int g = 0; g < OPEN_GROUPS; g++) begin
        if (group_used[g]) begin
          depart(group_key[g], group_count[g], group_sum[g]);
          group_used[g] = 0;
        end
      end
    endfunction

    // bitonic network; equal sort keys never swap
    static function void sort_rows(ref bit [16:0] sort_key[ROWS], ref bit [15:0] value[ROWS]);
      int distance[6] = '{1, 2, 1, 4, 2, 1};
      int direction_bit[6] = '{1, 2, 2, 0, 0, 0};
      for (int layer = 0; layer < 6; layer++) begin
        int j;
        j = distance[layer];
        for (int i = 0; i < ROWS; i++) begin
          int l;
          bit descending;
          bit swap;
          if ((i & j) != 0) continue;
          l = i ^ j;
          descending = direction_bit[layer] != 0 && ((i >> direction_bit[layer]) & 1) != 0;
          swap = descending ? (sort_key[i] < sort_key[l]) : (sort_key[i] > sort_key[l]);
          if (swap) begin
            bit [16:0] key_swap;
            bit [15:0] value_swap;
            key_swap = sort_key[i];
            sort_key[i] = sort_key[l];
            sort_key[l] = key_swap;
            value_swap = value[i];
            value[i] = value[l];
            value[l] = value_swap;
          end
        end
      end
    endfunction

    // runs of equal valid keys, cut every limit rows
    static function void cut_pieces(ref bit [16:0] sort_key[ROWS], ref bit [15:0] value[ROWS],
                                    input int limit, ref agg_piece_t pieces[$]);
      int position;
      int last;
      pieces.delete();
      position = 0;
      for (int r = 0; r < ROWS; r++) begin
        agg_piece_t piece;
        if (sort_key[r][16]) break;
        if (r > 0 && sort_key[r] != sort_key[r - 1]) position = 0;
        if (position % limit == 0) begin
          piece.key = sort_key[r][15:0];
          piece.sum = 0;
          piece.count = 0;
          pieces.push_back(piece);
        end
        last = pieces.size() - 1;
        pieces[last].sum += 32'(value[r]);
        pieces[last].count++;
        position++;
      end
    endfunction

    function void apply_data(bit [7:0] row_valid, bit [255:0] data);
      bit [16:0] sort_key[ROWS];
      bit [15:0] value[ROWS];
      agg_piece_t pieces[$];
      int target[$];
      bit is_hit[$];
      bit hit_at_start[OPEN_GROUPS];
      int candidates[$];
      int next_candidate;

      blocks++;

      // mask and sort
      for (int r = 0; r < ROWS; r++) begin
        sort_key[r] = {~row_valid[r], data[32 * r + 16 +: 16] & key_mask};
        value[r] = data[32 * r +: 16];
      end
      sort_rows(sort_key, value);
      cut_pieces(sort_key, value, count_limit, pieces);

      // match against the groups at the start of the block
      for (int g = 0; g < OPEN_GROUPS; g++) begin
        hit_at_start[g] = 0;
      end
      foreach (pieces[p]) begin
        target.push_back(-1);
        is_hit.push_back(0);
        if (pieces[p].count == count_limit) continue;
        for (int g = 0; g < OPEN_GROUPS; g++) begin
          if (group_used[g] && group_key[g] == pieces[p].key) begin
            target[p] = g;
            is_hit[p] = 1;
            hit_at_start[g] = 1;
          end
        end
      end

      // candidates: free groups by index, then unhit groups least recent first
      for (int g = 0; g < OPEN_GROUPS; g++) begin
        if (!group_used[g]) candidates.push_back(g);
      end
      begin
        int unhit[$];
        for (int g = 0; g < OPEN_GROUPS; g++) begin
          if (group_used[g] && !hit_at_start[g]) unhit.push_back(g);
        end
        unhit.sort() with (group_last_use[item]);
        foreach (unhit[u]) candidates.push_back(unhit[u]);
      end
      next_candidate = 0;
      foreach (pieces[p]) begin
        if (pieces[p].count == count_limit || is_hit[p]) continue;
        if (next_candidate < candidates.size()) begin
          target[p] = candidates[next_candidate];
          next_candidate++;
        end
      end

      // apply in piece order, at most one departure each
      foreach (pieces[p]) begin
        int g;
        g = target[p];
        if (pieces[p].count == count_limit) begin
          depart(pieces[p].key, pieces[p].count, pieces[p].sum);
        end else if (is_hit[p]) begin
          int total;
          total = group_count[g] + pieces[p].count;
          if (total < count_limit) begin
            group_sum[g] += pieces[p].sum;
            group_count[g] = total;
          end else if (total == count_limit) begin
            depart(group_key[g], total, group_sum[g] + pieces[p].sum);
            group_used[g] = 0;
          end else begin
            depart(group_key[g], group_count[g], group_sum[g]);
            group_sum[g] = pieces[p].sum;
            group_count[g] = pieces[p].count;
          end
          touch(g);
        end else if (g >= 0) begin
          if (group_used[g]) begin
            depart(group_key[g], group_count[g], group_sum[g]);
          end
          group_used[g] = 1;
          group_key[g] = pieces[p].key;
          group_sum[g] = pieces[p].sum;
          group_count[g] = pieces[p].count;
          touch(g);
        end else begin
          depart(pieces[p].key, pieces[p].count, pieces[p].sum);
        end
      end
    endfunction

    function void apply_packet(bit [31:0] row0);
      bit [7:0] opcode;
      bit [7:0] tag;
      bit [15:0] operand;
      opcode = row0[31:24];
      tag = row0[23:16];
      operand = row0[15:0];
      packets++;
      case (opcode)
        OP_SET_MASK: begin
          flush_groups();
          key_mask = operand;
          reply(opcode, tag, STATUS_OK, operand);
        end
        OP_SET_LIMIT: begin
          if (operand == 0) begin
            reply(opcode, tag, STATUS_ZERO_LIMIT, operand);
          end else begin
            flush_groups();
            count_limit = int'(operand);
            reply(opcode, tag, STATUS_OK, operand);
          end
        end
        OP_FLUSH: begin
          flush_groups();
          reply(opcode, tag, STATUS_OK, operand);
        end
        default: begin
          reply(opcode, tag, STATUS_UNKNOWN, operand);
        end
      endcase
    endfunction

    function void apply_block(bit cfg, bit [7:0] row_valid, bit [255:0] data);
      if (cfg) apply_packet(data[31:0]);
      else apply_data(row_valid, data);
    endfunction

    function int pending();
      return expected.size();
    endfunction

    function int open_count();
      int n;
      n = 0;
      for (int g = 0; g < OPEN_GROUPS; g++) begin
        if (group_used[g]) n++;
      end
      return n;
    endfunction

    // compares one egress entry with the next expected one; empty string when it matches
    function string check_entry(bit kind, bit [63:0] data);
      agg_entry_t entry;
      if (expected.size() == 0) begin
        return $sformatf("tile %0d unexpected %s", tile, entry_text(kind, data));
      end
      entry = expected.pop_front();
      if (entry.kind != kind || entry.data != data) begin
        return $sformatf("tile %0d expected %s got %s", tile, entry_text(entry.kind, entry.data),
                         entry_text(kind, data));
      end
      if (!kind) begin
        if (data[47:32] == 0 || int'(data[47:32]) > entry.limit) begin
          return $sformatf("tile %0d group count %0d outside 1 to limit %0d", tile, data[47:32],
                           entry.limit);
        end
        if ((data[63:48] & ~entry.mask) != 0) begin
          return $sformatf("tile %0d group key %04h carries bits outside mask %04h", tile,
                           data[63:48], entry.mask);
        end
      end
      return "";
    endfunction

  endclass

  // eight tiles; each egress stream is the union of its tiles' sequences in any interleaving
  class agg_top_model;

    agg_tile_model tiles[TILES];

    function new();
      for (int k = 0; k < TILES; k++) begin
        tiles[k] = new(k);
      end
    endfunction

    function void reset();
      for (int k = 0; k < TILES; k++) begin
        tiles[k].reset();
      end
    endfunction

    function void apply_block(int stream, bit cfg, bit [7:0] row_valid, bit [255:0] data);
      tiles[stream].apply_block(cfg, row_valid, data);
    endfunction

    function string check_entry(int egress_stream, int tile, bit kind, bit [63:0] data);
      if (tile < 0 || tile >= TILES) begin
        return $sformatf("egress %0d entry from tile %0d", egress_stream, tile);
      end
      if (stream_of_tile(tile) != egress_stream) begin
        return $sformatf("egress %0d carries an entry of tile %0d", egress_stream, tile);
      end
      return tiles[tile].check_entry(kind, data);
    endfunction

    function int pending(int egress_stream);
      int n;
      n = 0;
      for (int k = 0; k < TILES; k++) begin
        if (stream_of_tile(k) == egress_stream) n += tiles[k].pending();
      end
      return n;
    endfunction

  endclass

endpackage
