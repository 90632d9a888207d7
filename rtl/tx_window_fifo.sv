// Transmit window FIFO from clk_tx to clk_rx, 16 entries with Gray pointers.
// The writer stores one entry per clk_tx cycle, and the reader starts once it
// sees a fill of 4 and then takes one entry every clk_rx cycle without looking
// at the empty flag, so the window latency is set once at the start. A full
// writer stops writing and holds drain high until it sees the FIFO empty. The
// reader then flags an error, discards what is left and starts again at 4.
module tx_window_fifo (
  input  logic       clk_tx,
  input  logic       rst_tx_n,
  input  logic [7:0] txw_sym,
  input  logic       txw_valid,
  input  logic       clk_rx,
  input  logic       rst_rx_n,
  input  logic       rx_reset,
  output logic [7:0] window_sym,
  output logic       window_valid,
  output logic       started,
  output logic       fifo_error
);

  localparam int unsigned DEPTH = 16;
  localparam int unsigned START_FILL = 4;

  // Resets of both sides
  logic tx_own_reset;
  logic tx_remote_reset;
  logic write_reset;
  logic rx_remote_reset;
  logic read_reset;

  reset_sync u_tx_own_reset (
    .clk     (clk_tx),
    .reset_n (rst_tx_n),
    .reset   (tx_own_reset)
  );

  reset_sync u_tx_remote_reset (
    .clk     (clk_tx),
    .reset_n (rst_rx_n),
    .reset   (tx_remote_reset)
  );

  reset_sync u_rx_remote_reset (
    .clk     (clk_rx),
    .reset_n (rst_tx_n),
    .reset   (rx_remote_reset)
  );

  assign write_reset = tx_own_reset | tx_remote_reset;
  assign read_reset = rx_reset | rx_remote_reset;

  // Storage
  logic [8:0] entries [DEPTH];

  // Write side. Full and empty are compared in Gray code, so the writer
  // needs no conversion of the read pointer.
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic       write_full;
  logic       write_empty;
  logic       drain;

  assign write_full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write_empty = write_gray == read_gray_seen;

  always_ff @(posedge clk_tx) begin
    if (!write_reset && !drain && !write_full) begin
      entries[write_pointer[3:0]] <= {txw_valid, txw_sym};
    end
  end

  always_ff @(posedge clk_tx) begin
    if (write_reset) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      drain <= 1'b0;
    end else if (drain) begin
      drain <= !write_empty;
    end else if (write_full) begin
      drain <= 1'b1;
    end else begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
    end
  end

  // Pointer and drain synchronizers
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic       drain_seen;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk      (clk_rx),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );

    sync_cell u_read_sync (
      .clk      (clk_tx),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  sync_cell u_drain_sync (
    .clk      (clk_rx),
    .data_in  (drain),
    .data_out (drain_seen)
  );

  // Read side. The seen write pointer is converted to binary in a stage of
  // its own, and the start test on the fill is registered too. Both only
  // delay the start by a fixed amount.
  logic [4:0] write_pointer_seen;
  logic [4:0] read_fill;
  logic       read_empty;
  logic       read_ready;
  logic       read_moved;
  logic       drain_before;
  logic       drain_rise;
  logic [4:0] read_pointer_next;

  always_ff @(posedge clk_rx) begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_pointer_seen[bit_index] <= ^(write_gray_seen >> bit_index);
    end
  end

  assign read_fill = write_pointer_seen - read_pointer;
  assign read_empty = write_pointer_seen == read_pointer;

  // The registered test is stale for one cycle after the pointer moves
  always_ff @(posedge clk_rx) begin
    read_ready <= read_fill >= 5'(START_FILL);
  end

  assign drain_rise = drain_seen && !drain_before;
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk_rx) begin
    if (read_reset) begin
      drain_before <= 1'b0;
    end else begin
      drain_before <= drain_seen;
    end
  end

  // An underflow leaves the pointer where it is, so the two sides never
  // disagree about which entries are in use.
  always_ff @(posedge clk_rx) begin
    if (read_reset) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      read_moved <= 1'b0;
      started <= 1'b0;
      fifo_error <= 1'b0;
      window_sym <= 8'd0;
      window_valid <= 1'b0;
    end else if (started) begin
      read_moved <= !(drain_rise || read_empty);
      if (drain_rise || read_empty) begin
        started <= 1'b0;
        fifo_error <= 1'b1;
        window_sym <= 8'd0;
        window_valid <= 1'b0;
      end else begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        fifo_error <= 1'b0;
        window_sym <= entries[read_pointer[3:0]][7:0];
        window_valid <= entries[read_pointer[3:0]][8];
      end
    end else begin
      fifo_error <= drain_rise;
      window_sym <= 8'd0;
      window_valid <= 1'b0;
      read_moved <= 1'b0;
      if (drain_seen) begin
        if (!read_empty) begin
          read_moved <= 1'b1;
          read_pointer <= read_pointer_next;
          read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
      end else if (read_ready && !read_moved) begin
        read_moved <= 1'b1;
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        started <= 1'b1;
        window_sym <= entries[read_pointer[3:0]][7:0];
        window_valid <= entries[read_pointer[3:0]][8];
      end
    end
  end

endmodule
