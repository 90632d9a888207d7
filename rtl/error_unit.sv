// Slicer, soft symbols and the equalizer error of both outputs.
// The butterfly output arrives before saturation. The MMA error takes three
// stages: v * v - R, then v times that as two partial products on the low and
// high half of v, then their sum, saturation and the choice of error. The
// decision error and soft symbol are delayed to line up with it. The error
// register loads only for update candidates, so it holds one candidate's error
// for four cycles. The soft output register runs on the ungated clock and
// loads zero until soft_enable shows a symbol formed wholly from samples taken
// since the butterfly gate last opened.
module error_unit (
  input  logic               clk,
  input  logic               clk_output,
  input  logic               reset,
  input  logic signed [16:0] total_i [2],
  input  logic signed [16:0] total_q [2],
  input  logic [15:0]        r_mma,
  input  logic               use_decisions,
  input  logic               load_error,
  input  logic               soft_enable,
  output logic signed [7:0]  error_i [2],
  output logic signed [7:0]  error_q [2],
  output logic [5:0]         soft_x_i,
  output logic [5:0]         soft_x_q,
  output logic [5:0]         soft_y_i,
  output logic [5:0]         soft_y_q,
  output logic               soft_valid
);

  logic signed [16:0] unsaturated [4];
  logic signed [9:0]  component [4];
  logic signed [9:0]  delayed [4];
  logic signed [19:0] square_less_r [4];
  logic signed [24:0] product_low [4];
  logic signed [24:0] product_high [4];
  logic signed [29:0] full_cubic [4];
  logic signed [16:0] cubic [4];
  logic signed [7:0]  decision_error [4];
  logic signed [7:0]  decision_error_delayed [4];
  logic signed [5:0]  soft_value [4];
  logic signed [5:0]  soft_delayed [4];
  logic signed [7:0]  error [4];

  function automatic logic signed [7:0] saturate_8(input logic signed [16:0] value);
    if (value > 17'sd127) begin
      return 8'sd127;
    end
    if (value < -17'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [5:0] saturate_6(input logic signed [10:0] value);
    if (value > 11'sd31) begin
      return 6'sd31;
    end
    if (value < -11'sd32) begin
      return -6'sd32;
    end
    return value[5:0];
  endfunction

  function automatic logic signed [7:0] slice_error(input logic signed [9:0] value);
    logic signed [10:0] decision;
    if (value >= 10'sd64) begin
      decision = 11'sd96;
    end else if (value >= 10'sd0) begin
      decision = 11'sd32;
    end else if (value >= -10'sd64) begin
      decision = -11'sd32;
    end else begin
      decision = -11'sd96;
    end
    return saturate_8(17'(11'(value) - decision));
  endfunction

  function automatic logic signed [5:0] soft_symbol(input logic signed [9:0] value);
    return saturate_6((11'(value) + 11'sd2) >>> 2);
  endfunction

  function automatic logic signed [9:0] saturate_10(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'sd511;
    end
    if (value < -17'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  assign unsaturated[0] = total_i[0];
  assign unsaturated[1] = total_q[0];
  assign unsaturated[2] = total_i[1];
  assign unsaturated[3] = total_q[1];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      component[n] = saturate_10(unsaturated[n]);
    end
  end

  // First error stage. The square is taken of the low ten bits while the range
  // check runs beside it, so the saturation only picks among three results.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic signed [9:0]  low;
      logic signed [19:0] in_range;
      logic signed [19:0] above;
      logic signed [19:0] below;
      low = unsaturated[n][9:0];
      in_range = 20'(low * low) - 20'($signed({1'b0, r_mma}));
      above = 20'sd261121 - 20'($signed({1'b0, r_mma}));
      below = 20'sd262144 - 20'($signed({1'b0, r_mma}));
      if (unsaturated[n] > 17'sd511) begin
        square_less_r[n] <= above;
      end else if (unsaturated[n] < -17'sd512) begin
        square_less_r[n] <= below;
      end else begin
        square_less_r[n] <= in_range;
      end
      delayed[n] <= component[n];
      decision_error[n] <= slice_error(component[n]);
      soft_value[n] <= soft_symbol(component[n]);
    end
  end

  // second error stage, v = 32 vh + vl with vl unsigned
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      product_low[n] <= 25'(square_less_r[n] * $signed({1'b0, delayed[n][4:0]}));
      product_high[n] <= 25'(square_less_r[n] * $signed(delayed[n][9:5]));
      decision_error_delayed[n] <= decision_error[n];
      soft_delayed[n] <= soft_value[n];
    end
  end

  // third error stage
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      full_cubic[n] = 30'(product_low[n]) + (30'(product_high[n]) <<< 5);
      cubic[n] = full_cubic[n][29:13];
    end
  end

  // candidate error register
  always_ff @(posedge clk) begin
    if (load_error) begin
      for (int n = 0; n < 4; n++) begin
        error[n] <= use_decisions ? decision_error_delayed[n] : saturate_8(cubic[n]);
      end
    end
  end

  assign error_i[0] = error[0];
  assign error_q[0] = error[1];
  assign error_i[1] = error[2];
  assign error_q[1] = error[3];

  // output register
  always_ff @(posedge clk_output) begin
    if (reset || !soft_enable) begin
      soft_x_i <= '0;
      soft_x_q <= '0;
      soft_y_i <= '0;
      soft_y_q <= '0;
    end else begin
      soft_x_i <= soft_delayed[0];
      soft_x_q <= soft_delayed[1];
      soft_y_i <= soft_delayed[2];
      soft_y_q <= soft_delayed[3];
    end
    soft_valid <= !reset && soft_enable;
  end

endmodule
