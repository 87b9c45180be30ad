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
  fill_t      head;
  fill_t      tail;
  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic       load_head;
  logic       load_tail;
  logic       ready_register;
  logic       accept;

  assign incoming.slot = slot;
  assign incoming.version = version;
  assign incoming.sector = sector;
  assign incoming.data = data;

  // Write the fill behind the last occupied entry
  assign load_head = valid & (head_pop ? (occupied[0] & ~occupied[1]) : ~occupied[0]);
  assign load_tail = valid & (head_pop ? occupied[1] : (occupied[0] & ~occupied[1]));

  always_ff @(posedge clk) begin
    if (head_pop & occupied[1]) begin
      head <= tail;
    end else if (load_head) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail) begin
      tail <= incoming;
    end
  end

  // Track occupancy as a thermometer code
  assign accept = valid & ready_register;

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

  // Present the head entry
  assign head_valid = occupied[0];
  assign head_slot = head.slot;
  assign head_version = head.version;
  assign head_sector = head.sector;
  assign head_data = head.data;

endmodule
