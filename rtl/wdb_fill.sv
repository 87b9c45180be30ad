// Fill buffer

module wdb_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         scan_en,

  input  logic         valid,
  output logic         ready,
  input  logic [6:0]   slot,
  input  logic [2:0]   version,
  input  logic         sector,
  input  logic [255:0] data,

  output logic         head_valid,
  output logic [6:0]   head_slot,
  output logic [2:0]   head_version,
  output logic         head_sector,
  output logic [255:0] head_data,
  input  logic         head_pop
);

  typedef struct packed {
    logic [6:0]   slot;
    logic [2:0]   version;
    logic         sector;
    logic [255:0] data;
  } fill_t;

  localparam int FillWidth = $bits(fill_t);
  localparam int GateGroups = (FillWidth + 63) / 64;

  fill_t      incoming;
  fill_t      entry [2];
  fill_t      head;
  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic [1:0] load;
  logic       write_pointer;
  logic       read_pointer;
  logic       ready_register;
  logic       accept;

  assign incoming.slot = slot;
  assign incoming.version = version;
  assign incoming.sector = sector;
  assign incoming.data = data;

  // Load the entry at the write pointer through its clock gates
  // As in the ingress FIFO, the gate enable leaves out valid, so a free entry may load a
  // fill that is not accepted.
  assign accept = valid & ready_register;
  assign load[0] = ready_register & ~write_pointer;
  assign load[1] = ready_register & write_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [FillWidth-1:0] bits;

    assign entry[i] = bits;

    for (genvar g = 0; g < GateGroups; g++) begin : g_group
      localparam int Low = 64 * g;
      localparam int Width = (FillWidth - Low < 64) ? FillWidth - Low : 64;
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
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_pop;
    end
  end

  // Track occupancy as a thermometer code
  assign occupied_next = (accept == head_pop) ? occupied : (accept ? {occupied[0], 1'b1} : {1'b0, occupied[1]});

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'b00;
      ready_register <= enable;
    end else begin
      occupied <= occupied_next;
      ready_register <= enable & ~occupied_next[1];
    end
  end

  // Hold ready low in every reset cycle
  assign ready = ready_register & ~reset;

  // Present the entry at the read pointer
  assign head = read_pointer ? entry[1] : entry[0];
  assign head_valid = occupied[0];
  assign head_slot = head.slot;
  assign head_version = head.version;
  assign head_sector = head.sector;
  assign head_data = head.data;

endmodule
