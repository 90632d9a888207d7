// Register bridge from clk_cfg to one partition over the four-phase reg_ handshake.
// The request is raised a cycle after the held address, data and direction,
// and lowered once the synchronized acknowledge is seen. After a reset of
// either side or a time-out the bridge is stale and answers SLVERR at once
// until it sees reg_req and reg_ack both low. On a time-out reg_req stays
// high until reg_ack rises or reg_ready falls, so a late acknowledge can never
// complete the next access.
module reg_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        done,
  output logic        error,
  output logic [15:0] read_data,
  output logic        ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_ready,
  input  logic [15:0] reg_rdata
);

  localparam logic [7:0] TIMEOUT_LAST = 8'd255;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    REQUEST,
    HOLD
  } bridge_state_t;

  bridge_state_t state;
  logic          stale;
  logic          start;
  logic [7:0]    wait_count;
  logic          ack_seen;

  // Synchronizers

  sync_cell u_ack_sync (
    .clk      (clk),
    .data_in  (reg_ack),
    .data_out (ack_seen)
  );

  sync_cell u_ready_sync (
    .clk      (clk),
    .data_in  (reg_ready),
    .data_out (ready)
  );

  // Held request fields, no reset
  always_ff @(posedge clk) begin
    if (state == IDLE && start && !ack_seen) begin
      reg_write <= access_write;
      reg_addr <= access_address;
      reg_wdata <= access_wdata;
    end
  end

  // Handshake
  assign start = access && !done && ready && !stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      reg_req <= 1'b0;
      stale <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      wait_count <= 8'd0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      case (state)
        IDLE: begin
          if (!ack_seen) begin
            stale <= 1'b0;
          end
          if (access && !done && (!ready || stale)) begin
            done <= 1'b1;
            error <= 1'b1;
          end else if (start && ack_seen) begin
            // The last access's acknowledge has not fallen yet. Wait for it
            // within the same time-out.
            wait_count <= wait_count + 8'd1;
            if (wait_count == TIMEOUT_LAST) begin
              done <= 1'b1;
              error <= 1'b1;
              stale <= 1'b1;
              wait_count <= 8'd0;
            end
          end else if (start) begin
            state <= SETUP;
            wait_count <= 8'd0;
          end else begin
            wait_count <= 8'd0;
          end
        end

        SETUP: begin
          reg_req <= 1'b1;
          state <= REQUEST;
        end

        REQUEST: begin
          wait_count <= wait_count + 8'd1;
          if (ack_seen) begin
            reg_req <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
            wait_count <= 8'd0;
          end else if (!ready) begin
            reg_req <= 1'b0;
            done <= 1'b1;
            error <= 1'b1;
            stale <= 1'b1;
            state <= IDLE;
            wait_count <= 8'd0;
          end else if (wait_count == TIMEOUT_LAST) begin
            done <= 1'b1;
            error <= 1'b1;
            stale <= 1'b1;
            state <= HOLD;
            wait_count <= 8'd0;
          end
        end

        HOLD: begin
          if (access && !done) begin
            done <= 1'b1;
            error <= 1'b1;
          end
          if (ack_seen || !ready) begin
            reg_req <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data is stable while reg_ack is high
  always_ff @(posedge clk) begin
    if (state == REQUEST && ack_seen) begin
      read_data <= reg_rdata;
    end
  end

endmodule
