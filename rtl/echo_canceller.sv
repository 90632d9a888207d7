// Echo estimate from the transmit window and its subtraction from the samples.
// Window symbols are kept in a line, one symbol per cycle, with a valid bit that
// stands for a zero symbol. The estimate of symbol t is formed one cycle ahead:
// tap products summed over both transmit polarizations at cycle t - 1, the sum
// over the six symbol lags at cycle t, and the subtraction at cycle t + 1. The
// estimate reads its own decoded copy of the first six line entries, one per
// receive polarization, and the older part of the line feeds the updaters.
module echo_canceller #(
  parameter int SYMBOLS = 21
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [7:0]        window_sym,
  input  logic              window_valid,
  input  logic              canc_on,
  input  logic signed [9:0] tap_i [2][2][12],
  input  logic signed [9:0] tap_q [2][2][12],
  input  logic signed [5:0] sample_i [2][2],
  input  logic signed [5:0] sample_q [2][2],
  output logic [8:0]        symbol_line [SYMBOLS],
  output logic signed [7:0] x_i [2][2],
  output logic signed [7:0] x_q [2][2]
);

  logic signed [13:0] partial_next_i [2][12];
  logic signed [13:0] partial_next_q [2][12];
  logic signed [13:0] partial_i [2][12];
  logic signed [13:0] partial_q [2][12];
  logic signed [16:0] total_i [2][2];
  logic signed [16:0] total_q [2][2];
  logic signed [10:0] echo_i [2][2];
  logic signed [10:0] echo_q [2][2];
  logic [13:0]        decoded_symbol;
  logic [13:0]        decoded_line [2][6];

  function automatic logic signed [7:0] saturate_8(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'sd127;
    end
    if (value < -12'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // window line, symbol n + 1 at index 0 in cycle n
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < SYMBOLS; i++) begin
        symbol_line[i] <= '0;
      end
    end else begin
      symbol_line[0] <= {window_valid && canc_on, window_sym};
      for (int i = 1; i < SYMBOLS; i++) begin
        symbol_line[i] <= symbol_line[i-1];
      end
    end
  end

  // Decoded entry, per transmit polarization p at bits 7p up: magnitude 1 and
  // magnitude 3 of I and Q, then I below zero, Q below zero and Q above zero.
  // Every field is zero for an entry that is not valid.
  always_comb begin
    logic       valid;
    logic [1:0] code_i;
    logic [1:0] code_q;
    valid = window_valid && canc_on;
    for (int p = 0; p < 2; p++) begin
      code_i = window_sym[4*p +: 2];
      code_q = window_sym[4*p+2 +: 2];
      decoded_symbol[7*p] = valid && code_i[1] != code_i[0];
      decoded_symbol[7*p+1] = valid && code_i[1] == code_i[0];
      decoded_symbol[7*p+2] = valid && code_q[1] != code_q[0];
      decoded_symbol[7*p+3] = valid && code_q[1] == code_q[0];
      decoded_symbol[7*p+4] = valid && !code_i[1];
      decoded_symbol[7*p+5] = valid && !code_q[1];
      decoded_symbol[7*p+6] = valid && code_q[1];
    end
  end

  // One copy for each receive polarization halves the load on every entry.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        for (int i = 0; i < 6; i++) begin
          decoded_line[r][i] <= '0;
        end
      end else begin
        decoded_line[r][0] <= decoded_symbol;
        for (int i = 1; i < 6; i++) begin
          decoded_line[r][i] <= decoded_line[r][i-1];
        end
      end
    end
  end

  // Tap products, cm * s for every path and tap. A level is a sign and a
  // magnitude of 1 or 3, and each negation is an inversion whose +1 is
  // collected into one small addend of the sum over both polarizations.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 12; j++) begin
        logic signed [13:0] sum_i;
        logic signed [13:0] sum_q;
        logic [2:0]         carries_i;
        logic [2:0]         carries_q;
        sum_i = '0;
        sum_q = '0;
        carries_i = '0;
        carries_q = '0;
        for (int p = 0; p < 2; p++) begin
          logic [6:0]         entry;
          logic signed [11:0] single_i;
          logic signed [11:0] single_q;
          logic signed [11:0] triple_i;
          logic signed [11:0] triple_q;
          logic signed [11:0] scaled [4];
          logic               negative [4];
          entry = decoded_line[r][j / 2][7*p +: 7];
          single_i = 12'(tap_i[r][p][j]);
          single_q = 12'(tap_q[r][p][j]);
          triple_i = single_i + (single_i <<< 1);
          triple_q = single_q + (single_q <<< 1);

          // cmI * sI, cmQ * sQ (subtracted), cmI * sQ, cmQ * sI
          scaled[0] = (entry[0] ? single_i : '0) | (entry[1] ? triple_i : '0);
          scaled[1] = (entry[2] ? single_q : '0) | (entry[3] ? triple_q : '0);
          scaled[2] = (entry[2] ? single_i : '0) | (entry[3] ? triple_i : '0);
          scaled[3] = (entry[0] ? single_q : '0) | (entry[1] ? triple_q : '0);
          negative[0] = entry[4];
          negative[1] = entry[6];
          negative[2] = entry[5];
          negative[3] = entry[4];

          sum_i = sum_i + 14'($signed(scaled[0] ^ {12{negative[0]}})) + 14'($signed(scaled[1] ^ {12{negative[1]}}));
          sum_q = sum_q + 14'($signed(scaled[2] ^ {12{negative[2]}})) + 14'($signed(scaled[3] ^ {12{negative[3]}}));
          carries_i = carries_i + 3'(negative[0]) + 3'(negative[1]);
          carries_q = carries_q + 3'(negative[2]) + 3'(negative[3]);
        end
        partial_next_i[r][j] = sum_i + 14'(carries_i);
        partial_next_q[r][j] = sum_q + 14'(carries_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_i <= partial_next_i;
    partial_q <= partial_next_q;
  end

  // Sum over the symbol lags. It starts at half an LSB of the estimate, so that
  // taking bits 16 to 6 rounds to nearest instead of down.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int ph = 0; ph < 2; ph++) begin
        total_i[r][ph] = 17'sd32;
        total_q[r][ph] = 17'sd32;
        for (int k = 0; k < 6; k++) begin
          total_i[r][ph] = total_i[r][ph] + 17'(partial_i[r][2*k+ph]);
          total_q[r][ph] = total_q[r][ph] + 17'(partial_q[r][2*k+ph]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int ph = 0; ph < 2; ph++) begin
        echo_i[r][ph] <= total_i[r][ph][16:6];
        echo_q[r][ph] <= total_q[r][ph][16:6];
      end
    end
  end

  // subtraction in half ADC steps
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int ph = 0; ph < 2; ph++) begin
        x_i[r][ph] = saturate_8((12'(sample_i[r][ph]) <<< 1) - 12'(echo_i[r][ph]));
        x_q[r][ph] = saturate_8((12'(sample_q[r][ph]) <<< 1) - 12'(echo_q[r][ph]));
      end
    end
  end

endmodule
