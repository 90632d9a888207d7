// Partition register file and target side of the four-phase register handshake.
// The request is synchronized into clk_rx, and the held address, data and
// direction are sampled only while it is high. A request is taken only after
// reg_req has been seen low since reset, so a request left over from before
// the reset cannot complete.
module chan_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        fifo_started,
  input  logic        fifo_error,
  input  logic [1:0]  mode,
  input  logic [15:0] update_count,
  output logic        chan_on,
  output logic        canc_on,
  output logic        adapt_on,
  output logic [3:0]  mu_mma,
  output logic [3:0]  mu_dd,
  output logic [3:0]  mu_canc,
  output logic [15:0] r_mma,
  output logic [15:0] release_count,
  output logic [15:0] dd_start
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_MU_MMA = 8'h01;
  localparam logic [7:0] ADDR_MU_DD = 8'h02;
  localparam logic [7:0] ADDR_MU_CANC = 8'h03;
  localparam logic [7:0] ADDR_R_MMA = 8'h04;
  localparam logic [7:0] ADDR_RELEASE = 8'h05;
  localparam logic [7:0] ADDR_DD_START = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_UPDATES = 8'h09;

  // Request synchronizer
  logic request;
  logic armed;
  logic take;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (request)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && request && !reg_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else if (take) begin
      reg_ack <= 1'b1;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end
  end

  // Register writes
  logic write_take;
  logic error_seen;

  assign write_take = take && reg_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_on <= 1'b1;
      canc_on <= 1'b1;
      adapt_on <= 1'b1;
      mu_mma <= 4'd3;
      mu_dd <= 4'd4;
      mu_canc <= 4'd2;
      r_mma <= 16'd8397;
      release_count <= 16'd1024;
      dd_start <= 16'd3072;
    end else if (write_take) begin
      case (reg_addr)
        ADDR_CTRL: begin
          chan_on <= reg_wdata[0];
          canc_on <= reg_wdata[1];
          adapt_on <= reg_wdata[2];
        end
        ADDR_MU_MMA: mu_mma <= reg_wdata[3:0];
        ADDR_MU_DD: mu_dd <= reg_wdata[3:0];
        ADDR_MU_CANC: mu_canc <= reg_wdata[3:0];
        ADDR_R_MMA: r_mma <= reg_wdata;
        ADDR_RELEASE: release_count <= reg_wdata;
        ADDR_DD_START: dd_start <= reg_wdata;
        default: ;
      endcase
    end
  end

  // A FIFO error in the cycle of a clearing write leaves the bit set, so no
  // error is ever lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_seen <= 1'b0;
    end else if (fifo_error) begin
      error_seen <= 1'b1;
    end else if (write_take && reg_addr == ADDR_STATUS && reg_wdata[1]) begin
      error_seen <= 1'b0;
    end
  end

  // Read data
  logic [15:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_value = {13'd0, adapt_on, canc_on, chan_on};
      ADDR_MU_MMA: read_value = {12'd0, mu_mma};
      ADDR_MU_DD: read_value = {12'd0, mu_dd};
      ADDR_MU_CANC: read_value = {12'd0, mu_canc};
      ADDR_R_MMA: read_value = r_mma;
      ADDR_RELEASE: read_value = release_count;
      ADDR_DD_START: read_value = dd_start;
      ADDR_STATUS: read_value = {10'd0, mode, 2'd0, error_seen, fifo_started};
      ADDR_UPDATES: read_value = update_count;
      default: read_value = 16'd0;
    endcase
  end

  // reg_rdata has no reset. The bridge can take it on an acknowledge that a channel
  // reset has already cleared, and it must then still hold the value that was read.
  always_ff @(posedge clk) begin
    if (take && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
