// 2x2 complex butterfly FIR with TAPS half-symbol taps per filter.
// The echo-free samples enter a line that shifts by two samples per cycle,
// which keeps the regressors until the tap updaters take them. The multipliers
// read their own copy of TAPS samples, loaded beside the line and one sample
// further back when the grid offset is set. Each complex product is
// reduced from its partial products to a sum and a carry word in the first
// cycle, all products of one output component to one such pair in the second,
// and the pair is added and shifted in the third. The saturation of y is left
// to the error unit.
module butterfly_fir #(
  parameter int TAPS = 3,
  parameter int HISTORY = TAPS + 17
) (
  input  logic               clk,
  input  logic               offset_next,
  input  logic signed [7:0]  x_i [2][2],
  input  logic signed [7:0]  x_q [2][2],
  input  logic signed [11:0] tap_i [2][2][TAPS],
  input  logic signed [11:0] tap_q [2][2][TAPS],
  output logic signed [7:0]  line_i [2][HISTORY],
  output logic signed [7:0]  line_q [2][HISTORY],
  output logic signed [16:0] total_i [2],
  output logic signed [16:0] total_q [2]
);

  localparam int WIDTH = 25;
  localparam int PRODUCT_ROWS = 17;
  localparam int TOTAL_ROWS = 4 * TAPS;

  // Each partial product row carries its sign bit inverted, which adds 2^11
  // at the row's weight. The sum of those offsets over the 16 rows of a
  // component is taken back here, modulo 2^WIDTH.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-2 * 255 * 2048);

  logic [WIDTH-1:0] rows_i [2][2][TAPS][PRODUCT_ROWS];
  logic [WIDTH-1:0] rows_q [2][2][TAPS][PRODUCT_ROWS];
  logic [WIDTH-1:0] product_sum_next [2][2][TAPS][2];
  logic [WIDTH-1:0] product_carry_next [2][2][TAPS][2];
  logic [WIDTH-1:0] product_sum [2][2][TAPS][2];
  logic [WIDTH-1:0] product_carry [2][2][TAPS][2];
  logic [WIDTH-1:0] total_rows [2][2][TOTAL_ROWS];
  logic [WIDTH-1:0] sum_next [2][2];
  logic [WIDTH-1:0] carry_next [2][2];
  logic [WIDTH-1:0] sum [2][2];
  logic [WIDTH-1:0] carry [2][2];
  logic [WIDTH-1:0] full [2][2];
  logic signed [7:0] entering_i [2][TAPS+1];
  logic signed [7:0] entering_q [2][TAPS+1];
  logic signed [7:0] operand_i [2][TAPS];
  logic signed [7:0] operand_q [2][TAPS];

  // tap times one sample bit, at weight 2^shift, sign bit inverted
  function automatic logic [WIDTH-1:0] row(input logic [11:0] tap, input logic bit_value, input int shift);
    logic [11:0] gated;
    gated = bit_value ? tap : 12'd0;
    return WIDTH'({~gated[11], gated[10:0]}) << shift;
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

  // Multiplier samples, the line as it will be after this edge, or one entry
  // further on. The select is decoded from flops a cycle ahead, so only the
  // samples' own paths see the multiplexer.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      entering_i[r][0] = x_i[r][1];
      entering_q[r][0] = x_q[r][1];
      entering_i[r][1] = x_i[r][0];
      entering_q[r][1] = x_q[r][0];
      for (int m = 2; m <= TAPS; m++) begin
        entering_i[r][m] = line_i[r][m-2];
        entering_q[r][m] = line_q[r][m-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < TAPS; k++) begin
        operand_i[r][k] <= offset_next ? entering_i[r][k+1] : entering_i[r][k];
        operand_q[r][k] <= offset_next ? entering_q[r][k+1] : entering_q[r][k];
      end
    end
  end

  // Partial products, I = hI xI - hQ xQ and Q = hI xQ + hQ xI. The sample's
  // sign bit has weight -2^7, and -h is ~h + 1, so rows of ~h appear where a
  // product is negative and their +1s are gathered in the last row.
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          logic [11:0] h_i;
          logic [11:0] h_q;
          logic [7:0]  s_i;
          logic [7:0]  s_q;
          h_i = tap_i[o][r][k];
          h_q = tap_q[o][r][k];
          s_i = operand_i[r][k];
          s_q = operand_q[r][k];
          for (int n = 0; n < 7; n++) begin
            rows_i[o][r][k][n] = row(h_i, s_i[n], n);
            rows_i[o][r][k][n+8] = row(~h_q, s_q[n], n);
            rows_q[o][r][k][n] = row(h_i, s_q[n], n);
            rows_q[o][r][k][n+8] = row(h_q, s_i[n], n);
          end
          rows_i[o][r][k][7] = row(~h_i, s_i[7], 7);
          rows_i[o][r][k][15] = row(h_q, s_q[7], 7);
          rows_q[o][r][k][7] = row(~h_i, s_q[7], 7);
          rows_q[o][r][k][15] = row(~h_q, s_i[7], 7);
          rows_i[o][r][k][16] = OFFSET + WIDTH'({s_i[7], s_q[6:0]});
          rows_q[o][r][k][16] = OFFSET + (WIDTH'({s_q[7] & s_i[7], s_q[7] ^ s_i[7]}) << 7);
        end
      end
    end
  end

  for (genvar o = 0; o < 2; o++) begin : g_output
    for (genvar r = 0; r < 2; r++) begin : g_input
      for (genvar k = 0; k < TAPS; k++) begin : g_tap
        carry_save_adder #(
          .ROWS  (PRODUCT_ROWS),
          .WIDTH (WIDTH)
        ) u_product_i (
          .rows  (rows_i[o][r][k]),
          .sum   (product_sum_next[o][r][k][0]),
          .carry (product_carry_next[o][r][k][0])
        );

        carry_save_adder #(
          .ROWS  (PRODUCT_ROWS),
          .WIDTH (WIDTH)
        ) u_product_q (
          .rows  (rows_q[o][r][k]),
          .sum   (product_sum_next[o][r][k][1]),
          .carry (product_carry_next[o][r][k][1])
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // sum over both inputs and all taps
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int part = 0; part < 2; part++) begin
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < TAPS; k++) begin
            total_rows[o][part][2*(TAPS*r+k)] = product_sum[o][r][k][part];
            total_rows[o][part][2*(TAPS*r+k)+1] = product_carry[o][r][k][part];
          end
        end
      end
    end
  end

  for (genvar o = 0; o < 2; o++) begin : g_total
    for (genvar part = 0; part < 2; part++) begin : g_part
      carry_save_adder #(
        .ROWS  (TOTAL_ROWS),
        .WIDTH (WIDTH)
      ) u_total (
        .rows  (total_rows[o][part]),
        .sum   (sum_next[o][part]),
        .carry (carry_next[o][part])
      );
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
    carry <= carry_next;
  end

  // total, scaled to one level = 32
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int part = 0; part < 2; part++) begin
        full[o][part] = sum[o][part] + carry[o][part];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      total_i[o] <= full[o][0][24:8];
      total_q[o] <= full[o][1][24:8];
    end
  end

endmodule
