// Transmit history of one channel: 8,192 symbols in four 256 x 64 SRAMs.
// Eight symbols are packed per word and written in slot 0 of an 8-cycle
// frame. The word at the write word minus the coarse delay is read in slot 4,
// unpacked one symbol per cycle and passed through a 0 to 7 stage fine delay,
// so txw_sym(n) = port symbol (n - D) with D = 8 * coarse + fine + 9.
module tx_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        restart,
  input  logic [12:0] bulk_delay,
  input  logic [7:0]  port_sym,
  input  logic        port_valid,
  output logic [7:0]  txw_sym,
  output logic        txw_valid
);

  // Fixed part of the delay: port register, spine stage, pack, SRAM read,
  // unpack and output register.
  localparam logic [12:0] FIXED_DELAY = 13'd9;
  localparam logic [12:0] VALID_LEAD = 13'd4;

  // Spine stage
  logic [7:0] history_sym;
  logic       history_valid;

  always_ff @(posedge clk) begin
    history_sym <= port_sym;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= port_valid;
    end
  end

  // Delay settings
  logic [12:0] delay_offset;
  logic [12:0] valid_threshold;
  logic [9:0]  coarse_delay;
  logic [2:0]  fine_delay;

  always_ff @(posedge clk) begin
    delay_offset <= bulk_delay - FIXED_DELAY;
    valid_threshold <= bulk_delay - VALID_LEAD;
  end

  assign coarse_delay = delay_offset[12:3];
  assign fine_delay = delay_offset[2:0];

  // Frame slot, one-hot so that every slot decode is a flop. The word counter
  // moves once a frame, so its upper half takes a carry registered earlier in
  // the frame.
  logic [7:0] slot;
  logic [9:0] write_word;
  logic       write_low_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 8'd1;
      write_word <= 10'd0;
      write_low_full <= 1'b0;
    end else begin
      slot <= {slot[6:0], slot[7]};
      write_low_full <= write_word[4:0] == 5'h1f;
      if (slot[0]) begin
        write_word[4:0] <= write_word[4:0] + 5'd1;
        if (write_low_full) begin
          write_word[9:5] <= write_word[9:5] + 5'd1;
        end
      end
    end
  end

  // Read word, subtracted in two halves over slots 1 and 2 so that it is
  // ready for the read set up in slot 3
  logic [5:0] read_low_difference;
  logic [4:0] write_high;
  logic [4:0] coarse_high;
  logic [9:0] read_word;

  always_ff @(posedge clk) begin
    read_low_difference <= {1'b0, write_word[4:0]} - {1'b0, coarse_delay[4:0]};
    write_high <= write_word[9:5];
    coarse_high <= coarse_delay[9:5];
    read_word[4:0] <= read_low_difference[4:0];
    read_word[9:5] <= write_high - coarse_high - {4'd0, read_low_difference[5]};
  end

  // Word packing
  logic [63:0] pack;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (slot[lane]) begin
        pack[lane * 8 +: 8] <= history_sym;
      end
    end
  end

  // SRAM control, registered one cycle ahead of its slot
  logic [3:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [1:0]  read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 4'd0;
      ram_write <= 1'b0;
      ram_address <= 8'd0;
      read_bank <= 2'd0;
    end else if (slot[7]) begin
      ram_enable <= 4'd1 << write_word[9:8];
      ram_write <= 1'b1;
      ram_address <= write_word[7:0];
    end else if (slot[3]) begin
      ram_enable <= 4'd1 << read_word[9:8];
      ram_write <= 1'b0;
      ram_address <= read_word[7:0];
      read_bank <= read_word[9:8];
    end else begin
      ram_enable <= 4'd0;
      ram_write <= 1'b0;
    end
  end

  // SRAMs
  logic [63:0] read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_ram
    history_ram u_ram (
      .clk          (clk),
      .chip_enable  (ram_enable[bank]),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (pack),
      .read_data    (read_data[bank])
    );
  end

  // Unpacking
  logic [63:0] unpack;

  always_ff @(posedge clk) begin
    if (slot[5]) begin
      unpack <= read_data[read_bank];
    end else begin
      unpack <= {8'd0, unpack[63:8]};
    end
  end

  // Fine delay
  logic [7:0] delay_line [7];
  logic [7:0] delayed_sym;

  always_ff @(posedge clk) begin
    delay_line[0] <= unpack[7:0];
    for (int stage = 1; stage < 7; stage++) begin
      delay_line[stage] <= delay_line[stage - 1];
    end
  end

  assign delayed_sym = (fine_delay == 3'd0) ? unpack[7:0] : delay_line[fine_delay - 3'd1];

  // Window valid: count symbols written since the last gap or restart. The
  // count is split in three parts with registered carries, and the window is
  // ready from the cycle after the count passes the threshold.
  logic [3:0] count_low;
  logic [3:0] count_middle;
  logic [4:0] count_high;
  logic       carry_middle;
  logic       carry_high;
  logic       count_clear;
  logic       threshold_reached;
  logic       window_ready;

  assign count_clear = reset || restart || !enable || !history_valid;

  always_ff @(posedge clk) begin
    if (count_clear) begin
      count_low <= 4'd0;
      count_middle <= 4'd0;
      count_high <= 5'd0;
      carry_middle <= 1'b0;
      carry_high <= 1'b0;
    end else begin
      count_low <= count_low + 4'd1;
      carry_middle <= count_low == 4'd14;
      carry_high <= count_low == 4'd14 && count_middle == 4'd15;
      if (carry_middle) begin
        count_middle <= count_middle + 4'd1;
      end
      if (carry_high) begin
        count_high <= count_high + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_clear) begin
      threshold_reached <= 1'b0;
    end else if ({count_high, count_middle, count_low} == valid_threshold) begin
      threshold_reached <= 1'b1;
    end
  end

  assign window_ready = !reset && !restart && enable && threshold_reached;

  // Symbols outside the window are sent as zero, which also keeps unwritten
  // SRAM words from reaching the partition.
  always_ff @(posedge clk) begin
    txw_valid <= window_ready;
    txw_sym <= window_ready ? delayed_sym : 8'd0;
  end

endmodule
