// AXI4-Lite slave, one transfer at a time, writes taken ahead of reads
module axi_lite_slave (
  input  logic        clk,
  input  logic        reset,
  // Address bits [1:0] are ignored by definition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic        access_full_strobe,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  slave_state_t state;

  // Transfer fields
  always_ff @(posedge clk) begin
    if (state == WRITE_TAKE) begin
      access_address <= {s_axi_awaddr[15:2], 2'b00};
      access_wdata <= s_axi_wdata;
      access_full_strobe <= &s_axi_wstrb;
    end else if (state == READ_TAKE) begin
      access_address <= {s_axi_araddr[15:2], 2'b00};
    end
  end

  // Ready outputs are high for exactly the handshake cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
      access <= 1'b0;
      access_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_TAKE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_TAKE;
          end
        end

        WRITE_TAKE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          access <= 1'b1;
          access_write <= 1'b1;
          state <= ACCESS;
        end

        READ_TAKE: begin
          s_axi_arready <= 1'b0;
          access <= 1'b1;
          access_write <= 1'b0;
          state <= ACCESS;
        end

        ACCESS: begin
          if (done) begin
            access <= 1'b0;
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= error ? RESP_SLVERR : RESP_OKAY;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= error ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= read_data;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
