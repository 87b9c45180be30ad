// Fill buffer

module wdb_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,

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

  fill_t      incoming;
  fill_t      entry [2];
  fill_t      head;
  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic [1:0] write;
  logic       write_pointer;
  logic       read_pointer;
  logic       ready_register;
  logic       accept;

  assign incoming.slot = slot;
  assign incoming.version = version;
  assign incoming.sector = sector;
  assign incoming.data = data;

  // Write an accepted fill into the entry at the write pointer
  // The write enables depend on valid and registers only. The pop moves just the
  // read pointer and the occupancy, so the late grant does not fan out to the data bits.
  assign accept = valid & ready_register;
  assign write[0] = accept & ~write_pointer;
  assign write[1] = accept & write_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write[i]) begin
        entry[i] <= incoming;
      end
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
