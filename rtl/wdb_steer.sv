// Commit arbiter and steering

module wdb_steer #(
  parameter int CHANNEL = 0
) (
  input  logic              clk,
  input  logic              reset,

  input  logic [3:0]        head_valid,
  input  logic [3:0][255:0] head_data,
  input  logic [3:0][31:0]  head_strb,
  input  logic [3:0][6:0]   head_slot,
  input  logic [3:0][2:0]   head_version,
  input  logic [3:0]        head_sector,
  input  logic [3:0][2:0]   head_offset,
  input  logic [3:0]        head_malformed,
  output logic [3:0]        head_pop,

  input  logic              fill_head_valid,
  input  logic [6:0]        fill_head_slot,
  input  logic [2:0]        fill_head_version,
  input  logic              fill_head_sector,
  input  logic [255:0]      fill_head_data,
  output logic              fill_head_pop,

  output logic              op_valid,
  output logic [1:0]        op_client,
  output logic              op_fill,
  output logic              op_malformed,
  output logic [5:0]        op_line,
  output logic [2:0]        op_version,
  output logic              op_sector,
  output logic [31:0]       op_strobe,
  output logic [255:0]      op_data
);

  localparam logic CHANNEL_BIT = CHANNEL[0];

  logic [3:0][5:0] head_line;
  logic [5:0]      fill_line;
  logic [4:0]      request;
  logic [4:0]      blocked;
  logic [4:0]      grant;
  logic            fill_grant;
  logic [4:0]      priority_mask;

  logic [255:0]    select_data;
  logic [31:0]     select_strobe;
  logic [5:0]      select_line;
  logic [2:0]      select_version;
  logic            select_sector;
  logic [2:0]      select_offset;
  logic            select_malformed;

  logic            shift_valid;
  logic [1:0]      shift_client;
  logic            shift_fill;
  logic            shift_malformed;
  logic [5:0]      shift_line;
  logic [2:0]      shift_version;
  logic            shift_sector;
  logic [2:0]      shift_offset;
  logic [31:0]     shift_strobe;
  logic [255:0]    shift_data;

  // Collect the heads that address this channel
  for (genvar i = 0; i < 4; i++) begin : g_request
    assign request[i] = head_valid[i] & (head_slot[i][0] == CHANNEL_BIT);
    assign head_line[i] = head_slot[i][6:1];
  end
  assign request[4] = fill_head_valid & (fill_head_slot[0] == CHANNEL_BIT);

  // Grant the first request at or after the pointer
  // Requester j goes before i when only j is at or after the pointer, or
  // when both are on the same side and j is lower. The order depends only
  // on the pointer register, which keeps the grant a few gates deep.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          if (j < i) begin
            blocked[i] = blocked[i] | (request[j] & (priority_mask[j] | ~priority_mask[i]));
          end else begin
            blocked[i] = blocked[i] | (request[j] & priority_mask[j] & ~priority_mask[i]);
          end
        end
      end
    end
  end

  assign grant = request & ~blocked;

  assign head_pop = grant[3:0];
  assign fill_head_pop = grant[4];
  assign fill_grant = grant[4];
  assign fill_line = fill_head_slot[6:1];

  // Move the pointer past the granted requester
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 5'b11111;
    end else if (|request) begin
      priority_mask <= grant[4] ? 5'b11111 : ~(grant | (grant - 5'd1));
    end
  end

  // Select the granted head
  always_comb begin
    select_data = fill_head_data & {256{fill_grant}};
    select_strobe = {32{fill_grant}};
    select_line = fill_line & {6{fill_grant}};
    select_version = fill_head_version & {3{fill_grant}};
    select_sector = fill_head_sector & fill_grant;
    select_offset = 3'd0;
    select_malformed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      select_data = select_data | (head_data[i] & {256{grant[i]}});
      select_strobe = select_strobe | (head_strb[i] & {32{grant[i]}});
      select_line = select_line | (head_line[i] & {6{grant[i]}});
      select_version = select_version | (head_version[i] & {3{grant[i]}});
      select_sector = select_sector | (head_sector[i] & grant[i]);
      select_offset = select_offset | (head_offset[i] & {3{grant[i]}});
      select_malformed = select_malformed | (head_malformed[i] & grant[i]);
    end
  end

  // Register the arbitration stage
  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= |request;
    end
  end

  always_ff @(posedge clk) begin
    shift_client <= {grant[3] | grant[2], grant[3] | grant[1]};
    shift_fill <= grant[4];
    shift_malformed <= select_malformed;
    shift_line <= select_line;
    shift_version <= select_version;
    shift_sector <= select_sector;
    shift_offset <= select_offset;
    shift_strobe <= select_strobe;
    shift_data <= select_data;
  end

  // Shift data and strobe to the word offset
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_client <= shift_client;
    op_fill <= shift_fill;
    op_malformed <= shift_malformed;
    op_line <= shift_line;
    op_version <= shift_version;
    op_sector <= shift_sector;
    op_strobe <= shift_strobe << {shift_offset, 2'b00};
    op_data <= shift_data << {shift_offset, 5'b00000};
  end

endmodule
