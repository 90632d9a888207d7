// Maps the equalizer error back to the butterfly input and forms the canceller
// steps. Phase A goes through the centre taps. Phase B goes, for each output,
// through tap c + 1 or c - 1, whichever has the larger energy, and is paired
// with the transmit symbols of that tap's own sample. The taps and the error
// are copied on the update phase, one multiplier set maps phase A and then
// phase B, and the mapped errors are held three cycles after the copy for the
// canceller step products. The grid offset moves every mapped sample one
// earlier, which swaps the phases and moves the window entries.
module error_mapping #(
  parameter int TAPS = 3,
  parameter int SYMBOLS = 21
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [1:0]         phase,
  input  logic signed [7:0]  error_i [2],
  input  logic signed [7:0]  error_q [2],
  input  logic signed [11:0] tap_i [2][2][TAPS],
  input  logic signed [11:0] tap_q [2][2][TAPS],
  input  logic               canceller_update,
  input  logic [3:0]         canceller_shift,
  input  logic               offset,
  input  logic [8:0]         symbol_line [SYMBOLS],
  output logic signed [11:0] step_i [2][2][12],
  output logic signed [11:0] step_q [2][2][12],
  output logic               step_round_i [2][2][12],
  output logic               step_round_q [2][2][12]
);

  localparam int CENTRE = TAPS / 2;
  localparam int PHASE_A = (CENTRE + 1) % 2;

  // Window line index read by the updaters of lags 2 - g and 5 - g (the
  // latter 3 entries further), for phase A and for phase B through c - 1 (LOW)
  // or c + 1 (HIGH), without and with the grid offset.
  localparam int BASE_A = 15 + CENTRE / 2;
  localparam int BASE_LOW = 15 + (CENTRE - 1) / 2;
  localparam int BASE_HIGH = 15 + (CENTRE + 1) / 2;
  localparam int OFFSET_A = 15 + (CENTRE + 1) / 2;
  localparam int OFFSET_LOW = 15 + CENTRE / 2;
  localparam int OFFSET_HIGH = 15 + (CENTRE + 2) / 2;

  logic signed [11:0] side_i [2][2][2];
  logic signed [11:0] side_q [2][2][2];
  logic signed [11:0] operand_i [2][2];
  logic signed [11:0] operand_q [2][2];
  logic signed [7:0]  copy_i [2];
  logic signed [7:0]  copy_q [2];
  logic signed [19:0] product [2][2][4];
  logic               clipped [2][2];
  logic signed [20:0] mapped_i [2][2];
  logic signed [20:0] mapped_q [2][2];
  logic [16:0]        energy [2][2];
  logic               high [2];
  logic signed [7:0]  mapped_a_i [2];
  logic signed [7:0]  mapped_a_q [2];
  logic signed [7:0]  held_a_i [2];
  logic signed [7:0]  held_a_q [2];
  logic signed [7:0]  held_b_i [2][2];
  logic signed [7:0]  held_b_q [2][2];
  logic               held_high [2];
  logic signed [9:0]  triple_a_i [2];
  logic signed [9:0]  triple_a_q [2];
  logic signed [9:0]  triple_b_i [2][2];
  logic signed [9:0]  triple_b_q [2][2];
  logic signed [7:0]  mapped_b_i [2][2];
  logic signed [7:0]  mapped_b_q [2][2];
  logic [8:0]         entry_a [2];
  logic [8:0]         entry_b [2][2];
  logic signed [11:0] fresh_i [2][2][2][2];
  logic signed [11:0] fresh_q [2][2][2][2];
  logic signed [11:0] unshifted_i [2][2][2][2];
  logic signed [11:0] unshifted_q [2][2][2][2];
  logic signed [11:0] chain_i [3][2][2][2][2];
  logic signed [11:0] chain_q [3][2][2][2][2];
  logic               round_i [3][2][2][2][2];
  logic               round_q [3][2][2][2][2];

  function automatic logic signed [7:0] saturate_8(input logic signed [21:0] value);
    if (value > 22'sd127) begin
      return 8'sd127;
    end
    if (value < -22'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // error times the magnitude of a level, code 00 01 10 11 for -3 -1 +1 +3
  function automatic logic signed [9:0] scaled(input logic signed [7:0] single, input logic signed [9:0] triple,
                                               input logic [1:0] code);
    return code[1] == code[0] ? triple : 10'(single);
  endfunction

  function automatic logic signed [9:0] times_three(input logic signed [7:0] value);
    return 10'(value) + (10'(value) <<< 1);
  endfunction

  // A negated row is inverted here and its +1 added as a separate carry.
  function automatic logic signed [11:0] row(input logic signed [9:0] value, input logic negative);
    return 12'($signed(value ^ {10{negative}}));
  endfunction

  // Increment that turns value >>> shift into a rounding to nearest, ties to
  // even. It is 1 when the dropped bits exceed half an LSB, or equal it and the
  // kept LSB is 1, and never at shift 0.
  function automatic logic round_up(input logic signed [11:0] value, input logic [3:0] shift);
    logic signed [15:0] wide;
    logic [15:0]        below_half;
    if (shift == 4'd0) begin
      return 1'b0;
    end
    wide = 16'(value);
    below_half = (16'd1 << (shift - 4'd1)) - 16'd1;
    return wide[shift - 4'd1] && ((wide & below_half) != '0 || wide[shift]);
  endfunction

  // copies of the error and of the taps beside the centre
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      for (int o = 0; o < 2; o++) begin
        for (int r = 0; r < 2; r++) begin
          side_i[o][r][0] <= tap_i[o][r][CENTRE-1];
          side_q[o][r][0] <= tap_q[o][r][CENTRE-1];
          side_i[o][r][1] <= tap_i[o][r][CENTRE+1];
          side_q[o][r][1] <= tap_q[o][r][CENTRE+1];
        end
        copy_i[o] <= error_i[o];
        copy_q[o] <= error_q[o];
      end
    end
  end

  // side energies of c - 1 and c + 1, from the taps read for mapping
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      for (int o = 0; o < 2; o++) begin
        for (int side = 0; side < 2; side++) begin
          logic signed [7:0] level [4];
          level[0] = tap_i[o][0][CENTRE-1+2*side][11:4];
          level[1] = tap_q[o][0][CENTRE-1+2*side][11:4];
          level[2] = tap_i[o][1][CENTRE-1+2*side][11:4];
          level[3] = tap_q[o][1][CENTRE-1+2*side][11:4];
          energy[o][side] <= 17'($unsigned(16'(level[0] * level[0])))
                           + 17'($unsigned(16'(level[1] * level[1])))
                           + 17'($unsigned(16'(level[2] * level[2])))
                           + 17'($unsigned(16'(level[3] * level[3])));
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      high[o] = energy[o][1] >= energy[o][0];
    end
  end

  // Multiplier operand: the centre tap for phase A, loaded with the copies,
  // then the chosen side tap for phase B in the next cycle.
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        if (phase == 2'd1) begin
          operand_i[o][r] <= tap_i[o][r][CENTRE];
          operand_q[o][r] <= tap_q[o][r][CENTRE];
        end else if (phase == 2'd2) begin
          operand_i[o][r] <= high[o] ? side_i[o][r][1] : side_i[o][r][0];
          operand_q[o][r] <= high[o] ? side_q[o][r][1] : side_q[o][r][0];
        end
      end
    end
  end

  // Real products of h and e. The saturating negation in conj(h) differs from
  // plain negation only for hQ = -2048, where it gives one less, so that case
  // is flagged and corrected in the sum.
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        product[o][r][0] <= 20'(operand_i[o][r] * copy_i[o]);
        product[o][r][1] <= 20'(operand_q[o][r] * copy_q[o]);
        product[o][r][2] <= 20'(operand_i[o][r] * copy_q[o]);
        product[o][r][3] <= 20'(operand_q[o][r] * copy_i[o]);
        clipped[o][r] <= operand_q[o][r] == -12'sd2048;
      end
    end
  end

  // conj(h) * e
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        mapped_i[o][r] = 21'(product[o][r][0]) + 21'(product[o][r][1]) + (clipped[o][r] ? 21'(copy_q[o]) : '0);
        mapped_q[o][r] = 21'(product[o][r][2]) - 21'(product[o][r][3]) - (clipped[o][r] ? 21'(copy_i[o]) : '0);
      end
    end
  end

  // mapped phase A error
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      for (int r = 0; r < 2; r++) begin
        mapped_a_i[r] <= saturate_8((22'(mapped_i[0][r]) + 22'(mapped_i[1][r])) >>> 10);
        mapped_a_q[r] <= saturate_8((22'(mapped_q[0][r]) + 22'(mapped_q[1][r])) >>> 10);
      end
    end
  end

  // Mapped errors and their triples are held for the step cycles, and cleared
  // when the canceller is not to be updated, which makes every step zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 2; r++) begin
        held_a_i[r] <= '0;
        held_a_q[r] <= '0;
        triple_a_i[r] <= '0;
        triple_a_q[r] <= '0;
        for (int o = 0; o < 2; o++) begin
          held_b_i[o][r] <= '0;
          held_b_q[o][r] <= '0;
          triple_b_i[o][r] <= '0;
          triple_b_q[o][r] <= '0;
        end
      end
    end else if (phase == 2'd0) begin
      for (int r = 0; r < 2; r++) begin
        held_a_i[r] <= canceller_update ? mapped_a_i[r] : '0;
        held_a_q[r] <= canceller_update ? mapped_a_q[r] : '0;
        triple_a_i[r] <= canceller_update ? times_three(mapped_a_i[r]) : '0;
        triple_a_q[r] <= canceller_update ? times_three(mapped_a_q[r]) : '0;
        for (int o = 0; o < 2; o++) begin
          held_b_i[o][r] <= canceller_update ? mapped_b_i[o][r] : '0;
          held_b_q[o][r] <= canceller_update ? mapped_b_q[o][r] : '0;
          triple_b_i[o][r] <= canceller_update ? times_three(mapped_b_i[o][r]) : '0;
          triple_b_q[o][r] <= canceller_update ? times_three(mapped_b_q[o][r]) : '0;
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        mapped_b_i[o][r] = saturate_8(22'(mapped_i[o][r]) >>> 10);
        mapped_b_q[o][r] = saturate_8(22'(mapped_q[o][r]) >>> 10);
      end
    end
  end

  // Window entries, taken a cycle early from one index nearer so that the grid
  // offset and the choice between c - 1 and c + 1 stay out of the step cycle.
  always_ff @(posedge clk) begin
    for (int kk = 0; kk < 2; kk++) begin
      entry_a[kk] <= offset ? symbol_line[OFFSET_A - 1 + 3 * kk] : symbol_line[BASE_A - 1 + 3 * kk];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      held_high <= high;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int kk = 0; kk < 2; kk++) begin
        if (phase == 2'd0 ? high[o] : held_high[o]) begin
          entry_b[o][kk] <= offset ? symbol_line[OFFSET_HIGH - 1 + 3 * kk] : symbol_line[BASE_HIGH - 1 + 3 * kk];
        end else begin
          entry_b[o][kk] <= offset ? symbol_line[OFFSET_LOW - 1 + 3 * kk] : symbol_line[BASE_LOW - 1 + 3 * kk];
        end
      end
    end
  end

  // Canceller steps, a third of the taps per cycle. Group g covers symbol
  // lags 2 - g and 5 - g. Its products are summed 12 + g cycles after the
  // error's symbol and shifted in the next cycle. The window line moves one
  // symbol per cycle, so each updater reads a fixed line index, and a
  // three-stage chain holds every step at the writing edge. Each step is
  // e * conj(s), with I = eI sI + eQ sQ and Q = eQ sI - eI sQ.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int kk = 0; kk < 2; kk++) begin
          logic [8:0]         entry;
          logic [1:0]         code_i;
          logic [1:0]         code_q;
          logic signed [11:0] sum_i;
          logic signed [11:0] sum_q;

          entry = entry_a[kk];
          code_i = entry[4*p +: 2];
          code_q = entry[4*p+2 +: 2];
          sum_i = row(scaled(held_a_i[r], triple_a_i[r], code_i), !code_i[1])
                + row(scaled(held_a_q[r], triple_a_q[r], code_q), !code_q[1])
                + 12'(!code_i[1]) + 12'(!code_q[1]);
          sum_q = row(scaled(held_a_q[r], triple_a_q[r], code_i), !code_i[1])
                + row(scaled(held_a_i[r], triple_a_i[r], code_q), code_q[1])
                + 12'(!code_i[1]) + 12'(code_q[1]);
          if (!entry[8]) begin
            sum_i = '0;
            sum_q = '0;
          end
          fresh_i[r][p][kk][0] = sum_i;
          fresh_q[r][p][kk][0] = sum_q;

          sum_i = '0;
          sum_q = '0;
          for (int o = 0; o < 2; o++) begin
            entry = entry_b[o][kk];
            code_i = entry[4*p +: 2];
            code_q = entry[4*p+2 +: 2];
            if (entry[8]) begin
              sum_i = sum_i + row(scaled(held_b_i[o][r], triple_b_i[o][r], code_i), !code_i[1])
                    + row(scaled(held_b_q[o][r], triple_b_q[o][r], code_q), !code_q[1])
                    + 12'(!code_i[1]) + 12'(!code_q[1]);
              sum_q = sum_q + row(scaled(held_b_q[o][r], triple_b_q[o][r], code_i), !code_i[1])
                    + row(scaled(held_b_i[o][r], triple_b_i[o][r], code_q), code_q[1])
                    + 12'(!code_i[1]) + 12'(code_q[1]);
            end
          end
          fresh_i[r][p][kk][1] = sum_i;
          fresh_q[r][p][kk][1] = sum_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    unshifted_i <= fresh_i;
    unshifted_q <= fresh_q;
  end

  // Shifted steps, stored by the phase of the taps they update. Phase A is
  // PHASE_A without the grid offset and the other phase with it. Each step
  // keeps its floor, and its rounding increment travels beside it down the
  // chain to the canceller tap adder as a carry-in. An increment here would
  // follow the shifter in the same cycle.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int kk = 0; kk < 2; kk++) begin
          for (int ph = 0; ph < 2; ph++) begin
            logic signed [11:0] product_i;
            logic signed [11:0] product_q;

            product_i = unshifted_i[r][p][kk][(ph == PHASE_A) == offset ? 1 : 0];
            product_q = unshifted_q[r][p][kk][(ph == PHASE_A) == offset ? 1 : 0];
            chain_i[0][r][p][kk][ph] <= product_i >>> canceller_shift;
            chain_q[0][r][p][kk][ph] <= product_q >>> canceller_shift;
            round_i[0][r][p][kk][ph] <= round_up(product_i, canceller_shift);
            round_q[0][r][p][kk][ph] <= round_up(product_q, canceller_shift);
          end
        end
      end
    end
    chain_i[1] <= chain_i[0];
    chain_q[1] <= chain_q[0];
    chain_i[2] <= chain_i[1];
    chain_q[2] <= chain_q[1];
    round_i[1] <= round_i[0];
    round_q[1] <= round_q[0];
    round_i[2] <= round_i[1];
    round_q[2] <= round_q[1];
  end

  // step of tap j = 2k + ph, chain stage k mod 3
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 12; j++) begin
          step_i[r][p][j] = chain_i[(j / 2) % 3][r][p][j / 6][j % 2];
          step_q[r][p][j] = chain_q[(j / 2) % 3][r][p][j / 6][j % 2];
          step_round_i[r][p][j] = round_i[(j / 2) % 3][r][p][j / 6][j % 2];
          step_round_q[r][p][j] = round_q[(j / 2) % 3][r][p][j / 6][j % 2];
        end
      end
    end
  end

endmodule
