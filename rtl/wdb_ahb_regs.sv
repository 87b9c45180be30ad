// AHB-Lite register block

module wdb_ahb_regs (
  input  logic         hclk,
  input  logic         reset,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  output logic [4:0]   control,
  input  logic [6:0]   occupancy0,
  input  logic [6:0]   occupancy1,
  input  logic [7:0]   occupancy_total,
  input  logic [31:0]  stale_count,
  input  logic [31:0]  error_count,
  input  logic [3:0]   error_cause,

  input  logic         round_end,
  output logic [3:0]   cause_clear_sent
);

  localparam logic [11:2] ADDRESS_CONTROL = 10'h000;
  localparam logic [11:2] ADDRESS_OCCUPANCY = 10'h001;
  localparam logic [11:2] ADDRESS_STALE_COUNT = 10'h002;
  localparam logic [11:2] ADDRESS_ERROR_COUNT = 10'h003;
  localparam logic [11:2] ADDRESS_ERROR_CAUSE = 10'h004;

  logic        data_pending;
  logic        data_write;
  logic [11:2] data_address;
  logic        write_control;
  logic        write_cause;
  logic [3:0]  cause_clear_write;
  logic [3:0]  cause_clear_collect;
  logic [4:0]  control_current;
  logic [11:2] read_address;
  logic        read_request;
  logic [31:0] read_value;
  logic        unused_bus_bits;

  // Treat every size as a word access, and ignore bus bits that no register decodes
  assign unused_bus_bits = ^{haddr[1:0], htrans[0], hsize, hwdata[31:5]};

  // Capture the address phase in every cycle, in reset too
  always_ff @(posedge hclk) begin
    if (hready) begin
      data_pending <= hsel & htrans[1];
      data_write <= hwrite;
      data_address <= haddr[11:2];
    end
  end

  // Hold a captured data phase until the registers leave reset
  assign hreadyout = ~(data_pending & reset);
  assign hresp = 1'b0;

  // Write CONTROL when its data phase completes
  assign write_control = data_pending & data_write & ~reset & (data_address == ADDRESS_CONTROL);

  always_ff @(posedge hclk) begin
    if (reset) begin
      control <= 5'h1F;
    end else if (write_control) begin
      control <= hwdata[4:0];
    end
  end

  // Collect ERROR_CAUSE clears (write one to clear) and send them with the next snapshot request.
  // The sent bits change only on the edge on which the request toggles, or on an hclk reset.
  assign write_cause = data_pending & data_write & ~reset & (data_address == ADDRESS_ERROR_CAUSE);
  assign cause_clear_write = write_cause ? hwdata[3:0] : 4'd0;

  always_ff @(posedge hclk) begin
    if (reset) begin
      cause_clear_collect <= 4'd0;
      cause_clear_sent <= 4'd0;
    end else if (round_end) begin
      cause_clear_collect <= 4'd0;
      cause_clear_sent <= cause_clear_collect | cause_clear_write;
    end else begin
      cause_clear_collect <= cause_clear_collect | cause_clear_write;
    end
  end

  // Forward a CONTROL write to a read in the next address phase
  assign control_current = write_control ? hwdata[4:0] : control;

  // Read at the end of the address phase, and again in every held cycle
  assign read_address = hready ? haddr[11:2] : data_address;
  assign read_request = hready ? (hsel & htrans[1] & ~hwrite) : (data_pending & ~data_write);

  always_comb begin
    case (read_address)
      ADDRESS_CONTROL: read_value = {27'd0, control_current};
      ADDRESS_OCCUPANCY: read_value = {8'd0, occupancy_total, 1'b0, occupancy1, 1'b0, occupancy0};
      ADDRESS_STALE_COUNT: read_value = stale_count;
      ADDRESS_ERROR_COUNT: read_value = error_count;
      ADDRESS_ERROR_CAUSE: read_value = {28'd0, error_cause};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    hrdata <= read_request ? read_value : 32'd0;
  end

endmodule
