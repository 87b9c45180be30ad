// Slot table

module wdb_slot_table (
  input  logic        clk,
  input  logic        reset,

  input  logic [63:0] commit_select,
  output logic        commit_open,
  output logic        commit_free,
  output logic [2:0]  commit_version,
  output logic [1:0]  commit_valid,
  output logic [1:0]  commit_full,

  input  logic [63:0] release_select,
  output logic        release_open,
  output logic [2:0]  release_version,
  output logic        release_full,

  input  logic        mark_valid,
  input  logic [5:0]  mark_line,

  input  logic        writeback_valid,
  input  logic [5:0]  writeback_line,
  input  logic [1:0]  writeback_flags_valid,
  input  logic [1:0]  writeback_flags_full,
  input  logic        opening,

  input  logic        free_valid,
  input  logic [5:0]  free_line,

  output logic [6:0]  occupancy
);

  logic [63:0]      entry_open;
  logic [63:0]      entry_releasing;
  logic [63:0][2:0] entry_version;
  logic [63:0][1:0] entry_valid;
  logic [63:0][1:0] entry_full;

  logic [63:0]      entry_complete;
  logic [63:0]      writeback_hit;
  logic [63:0]      mark_hit;
  logic [63:0]      free_hit;

  // Read the entry of the operation in M
  // Both read ports take a one-hot line registered a stage earlier, so each
  // read is an AND-OR tree without a wide select fan-out.
  always_comb begin
    commit_open = 1'b0;
    commit_free = 1'b0;
    commit_version = 3'd0;
    commit_valid = 2'd0;
    commit_full = 2'd0;
    for (int i = 0; i < 64; i++) begin
      commit_open = commit_open | (commit_select[i] & entry_open[i]);
      commit_free = commit_free | (commit_select[i] & ~entry_open[i] & ~entry_releasing[i]);
      commit_version = commit_version | ({3{commit_select[i]}} & entry_version[i]);
      commit_valid = commit_valid | ({2{commit_select[i]}} & entry_valid[i]);
      commit_full = commit_full | ({2{commit_select[i]}} & entry_full[i]);
    end
  end

  // Read the entry of the release request
  for (genvar i = 0; i < 64; i++) begin : g_complete
    assign entry_complete[i] = &entry_full[i];
  end

  always_comb begin
    release_open = 1'b0;
    release_version = 3'd0;
    release_full = 1'b0;
    for (int i = 0; i < 64; i++) begin
      release_open = release_open | (release_select[i] & entry_open[i]);
      release_version = release_version | ({3{release_select[i]}} & entry_version[i]);
      release_full = release_full | (release_select[i] & entry_complete[i]);
    end
  end

  // Decode the lines written in this cycle
  for (genvar i = 0; i < 64; i++) begin : g_hit
    assign writeback_hit[i] = writeback_valid & (writeback_line == 6'(i));
    assign mark_hit[i] = mark_valid & (mark_line == 6'(i));
    assign free_hit[i] = free_valid & (free_line == 6'(i));
  end

  // Update state and flags
  // A commit is written back one edge after its W stage and a release
  // lookup is marked one edge after the lookup, so both readers bypass
  // those two writes. A free never meets a write-back or a mark of its
  // line, because that commit saw the slot releasing and that lookup found
  // it so. A write-back and a mark of one line in one cycle leave the slot
  // releasing with the flags of the commit.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_open <= '0;
      entry_releasing <= '0;
      entry_version <= '0;
      entry_valid <= '0;
      entry_full <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (free_hit[i]) begin
          entry_open[i] <= 1'b0;
          entry_releasing[i] <= 1'b0;
          entry_version[i] <= entry_version[i] + 3'd1;
          entry_valid[i] <= 2'b00;
          entry_full[i] <= 2'b00;
        end else begin
          if (mark_hit[i]) begin
            entry_open[i] <= 1'b0;
            entry_releasing[i] <= 1'b1;
          end else if (writeback_hit[i]) begin
            entry_open[i] <= 1'b1;
          end
          if (writeback_hit[i]) begin
            entry_valid[i] <= writeback_flags_valid;
            entry_full[i] <= writeback_flags_full;
          end
        end
      end
    end
  end

  // Count slots that are not free
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 7'd0;
    end else if (opening && !free_valid) begin
      occupancy <= occupancy + 7'd1;
    end else if (free_valid && !opening) begin
      occupancy <= occupancy - 7'd1;
    end
  end

endmodule
