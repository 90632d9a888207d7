// Update phase, candidate selection, acquisition state and clock gate enables.
// Every fourth symbol is a candidate. It is used when adapt_on is set at its
// error stage, and its step shifts and mode then travel through two stages
// that load on the same phase, so each holds one update for four cycles. The
// butterfly gate stays open until an update in flight is written, so a used
// update is never lost, and the three that follow a grid change are not written.
module adapt_control #(
  parameter int TAPS = 3,
  parameter int FLUSH = 26,
  parameter int SEARCH = 1536
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        chan_on,
  input  logic        canc_on,
  input  logic        adapt_on,
  input  logic        fifo_started,
  input  logic [3:0]  mu_mma,
  input  logic [3:0]  mu_dd,
  input  logic [3:0]  mu_canc,
  input  logic [15:0] release_count,
  input  logic [15:0] dd_start,
  input  logic        grid_change_b,
  input  logic        grid_restore_b,
  output logic [1:0]  phase,
  output logic        canceller_enable,
  output logic        update_enable,
  output logic        update_busy,
  output logic        soft_enable,
  output logic        load_error,
  output logic        use_decisions,
  output logic [3:0]  step_shift,
  output logic [3:0]  canceller_shift,
  output logic        canceller_update,
  output logic        slaved_write,
  output logic        grid_write,
  output logic        grid_restore,
  output logic        used,
  output logic [1:0]  mode,
  output logic [15:0] update_count
);

  // Symbol t and its update read samples back to 2t + 1 - TAPS on grid 1,
  // which the sample line takes in cycle t + 1 - TAPS / 2. The soft symbol of
  // t, loaded in cycle t + 7, and its candidate wait until chan_on has been set
  // from that cycle on, so that no sample from before the butterfly gate last
  // closed reaches them. Grid 0 reads one sample less at even TAPS and takes
  // the same window. Reset starts the run as if chan_on had been set in cycle
  // -3, because the line then holds the zeros of the symbols before the first,
  // and since_reset holds the soft output back until symbol 0.
  localparam logic [3:0] RUN_READY = 4'(6 + TAPS / 2);
  localparam logic [3:0] RUN_START = 4'd2;
  localparam logic [3:0] SOFT_READY = 4'd9;

  logic [3:0]  since_reset;
  logic [3:0]  run_length;
  logic        ready;
  logic        used_a;
  logic        slaved;
  logic        slaved_a;
  logic [3:0]  step_shift_a;
  logic [3:0]  canceller_shift_a;
  logic        used_b;
  logic        slaved_b;
  logic [4:0]  flush;
  logic [1:0]  dropping;
  logic [16:0] release_end;
  logic [16:0] decision_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      since_reset <= 4'd1;
    end else if (since_reset != SOFT_READY) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_length <= RUN_START;
    end else if (!chan_on) begin
      run_length <= '0;
    end else if (run_length != RUN_READY) begin
      run_length <= run_length + 4'd1;
    end
  end

  assign ready = chan_on && run_length == RUN_READY;
  assign soft_enable = ready && since_reset == SOFT_READY;

  // decision at the error stage
  assign load_error = phase == 2'd0;
  assign used = load_error && ready && adapt_on;
  // RELEASE and DD_START count from the end of the grid search
  assign release_end = 17'(release_count) + 17'(SEARCH);
  assign decision_start = 17'(dd_start) + 17'(SEARCH);
  assign slaved = 17'(update_count) < release_end;
  assign use_decisions = !slaved && 17'(update_count) >= decision_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_count <= '0;
    end else if (used && update_count != 16'hffff) begin
      update_count <= update_count + 16'd1;
    end
  end

  always_comb begin
    if (slaved) begin
      mode = 2'd0;
    end else if (use_decisions) begin
      mode = 2'd2;
    end else begin
      mode = 2'd1;
    end
  end

  // update in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      used_a <= 1'b0;
      used_b <= 1'b0;
      update_enable <= 1'b0;
    end else begin
      if (load_error) begin
        used_a <= used;
        used_b <= used_a;
      end
      update_enable <= load_error && used_b && dropping == '0;
    end
  end

  // A chan_on clear waits for the update in flight, which may carry a grid
  // change that the search counts on.
  assign update_busy = used_a || used_b || update_enable;

  // The updates in flight at a grid change were formed on the old grid, so
  // the tap-update gate stays shut for the next three.
  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= '0;
    end else if (update_enable && grid_write) begin
      dropping <= 2'd3;
    end else if (load_error && dropping != '0) begin
      dropping <= dropping - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_error) begin
      slaved_a <= slaved;
      step_shift_a <= use_decisions ? mu_dd : mu_mma;
      canceller_shift_a <= mu_canc;
      canceller_update <= canc_on && fifo_started;
      slaved_b <= slaved_a;
      step_shift <= step_shift_a;
      canceller_shift <= canceller_shift_a;
      slaved_write <= slaved_b;
      grid_write <= grid_change_b;
      grid_restore <= grid_restore_b;
    end
  end

  // The canceller gate stays open for FLUSH cycles after canc_on falls, so
  // that zero symbols fill the window line and the estimate pipeline before
  // its clock stops. The frozen state then gives an echo of exactly zero.
  always_ff @(posedge clk) begin
    if (reset || canc_on) begin
      flush <= 5'(FLUSH);
    end else if (flush != '0) begin
      flush <= flush - 5'd1;
    end
  end

  assign canceller_enable = canc_on || flush != '0;

endmodule
