// 2x2 complex butterfly FIR with TAPS half-symbol taps per filter.
// The echo-free samples enter a line that shifts by two samples per cycle.
// Its first TAPS entries feed the multipliers, and the rest of the line keeps
// the regressors until the tap updaters take them. The four real products of
// each tap are registered, summed over each half of the taps in the next
// cycle, and the four half sums are added, shifted and saturated into y.
module butterfly_fir #(
  parameter int TAPS = 3,
  parameter int HISTORY = TAPS + 16
) (
  input  logic               clk,
  input  logic signed [7:0]  x_i [2][2],
  input  logic signed [7:0]  x_q [2][2],
  input  logic signed [11:0] tap_i [2][2][TAPS],
  input  logic signed [11:0] tap_q [2][2][TAPS],
  output logic signed [7:0]  line_i [2][HISTORY],
  output logic signed [7:0]  line_q [2][HISTORY],
  output logic signed [9:0]  y_i [2],
  output logic signed [9:0]  y_q [2]
);

  localparam int SPLIT = (TAPS + 1) / 2;

  // hI xI, hQ xQ, hI xQ, hQ xI
  logic signed [19:0] product [2][2][TAPS][4];
  logic signed [22:0] half_next_i [2][2][2];
  logic signed [22:0] half_next_q [2][2][2];
  logic signed [22:0] half_i [2][2][2];
  logic signed [22:0] half_q [2][2][2];
  logic signed [24:0] total_i [2];
  logic signed [24:0] total_q [2];

  function automatic logic signed [9:0] saturate_10(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'sd511;
    end
    if (value < -17'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  // sample line, newest sample first
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      line_i[r][0] <= x_i[r][1];
      line_q[r][0] <= x_q[r][1];
      line_i[r][1] <= x_i[r][0];
      line_q[r][1] <= x_q[r][0];
      for (int m = 2; m < HISTORY; m++) begin
        line_i[r][m] <= line_i[r][m-2];
        line_q[r][m] <= line_q[r][m-2];
      end
    end
  end

  // real products
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          product[o][r][k][0] <= 20'(tap_i[o][r][k] * line_i[r][k]);
          product[o][r][k][1] <= 20'(tap_q[o][r][k] * line_q[r][k]);
          product[o][r][k][2] <= 20'(tap_i[o][r][k] * line_q[r][k]);
          product[o][r][k][3] <= 20'(tap_q[o][r][k] * line_i[r][k]);
        end
      end
    end
  end

  // sums over each half of the taps
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int half = 0; half < 2; half++) begin
          half_next_i[o][r][half] = '0;
          half_next_q[o][r][half] = '0;
          for (int k = half * SPLIT; k < (half == 0 ? SPLIT : TAPS); k++) begin
            half_next_i[o][r][half] = half_next_i[o][r][half] + 23'(product[o][r][k][0]) - 23'(product[o][r][k][1]);
            half_next_q[o][r][half] = half_next_q[o][r][half] + 23'(product[o][r][k][2]) + 23'(product[o][r][k][3]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    half_i <= half_next_i;
    half_q <= half_next_q;
  end

  // total, scaled to one level = 32
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      total_i[o] = '0;
      total_q[o] = '0;
      for (int r = 0; r < 2; r++) begin
        for (int half = 0; half < 2; half++) begin
          total_i[o] = total_i[o] + 25'(half_i[o][r][half]);
          total_q[o] = total_q[o] + 25'(half_q[o][r][half]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      y_i[o] <= saturate_10(total_i[o][24:8]);
      y_q[o] <= saturate_10(total_q[o][24:8]);
    end
  end

endmodule
