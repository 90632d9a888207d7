// Top register file on clk_cfg and the routing of partition accesses to their bridges
module top_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             access,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_wdata,
  input  logic             access_full_strobe,
  output logic             done,
  output logic             error,
  output logic [31:0]      read_data,
  output logic [3:0]       bridge_access,
  output logic             bridge_write,
  output logic [7:0]       bridge_address,
  output logic [15:0]      bridge_wdata,
  input  logic [3:0]       bridge_done,
  input  logic [3:0]       bridge_error,
  input  logic [3:0][15:0] bridge_read_data,
  input  logic [3:0]       channel_ready,
  output logic [3:0]       chan_en,
  output logic [3:0][12:0] bulk_delay,
  output logic [3:0]       restart,
  input  logic [3:0]       gap,
  input  logic [3:0]       window_valid
);

  localparam logic [31:0] ID_VALUE = 32'h4145_5130;
  localparam logic [12:0] DELAY_RESET = 13'd64;
  localparam logic [31:0] DELAY_MIN = 32'd17;
  localparam logic [31:0] DELAY_MAX = 32'd8191;

  // Address decode
  logic       top_region;
  logic       channel_region;
  logic [1:0] channel;
  logic       channel_unmapped;
  logic       is_id;
  logic       is_chan_en;
  logic       is_status;
  logic       is_delay;
  logic [1:0] delay_channel;
  logic       busy;
  logic       start;

  assign top_region = access_address[15:12] == 4'h0;
  assign channel_region = access_address[15:12] >= 4'h1 && access_address[15:12] <= 4'h4;
  assign channel = 2'(access_address[15:12] - 4'h1);
  assign channel_unmapped = access_address[11:10] != 2'b00;
  assign is_id = top_region && access_address[11:0] == 12'h000;
  assign is_chan_en = top_region && access_address[11:0] == 12'h004;
  assign is_status = top_region && access_address[11:0] == 12'h008;
  assign is_delay = top_region && access_address[11:4] == 8'h01;
  assign delay_channel = access_address[3:2];
  assign start = access && !done && !busy;

  // Top register reads
  logic [3:0]  gap_seen;
  logic [31:0] top_read_value;

  always_comb begin
    top_read_value = 32'd0;
    if (is_id) begin
      top_read_value = ID_VALUE;
    end else if (is_chan_en) begin
      top_read_value = {28'd0, chan_en};
    end else if (is_status) begin
      top_read_value = {20'd0, window_valid & chan_en, gap_seen, channel_ready};
    end else if (is_delay) begin
      top_read_value = {19'd0, bulk_delay[delay_channel]};
    end
  end

  // Writes outside the legal delay range store the nearest limit
  logic [12:0] delay_written;

  always_comb begin
    if (access_wdata < DELAY_MIN) begin
      delay_written = DELAY_MIN[12:0];
    end else if (access_wdata > DELAY_MAX) begin
      delay_written = DELAY_MAX[12:0];
    end else begin
      delay_written = access_wdata[12:0];
    end
  end

  // Access sequencing
  logic top_write;

  assign top_write = start && access_write && access_full_strobe && top_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
      bridge_access <= 4'd0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      if (busy) begin
        if (|(bridge_done & bridge_access)) begin
          busy <= 1'b0;
          done <= 1'b1;
          error <= |(bridge_error & bridge_access);
          if (|(bridge_error & bridge_access)) begin
            read_data <= 32'd0;
          end else begin
            read_data <= {16'd0, bridge_read_data[channel]};
          end
          bridge_access <= 4'd0;
        end
      end else if (start) begin
        if (access_write && !access_full_strobe) begin
          done <= 1'b1;
          error <= 1'b1;
          read_data <= 32'd0;
        end else if (top_region) begin
          done <= 1'b1;
          error <= !(is_id || is_chan_en || is_status || is_delay);
          read_data <= top_read_value;
        end else if (channel_region && channel_unmapped) begin
          done <= 1'b1;
          read_data <= 32'd0;
        end else if (channel_region) begin
          busy <= 1'b1;
          bridge_access <= 4'd1 << channel;
        end else begin
          done <= 1'b1;
          error <= 1'b1;
          read_data <= 32'd0;
        end
      end
    end
  end

  // Partition request fields, held by the bridge once it starts
  always_ff @(posedge clk) begin
    if (start) begin
      bridge_write <= access_write;
      bridge_address <= access_address[9:2];
      bridge_wdata <= access_wdata[15:0];
    end
  end

  // Channel configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      chan_en <= 4'd0;
      bulk_delay <= {4{DELAY_RESET}};
      restart <= 4'd0;
    end else begin
      restart <= 4'd0;
      if (top_write && is_chan_en) begin
        chan_en <= access_wdata[3:0];
        restart <= access_wdata[3:0] & ~chan_en;
      end
      if (top_write && is_delay) begin
        bulk_delay[delay_channel] <= delay_written;
        restart[delay_channel] <= 1'b1;
      end
    end
  end

  // A gap in the same cycle as a clearing write leaves its bit set
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_seen <= 4'd0;
    end else if (top_write && is_status) begin
      gap_seen <= (gap_seen & ~access_wdata[7:4]) | (gap & chan_en);
    end else begin
      gap_seen <= gap_seen | (gap & chan_en);
    end
  end

endmodule
