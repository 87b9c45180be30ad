// Client ingress FIFO

module wdb_ingress #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         scan_en,

  input  logic         valid,
  output logic         ready,
  input  logic [255:0] data,
  input  logic [31:0]  strb,
  input  logic [6:0]   slot,
  input  logic [2:0]   version,
  input  logic         sector,
  input  logic [2:0]   offset,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [31:0]  head_strb,
  output logic [6:0]   head_slot,
  output logic [2:0]   head_version,
  output logic         head_sector,
  output logic [2:0]   head_offset,
  output logic         head_malformed,
  input  logic         head_pop
);

  typedef struct packed {
    logic         malformed;
    logic [2:0]   offset;
    logic         sector;
    logic [2:0]   version;
    logic [6:0]   slot;
    logic [31:0]  strb;
    logic [255:0] data;
  } beat_t;

  localparam int PointerWidth = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int BeatWidth = $bits(beat_t);
  localparam int GateGroups = (BeatWidth + 63) / 64;

  beat_t                   incoming;
  beat_t                   entry [DEPTH];
  beat_t                   head;
  logic [7:0]              group_strobe;
  logic [7:0]              group_inside;
  logic [DEPTH-1:0]        occupied;
  logic [DEPTH-1:0]        occupied_next;
  logic [DEPTH-1:0]        occupied_grown;
  logic [DEPTH-1:0]        occupied_shrunk;
  logic [DEPTH-1:0]        load;
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic                    ready_register;
  logic                    accept;

  // Flag a beat with no strobe or with strobes past the sector end
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_strobe[g] = |strb[4*g +: 4];
  end

  assign group_inside = 8'hFF >> offset;
  assign incoming.malformed = ~(|strb) | (|(group_strobe & ~group_inside));
  assign incoming.offset = offset;
  assign incoming.sector = sector;
  assign incoming.version = version;
  assign incoming.slot = slot;
  assign incoming.strb = strb;
  assign incoming.data = data;

  // Load the entry at the write pointer through its clock gates
  // The gate enable is built from registers only, without the client's valid, so a free
  // entry may load a beat that is not accepted. Its occupied flag stays clear, and the next
  // accepted beat loads it again. The pop moves just the read pointer and the occupancy.
  assign accept = valid & ready_register;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [BeatWidth-1:0] bits;

    assign load[i] = ready_register & (write_pointer == PointerWidth'(i));
    assign entry[i] = bits;

    for (genvar g = 0; g < GateGroups; g++) begin : g_group
      localparam int Low = 64 * g;
      localparam int Width = (BeatWidth - Low < 64) ? BeatWidth - Low : 64;
      logic             group_clk;
      logic [Width-1:0] group_bits;

      wdb_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_bits <= incoming[Low +: Width];
      end

      assign bits[Low +: Width] = group_bits;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == PointerWidth'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= (read_pointer == PointerWidth'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Track occupancy as a thermometer code
  assign occupied_grown = {occupied[DEPTH-2:0], 1'b1};
  assign occupied_shrunk = {1'b0, occupied[DEPTH-1:1]};
  assign occupied_next = (accept == head_pop) ? occupied : (accept ? occupied_grown : occupied_shrunk);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      ready_register <= enable;
    end else begin
      occupied <= occupied_next;
      ready_register <= enable & ~occupied_next[DEPTH-1];
    end
  end

  // Hold ready low in every reset cycle
  assign ready = ready_register & ~reset;

  // Present the entry at the read pointer
  assign head = entry[read_pointer];
  assign head_valid = occupied[0];
  assign head_data = head.data;
  assign head_strb = head.strb;
  assign head_slot = head.slot;
  assign head_version = head.version;
  assign head_sector = head.sector;
  assign head_offset = head.offset;
  assign head_malformed = head.malformed;

endmodule
