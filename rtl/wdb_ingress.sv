// Client ingress FIFO

module wdb_ingress #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,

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

  beat_t            incoming;
  beat_t            entry [DEPTH];
  beat_t            head;
  logic [7:0]       group_strobe;
  logic [7:0]       group_inside;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] occupied_grown;
  logic [DEPTH-1:0] occupied_shrunk;
  logic [DEPTH+1:0] occupied_bounded;
  logic [DEPTH-2:0] shift;
  logic [DEPTH-1:0] load;
  logic             ready_register;
  logic             accept;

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

  // Bound the occupancy with a full entry below and an empty one above
  assign occupied_bounded = {1'b0, occupied, 1'b1};

  // Shift toward the head on a pop and write the beat behind the last occupied entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign load[i] = valid & (head_pop ? (occupied_bounded[i+1] & ~occupied_bounded[i+2]) : (occupied_bounded[i] & ~occupied_bounded[i+1]));

    if (i < DEPTH - 1) begin : g_inner
      assign shift[i] = head_pop & occupied_bounded[i+2];

      always_ff @(posedge clk) begin
        if (shift[i]) begin
          entry[i] <= entry[i+1];
        end else if (load[i]) begin
          entry[i] <= incoming;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry[i] <= incoming;
        end
      end
    end
  end

  // Track occupancy as a thermometer code
  assign accept = valid & ready_register;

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

  // Present the head entry
  assign head = entry[0];
  assign head_valid = occupied[0];
  assign head_data = head.data;
  assign head_strb = head.strb;
  assign head_slot = head.slot;
  assign head_version = head.version;
  assign head_sector = head.sector;
  assign head_offset = head.offset;
  assign head_malformed = head.malformed;

endmodule
