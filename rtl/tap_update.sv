// Butterfly and canceller tap registers and their updaters.
// One butterfly updater per tap index forms a quarter of the update products
// each cycle, one (output, polarization) group per phase, and a four-stage
// chain holds them until the gated edge that writes both tap sets. While
// output 2 is slaved, its row is written from output 1's new taps reflected
// about S / 2. The canceller steps come from the error mapping, each with a
// rounding increment that enters its tap adder as a carry-in. An update that
// changes the sample grid toggles the grid offset and restarts row 2. Row 1
// goes on from its own taps after a switch and takes the kept ones back on a
// restore. From TAPS 4 on, the first tracking update moves row 2 by one
// symbol when its delay point is a symbol away from row 1's.
module tap_update #(
  parameter int TAPS = 3,
  parameter int HISTORY = TAPS + 17,
  parameter int SYMBOLS = 21
) (
  input  logic               clk_butterfly,
  input  logic               clk_canceller,
  input  logic               clk_taps,
  input  logic               reset,
  input  logic [1:0]         phase,
  input  logic signed [7:0]  error_i [2],
  input  logic signed [7:0]  error_q [2],
  input  logic [3:0]         step_shift,
  input  logic [3:0]         canceller_shift,
  input  logic               canceller_update,
  input  logic               slaved_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Read from TAPS 4 on, like both delay points below.
  input  logic               use_decisions,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               grid_write,
  input  logic               grid_restore,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the far end of the line is read here.
  input  logic signed [7:0]  line_i [2][HISTORY],
  input  logic signed [7:0]  line_q [2][HISTORY],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]         symbol_line [SYMBOLS],
  output logic signed [11:0] tap_i [2][2][TAPS],
  output logic signed [11:0] tap_q [2][2][TAPS],
  output logic signed [9:0]  canceller_tap_i [2][2][12],
  output logic signed [9:0]  canceller_tap_q [2][2][12],
  output logic               offset
);

  localparam int CENTRE = TAPS / 2;

  // The operands are copied 10 cycles after the error's symbol t was in the
  // input register, when sample 2t + 1 - offset - k sits at line index
  // LINE_OFFSET + offset + k.
  localparam int LINE_OFFSET = 16;

  logic signed [17:0] h_i [2][2][TAPS];
  logic signed [17:0] h_q [2][2][TAPS];
  logic signed [15:0] c_i [2][2][12];
  logic signed [15:0] c_q [2][2][12];
  logic signed [7:0]  error_now_i [TAPS];
  logic signed [7:0]  error_now_q [TAPS];
  logic signed [7:0]  error_next_i;
  logic signed [7:0]  error_next_q;
  logic signed [7:0]  regressor_now_i [TAPS];
  logic signed [7:0]  regressor_now_q [TAPS];
  logic signed [7:0]  regressor_next_i [TAPS];
  logic signed [7:0]  regressor_next_q [TAPS];
  logic signed [15:0] product [TAPS][4];
  logic signed [16:0] chain_i [4][TAPS];
  logic signed [16:0] chain_q [4][TAPS];
  logic [3:0]         point;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         delay [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic               move_earlier;
  logic               move_later;
  logic signed [11:0] step_i [2][2][12];
  logic signed [11:0] step_q [2][2][12];
  logic               step_round_i [2][2][12];
  logic               step_round_q [2][2][12];
  logic signed [17:0] free_i [2][2][TAPS];
  logic signed [17:0] free_q [2][2][TAPS];
  logic signed [17:0] negated_i [2][TAPS];
  logic signed [17:0] negated_q [2][TAPS];
  logic signed [17:0] next_i [2][2][TAPS];
  logic signed [17:0] next_q [2][2][TAPS];
  logic signed [17:0] kept_i [2][TAPS];
  logic signed [17:0] kept_q [2][TAPS];

  function automatic logic signed [17:0] saturate_18(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end
    if (value < -19'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Negating sat_18(v) with saturation equals clipping -v to +-131071.
  function automatic logic signed [17:0] saturate_18_symmetric(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end
    if (value < -19'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  // negation of a stored sample, saturating
  function automatic logic signed [7:0] negate_8(input logic signed [7:0] value);
    return value == -8'sd128 ? 8'sd127 : -value;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Operands of the updaters. Groups run (output, polarization) = (1, X),
  // (1, Y), (2, X), (2, Y), so the two regressor copies swap every cycle and
  // the error copies once, and the multipliers see registers only. Each tap
  // index has its own copy of the error to keep the multiplier inputs local.
  always_ff @(posedge clk_butterfly) begin
    if (phase == 2'd3) begin
      for (int k = 0; k < TAPS; k++) begin
        error_now_i[k] <= error_i[0];
        error_now_q[k] <= error_q[0];
      end
      error_next_i <= error_i[1];
      error_next_q <= error_q[1];
      for (int k = 0; k < TAPS; k++) begin
        regressor_now_i[k] <= offset ? line_i[0][LINE_OFFSET + 1 + k] : line_i[0][LINE_OFFSET + k];
        regressor_now_q[k] <= negate_8(offset ? line_q[0][LINE_OFFSET + 1 + k] : line_q[0][LINE_OFFSET + k]);
        regressor_next_i[k] <= offset ? line_i[1][LINE_OFFSET + 1 + k] : line_i[1][LINE_OFFSET + k];
        regressor_next_q[k] <= negate_8(offset ? line_q[1][LINE_OFFSET + 1 + k] : line_q[1][LINE_OFFSET + k]);
      end
    end else begin
      if (phase == 2'd1) begin
        for (int k = 0; k < TAPS; k++) begin
          error_now_i[k] <= error_next_i;
          error_now_q[k] <= error_next_q;
        end
      end
      regressor_now_i <= regressor_next_i;
      regressor_now_q <= regressor_next_q;
      regressor_next_i <= regressor_now_i;
      regressor_next_q <= regressor_now_q;
    end
  end

  // update products e * conj(x), regressor_now_q holding -xQ
  always_ff @(posedge clk_butterfly) begin
    for (int k = 0; k < TAPS; k++) begin
      product[k][0] <= 16'(error_now_i[k] * regressor_now_i[k]);
      product[k][1] <= 16'(error_now_q[k] * regressor_now_q[k]);
      product[k][2] <= 16'(error_now_i[k] * regressor_now_q[k]);
      product[k][3] <= 16'(error_now_q[k] * regressor_now_i[k]);
    end
  end

  always_ff @(posedge clk_butterfly) begin
    for (int k = 0; k < TAPS; k++) begin
      chain_i[0][k] <= (17'(product[k][0]) - 17'(product[k][1])) >>> step_shift;
      chain_q[0][k] <= (17'(product[k][2]) + 17'(product[k][3])) >>> step_shift;
    end
    for (int n = 1; n < 4; n++) begin
      chain_i[n] <= chain_i[n-1];
      chain_q[n] <= chain_q[n-1];
    end
  end

  reflection_point #(
    .TAPS (TAPS)
  ) u_reflection_point (
    .clk   (clk_butterfly),
    .load  (phase == 2'd1),
    .tap_i (tap_i[0]),
    .tap_q (tap_q[0]),
    .delay (delay[0]),
    .point (point)
  );

  if (TAPS < 4) begin : g_fixed_row
    assign delay[1] = '0;
    assign move_earlier = 1'b0;
    assign move_later = 1'b0;
  end else begin : g_row_move
    logic              tracking_a;
    logic              tracking_b;
    logic              tracking_write;
    logic              tracking_seen;
    logic signed [4:0] difference;

    /* verilator lint_off PINCONNECTEMPTY */
    reflection_point #(
      .TAPS (TAPS)
    ) u_row_delay (
      .clk   (clk_butterfly),
      .load  (phase == 2'd1),
      .tap_i (tap_i[1]),
      .tap_q (tap_q[1]),
      .delay (delay[1]),
      .point ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // mode of the update in flight, taken at its error stage
    always_ff @(posedge clk_butterfly) begin
      if (phase == 2'd0) begin
        tracking_a <= use_decisions;
        tracking_b <= tracking_a;
        tracking_write <= tracking_b;
      end
    end

    // The decision is registered in the cycle before the write edge, from
    // both rows' delay points of the update's own taps.
    assign difference = 5'(delay[1]) - 5'(delay[0]);

    always_ff @(posedge clk_butterfly) begin
      if (phase == 2'd0) begin
        move_earlier <= tracking_b && !tracking_seen && difference >= 5'sd3;
        move_later <= tracking_b && !tracking_seen && difference <= -5'sd3;
      end
    end

    // set by the first tracking update that is written
    always_ff @(posedge clk_taps) begin
      if (reset) begin
        tracking_seen <= 1'b0;
      end else if (tracking_write) begin
        tracking_seen <= 1'b1;
      end
    end
  end

  error_mapping #(
    .TAPS    (TAPS),
    .SYMBOLS (SYMBOLS)
  ) u_error_mapping (
    .clk              (clk_canceller),
    .reset            (reset),
    .phase            (phase),
    .error_i          (error_i),
    .error_q          (error_q),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .canceller_update (canceller_update),
    .canceller_shift  (canceller_shift),
    .offset           (offset),
    .symbol_line      (symbol_line),
    .step_i           (step_i),
    .step_q           (step_q),
    .step_round_i     (step_round_i),
    .step_round_q     (step_round_q)
  );

  // new butterfly taps, group g at chain stage 3 - g
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          logic signed [18:0] difference_i;
          logic signed [18:0] difference_q;
          difference_i = 19'(h_i[o][r][k]) - 19'(chain_i[3-2*o-r][k]);
          difference_q = 19'(h_q[o][r][k]) - 19'(chain_q[3-2*o-r][k]);
          free_i[o][r][k] = saturate_18(difference_i);
          free_q[o][r][k] = saturate_18(difference_q);
          if (o == 0) begin
            negated_i[r][k] = saturate_18_symmetric(-difference_i);
            negated_q[r][k] = saturate_18_symmetric(-difference_q);
          end
        end
      end
    end
  end

  // h22[k] = conj(h11_new[S-k]), h21[k] = -conj(h12_new[S-k])
  always_comb begin
    next_i[0] = free_i[0];
    next_q[0] = free_q[0];
    for (int k = 0; k < TAPS; k++) begin
      next_i[1][0][k] = '0;
      next_q[1][0][k] = '0;
      next_i[1][1][k] = '0;
      next_q[1][1][k] = '0;
      for (int m = 0; m < TAPS; m++) begin
        if (32'(point) == m + k) begin
          next_i[1][1][k] = free_i[0][0][m];
          next_q[1][1][k] = negated_q[0][m];
          next_i[1][0][k] = negated_i[1][m];
          next_q[1][0][k] = free_q[0][1][m];
        end
      end
      if (!slaved_write) begin
        next_i[1][0][k] = free_i[1][0][k];
        next_q[1][0][k] = free_q[1][0][k];
        next_i[1][1][k] = free_i[1][1][k];
        next_q[1][1][k] = free_q[1][1][k];
      end
    end

    // Row 2 one symbol earlier or later, zero where it moves in. The modulo
    // only keeps the index of the unused branch in range.
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (move_earlier) begin
          next_i[1][r][k] = k + 2 < TAPS ? free_i[1][r][(k + 2) % TAPS] : '0;
          next_q[1][r][k] = k + 2 < TAPS ? free_q[1][r][(k + 2) % TAPS] : '0;
        end
        if (move_later) begin
          next_i[1][r][k] = k >= 2 ? free_i[1][r][(k + TAPS - 2) % TAPS] : '0;
          next_q[1][r][k] = k >= 2 ? free_q[1][r][(k + TAPS - 2) % TAPS] : '0;
        end
      end
    end
  end

  // Tap registers, written only on the update gate's edges. A switch keeps
  // row 1 going on the new grid, because a trial from the start taps often
  // ends before output 1 has separated the polarizations near theta = pi / 4.
  always_ff @(posedge clk_taps) begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          if (!reset && grid_write && grid_restore && o == 0) begin
            h_i[o][r][k] <= kept_i[r][k];
            h_q[o][r][k] <= kept_q[r][k];
          end else if (reset || (grid_write && o == 1)) begin
            h_i[o][r][k] <= (o == r && k == CENTRE) ? 18'sd65536 : '0;
            h_q[o][r][k] <= '0;
          end else begin
            h_i[o][r][k] <= next_i[o][r][k];
            h_q[o][r][k] <= next_q[o][r][k];
          end
        end
      end
    end
  end

  // output 1's taps kept over the second trial
  always_ff @(posedge clk_taps) begin
    if (grid_write && !grid_restore) begin
      kept_i <= next_i[0];
      kept_q <= next_q[0];
    end
  end

  always_ff @(posedge clk_taps) begin
    if (reset) begin
      offset <= 1'b0;
    end else if (grid_write) begin
      offset <= !offset;
    end
  end

  always_ff @(posedge clk_taps) begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 12; j++) begin
          if (reset) begin
            c_i[r][p][j] <= '0;
            c_q[r][p][j] <= '0;
          end else begin
            c_i[r][p][j] <= saturate_16(17'(c_i[r][p][j]) + 17'(step_i[r][p][j]) + 17'(step_round_i[r][p][j]));
            c_q[r][p][j] <= saturate_16(17'(c_q[r][p][j]) + 17'(step_q[r][p][j]) + 17'(step_round_q[r][p][j]));
          end
        end
      end
    end
  end

  // multiplier views
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          tap_i[o][r][k] = h_i[o][r][k][17:6];
          tap_q[o][r][k] = h_q[o][r][k][17:6];
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 12; j++) begin
          canceller_tap_i[r][p][j] = c_i[r][p][j][15:6];
          canceller_tap_q[r][p][j] = c_q[r][p][j][15:6];
        end
      end
    end
  end

endmodule
