// Shiraz-WDB reference model

package wdb_ref_model_pkg;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_RELEASING
  } slot_state_e;

  typedef enum logic [2:0] {
    RELEASE_NONE,
    RELEASE_LEGAL,
    RELEASE_NOT_OPEN,
    RELEASE_NOT_FULL,
    RELEASE_BUSY
  } release_result_e;

  // One merge or fill as the bench accepted it
  typedef struct {
    bit         is_fill;
    int         port;
    bit [6:0]   slot;
    bit [2:0]   version;
    bit         sector;
    bit [2:0]   offset;
    bit [255:0] data;
    bit [31:0]  strb;
    longint     not_before;
    longint     accept_cycle;
    int         id;
  } wdb_op_t;

  typedef struct {
    bit       valid;
    bit [6:0] slot;
    bit [2:0] version;
    bit [1:0] sector_valid;
    bit [1:0] sector_full;
  } wdb_status_t;

  typedef struct {
    bit       valid;
    bit [6:0] slot;
    bit [2:0] version;
  } wdb_release_t;

  // Legal release whose stream is still to be seen
  typedef struct {
    longint     request_cycle;
    int         channel;
    bit [6:0]   slot;
    bit [127:0] first_beat;
  } wdb_stream_t;

  typedef struct {
    bit [31:0] occupancy;
    bit [31:0] stale_count;
    bit [31:0] error_count;
    bit [31:0] error_cause;
    bit [31:0] error_cause_either;
  } wdb_counters_t;

  // ERROR_CAUSE clear in flight
  typedef struct {
    real      written;
    bit [3:0] bits;
    bit [3:0] pending;
    bit       lossy;
  } wdb_clear_t;

  function automatic bit beat_malformed(bit [31:0] strb, bit [2:0] offset);
    bit [63:0] wide;
    if (strb == 32'd0)
      return 1'b1;
    wide = {32'd0, strb};
    return (wide >> (32 - 4 * int'(offset))) != 64'd0;
  endfunction

  function automatic bit [31:0] shifted_strobe(bit [31:0] strb, bit [2:0] offset);
    return strb << (4 * int'(offset));
  endfunction

  function automatic bit [255:0] shifted_data(bit [255:0] data, bit [2:0] offset);
    return data << (32 * int'(offset));
  endfunction

  class wdb_ref_model;

    // Slot table and line contents
    slot_state_e state[2][64];
    bit [2:0]    version[2][64];
    bit [1:0]    valid[2][64];
    bit [1:0]    full[2][64];
    bit [63:0]   mask_row[2][64];
    bit [511:0]  line_data[2][64];

    // W results of the two previous cycles, for forwarding
    longint      history_cycle[2][2];
    bit          history_commit[2][2];
    bit [5:0]    history_line[2][2];
    bit [63:0]   history_row[2][2];

    // Release bookkeeping
    longint      last_lookup[2];
    longint      free_cycle[2][$];
    bit [5:0]    free_line[2][$];
    bit [127:0]  lane_beat[2][longint];
    wdb_stream_t streams[$];

    // Counters as the registers hold them
    bit [31:0]   stale_count;
    bit [31:0]   error_count;
    bit [3:0]    error_cause;
    int          occupancy[2];

    // ERROR_CAUSE clears in flight. A bit in cause_either may read set or clear, and error_cause holds it set.
    real         core_period;
    real         hclk_period;
    bit [3:0]    cause_either;
    real         cause_event_start[4];
    wdb_clear_t  clears[$];

    // Event totals for the run summary
    int          commits;
    int          stales;
    int          malformed_beats;
    int          status_words;
    int          legal_releases;
    int          illegal_releases;
    int          opens;

    function new(real core_period = 0.8333, real hclk_period = 2.0);
      this.core_period = core_period;
      this.hclk_period = hclk_period;
      for (int b = 0; b < 4; b++)
        cause_event_start[b] = -1.0e12;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < 2; p++) begin
        for (int line = 0; line < 64; line++) begin
          state[p][line] = SLOT_FREE;
          version[p][line] = 3'd0;
          valid[p][line] = 2'b00;
          full[p][line] = 2'b00;
        end
        for (int h = 0; h < 2; h++) begin
          history_cycle[p][h] = -100;
          history_commit[p][h] = 1'b0;
          history_line[p][h] = 6'd0;
          history_row[p][h] = 64'd0;
        end
        last_lookup[p] = -100;
        free_cycle[p].delete();
        free_line[p].delete();
        occupancy[p] = 0;
      end
      streams.delete();
      stale_count = 32'd0;
      error_count = 32'd0;
      error_cause = 4'd0;
      cause_either = 4'd0;
    endfunction

    // Drop the lane beats that a core reset cuts off
    function void drop_lane_beats_after(longint last_kept);
      for (int p = 0; p < 2; p++) begin
        longint keys[$];
        foreach (lane_beat[p][cycle])
          if (cycle > last_kept)
            keys.push_back(cycle);
        foreach (keys[i])
          lane_beat[p].delete(keys[i]);
      end
    endfunction

    function bit [127:0] expected_lanes(int p, longint cycle);
      if (lane_beat[p].exists(cycle))
        return lane_beat[p][cycle];
      return 128'd0;
    endfunction

    function bit stream_beat_due(int p, longint cycle);
      return lane_beat[p].exists(cycle);
    endfunction

    function void retire_lane_beats(longint cycle);
      for (int p = 0; p < 2; p++)
        if (lane_beat[p].exists(cycle))
          lane_beat[p].delete(cycle);
    endfunction

    function wdb_counters_t counters();
      wdb_counters_t value;
      value.occupancy = {8'd0, 8'(occupancy[0] + occupancy[1]), 1'b0, 7'(occupancy[1]), 1'b0, 7'(occupancy[0])};
      value.stale_count = stale_count;
      value.error_count = error_count;
      value.error_cause = {28'd0, error_cause};
      value.error_cause_either = {28'd0, cause_either};
      return value;
    endfunction

    // Clear bounds from the write's edge

    function real clear_start(real written);
      return written + 3.0 * core_period;
    endfunction

    function real clear_end(real written);
      return written + 4.0 * hclk_period + 6.0 * core_period;
    endfunction

    function real event_cleared_until(real written);
      return written + core_period;
    endfunction

    function real event_kept_from(real written);
      return written + 4.0 * hclk_period + 4.0 * core_period;
    endfunction

    function real read_clear_from(real written);
      return written + 15.0 * hclk_period;
    endfunction

    // Set a cause at the start of its event's cycle
    function void set_cause(int b, real event_start);
      error_cause[b] = 1'b1;
      cause_either[b] = 1'b0;
      cause_event_start[b] = event_start;
    endfunction

    // Queue a clear at the edge that completed its write
    function void clear_causes(real written, bit [3:0] bits, bit lossy);
      wdb_clear_t entry;
      if (bits == 4'd0)
        return;
      entry.written = written;
      entry.bits = bits;
      entry.pending = bits;
      entry.lossy = lossy;
      clears.push_back(entry);
    endfunction

    // Mark the clears written after this time that a reset may drop before they are applied
    function void make_clears_lossy(real after);
      foreach (clears[i])
        if (clears[i].written > after && clears[i].pending != 4'd0)
          clears[i].lossy = 1'b1;
    endfunction

    // Apply the clears that are due, and mark the bits that a clear in flight may already have cleared
    function void update_causes(real now);
      foreach (clears[i]) begin
        for (int b = 0; b < 4; b++) begin
          real written;
          written = clears[i].written;
          if (!clears[i].pending[b] || now < clear_start(written))
            continue;
          if (cause_event_start[b] >= event_kept_from(written)) begin
            clears[i].pending[b] = 1'b0;
            continue;
          end
          if (error_cause[b])
            cause_either[b] = 1'b1;
          if (now < clear_end(written))
            continue;
          clears[i].pending[b] = 1'b0;
          if (!clears[i].lossy && cause_event_start[b] <= event_cleared_until(written)) begin
            error_cause[b] = 1'b0;
            cause_either[b] = 1'b0;
          end
        end
      end
    endfunction

    // Find the bits that a read ending at this time must return clear
    function bit [3:0] causes_due_clear(real address_end);
      bit [3:0] due;
      due = 4'd0;
      foreach (clears[i])
        if (!clears[i].lossy && address_end >= read_clear_from(clears[i].written))
          for (int b = 0; b < 4; b++)
            if (clears[i].bits[b] && cause_event_start[b] <= event_cleared_until(clears[i].written))
              due[b] = 1'b1;
      return due;
    endfunction

    // Base mask row in W
    function bit [63:0] base_row(int p, bit [5:0] line, longint t);
      bit [63:0] row;
      for (int h = 0; h < 2; h++)
        if (history_cycle[p][h] == t - 1 && history_commit[p][h] && history_line[p][h] == line)
          return history_row[p][h];
      for (int h = 0; h < 2; h++)
        if (history_cycle[p][h] == t - 2 && history_commit[p][h] && history_line[p][h] == line)
          return history_row[p][h];
      row = mask_row[p][line];
      if (!valid[p][line][0])
        row[31:0] = 32'd0;
      if (!valid[p][line][1])
        row[63:32] = 32'd0;
      return row;
    endfunction

    // One core cycle t: W operations of both channels, then a release lookup, then frees
    function void step(longint t, bit op_valid[2], wdb_op_t op[2], wdb_release_t request,
                       output bit commit[2], output wdb_status_t status[2],
                       output release_result_e result, input real event_start = 0.0);
      bit        opens_slot[2];
      bit [63:0] new_row[2];
      bit [1:0]  new_valid[2];
      bit [1:0]  new_full[2];
      int        lookup_channel;
      bit [5:0]  lookup_line;

      // Decide each W operation on the entry as it is in cycle t
      for (int p = 0; p < 2; p++) begin
        bit [5:0]  line;
        bit        match;
        bit [63:0] base;
        bit [31:0] sector_bits;
        bit [31:0] base_half;
        commit[p] = 1'b0;
        opens_slot[p] = 1'b0;
        status[p] = '{default: '0};
        new_row[p] = 64'd0;
        new_valid[p] = 2'b00;
        new_full[p] = 2'b00;
        if (!op_valid[p])
          continue;
        line = op[p].slot[6:1];
        match = op[p].version == version[p][line];
        if (!op[p].is_fill && beat_malformed(op[p].strb, op[p].offset)) begin
          error_count = error_count + 1;
          set_cause(0, event_start);
          malformed_beats++;
        end else if (!op[p].is_fill && match && state[p][line] == SLOT_FREE) begin
          commit[p] = 1'b1;
          opens_slot[p] = 1'b1;
        end else if (match && state[p][line] == SLOT_OPEN) begin
          commit[p] = 1'b1;
        end else begin
          stale_count = stale_count + 1;
          stales++;
        end
        if (!commit[p])
          continue;
        commits++;
        base = opens_slot[p] ? 64'd0 : base_row(p, line, t);
        base_half = op[p].sector ? base[63:32] : base[31:0];
        sector_bits = op[p].is_fill ? 32'hffff_ffff : shifted_strobe(op[p].strb, op[p].offset);
        new_row[p] = base;
        if (op[p].sector)
          new_row[p][63:32] = base[63:32] | sector_bits;
        else
          new_row[p][31:0] = base[31:0] | sector_bits;
        new_valid[p] = (opens_slot[p] ? 2'b00 : valid[p][line]);
        new_full[p] = (opens_slot[p] ? 2'b00 : full[p][line]);
        new_valid[p][op[p].sector] = 1'b1;
        new_full[p][op[p].sector] = op[p].sector ? (&new_row[p][63:32]) : (&new_row[p][31:0]);

        // Write the data bytes
        begin
          bit [255:0] placed;
          bit [31:0]  enables;
          placed = op[p].is_fill ? op[p].data : shifted_data(op[p].data, op[p].offset);
          enables = op[p].is_fill ? ~base_half : sector_bits;
          for (int i = 0; i < 32; i++)
            if (enables[i])
              line_data[p][line][(256 * int'(op[p].sector)) + 8 * i +: 8] = placed[8 * i +: 8];
        end
      end

      // Look the release up on the same entries
      result = RELEASE_NONE;
      lookup_channel = int'(request.slot[0]);
      lookup_line = request.slot[6:1];
      if (request.valid) begin
        if (last_lookup[lookup_channel] >= t - 3) begin
          result = RELEASE_BUSY;
          set_cause(3, event_start);
        end else begin
          last_lookup[lookup_channel] = t;
          if (state[lookup_channel][lookup_line] != SLOT_OPEN ||
              version[lookup_channel][lookup_line] != request.version) begin
            result = RELEASE_NOT_OPEN;
            set_cause(1, event_start);
          end else if (full[lookup_channel][lookup_line] != 2'b11) begin
            result = RELEASE_NOT_FULL;
            set_cause(2, event_start);
          end else begin
            result = RELEASE_LEGAL;
          end
        end
        if (result == RELEASE_LEGAL)
          legal_releases++;
        else begin
          error_count = error_count + 1;
          illegal_releases++;
        end
      end

      // Update the entries written in W
      for (int p = 0; p < 2; p++) begin
        bit [5:0] line;
        history_cycle[p][1] = history_cycle[p][0];
        history_commit[p][1] = history_commit[p][0];
        history_line[p][1] = history_line[p][0];
        history_row[p][1] = history_row[p][0];
        history_cycle[p][0] = t;
        history_commit[p][0] = commit[p];
        history_line[p][0] = op_valid[p] ? op[p].slot[6:1] : 6'd0;
        history_row[p][0] = new_row[p];
        if (!commit[p])
          continue;
        line = op[p].slot[6:1];
        if (new_valid[p] != valid[p][line] || new_full[p] != full[p][line]) begin
          status[p].valid = 1'b1;
          status[p].slot = op[p].slot;
          status[p].version = version[p][line];
          status[p].sector_valid = new_valid[p];
          status[p].sector_full = new_full[p];
          status_words++;
        end
        if (opens_slot[p]) begin
          state[p][line] = SLOT_OPEN;
          occupancy[p]++;
          opens++;
        end
        valid[p][line] = new_valid[p];
        full[p][line] = new_full[p];
        mask_row[p][line] = new_row[p];
      end

      // Start the stream of a legal release; a W write in this cycle is streamed
      if (result == RELEASE_LEGAL) begin
        wdb_stream_t stream;
        state[lookup_channel][lookup_line] = SLOT_RELEASING;
        free_cycle[lookup_channel].push_back(t + 5);
        free_line[lookup_channel].push_back(lookup_line);
        for (int b = 0; b < 4; b++)
          lane_beat[lookup_channel][t + 6 + b] = line_data[lookup_channel][lookup_line][128 * b +: 128];
        stream.request_cycle = t - 1;
        stream.channel = lookup_channel;
        stream.slot = request.slot;
        stream.first_beat = line_data[lookup_channel][lookup_line][127:0];
        streams.push_back(stream);
      end

      // Free the lines whose last read is in this cycle
      for (int p = 0; p < 2; p++) begin
        while (free_cycle[p].size() > 0 && free_cycle[p][0] <= t) begin
          bit [5:0] line;
          line = free_line[p].pop_front();
          void'(free_cycle[p].pop_front());
          state[p][line] = SLOT_FREE;
          version[p][line] = version[p][line] + 3'd1;
          valid[p][line] = 2'b00;
          full[p][line] = 2'b00;
          occupancy[p]--;
        end
      end
    endfunction

  endclass

endpackage
