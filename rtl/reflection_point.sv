// Reflection point S of the acquisition constraint, twice the DC group delay
// of a row's taps, rounded. The row is copied on the update phase, and its
// DC gains and first moments, their products, the sums N and D, and the
// comparison with each half-step follow in four stages that run every cycle.
// From TAPS 4 on, a fifth stage bounds the point so that the reflection of
// the row's main tap, found from the tap energies alongside, is an inner tap.
// Each stage holds the result for one update during four cycles.
module reflection_point #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic               load,
  input  logic signed [11:0] tap_i [2][TAPS],
  input  logic signed [11:0] tap_q [2][TAPS],
  output logic [3:0]         delay,
  output logic [3:0]         point
);

  localparam int CENTRE = TAPS / 2;
  localparam int STEPS = 2 * TAPS - 2;

  logic signed [7:0]  level_i [2][TAPS];
  logic signed [7:0]  level_q [2][TAPS];
  logic signed [11:0] gain_i [2];
  logic signed [11:0] gain_q [2];
  logic signed [12:0] moment_i [2];
  logic signed [12:0] moment_q [2];
  logic signed [24:0] moment_gain [2][2];
  logic [22:0]        power [2][2];
  logic signed [26:0] delay_sum;
  logic [23:0]        gain_sum;

  // row 1 copy, a = hm >>> 4
  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < TAPS; k++) begin
          level_i[r][k] <= tap_i[r][k][11:4];
          level_q[r][k] <= tap_q[r][k][11:4];
        end
      end
    end
  end

  // DC gain and first moment of each filter
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic signed [11:0] sum_i;
      logic signed [11:0] sum_q;
      logic signed [12:0] weighted_i;
      logic signed [12:0] weighted_q;
      sum_i = '0;
      sum_q = '0;
      weighted_i = '0;
      weighted_q = '0;
      for (int k = 0; k < TAPS; k++) begin
        sum_i = sum_i + 12'(level_i[r][k]);
        sum_q = sum_q + 12'(level_q[r][k]);
        weighted_i = weighted_i + 13'(k) * 13'(level_i[r][k]);
        weighted_q = weighted_q + 13'(k) * 13'(level_q[r][k]);
      end
      gain_i[r] <= sum_i;
      gain_q[r] <= sum_q;
      moment_i[r] <= weighted_i;
      moment_q[r] <= weighted_q;
    end
  end

  // products of moment and gain, and gain power
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      moment_gain[r][0] <= 25'(moment_i[r]) * 25'(gain_i[r]);
      moment_gain[r][1] <= 25'(moment_q[r]) * 25'(gain_q[r]);
      power[r][0] <= 23'($unsigned(24'(gain_i[r]) * 24'(gain_i[r])));
      power[r][1] <= 23'($unsigned(24'(gain_q[r]) * 24'(gain_q[r])));
    end
  end

  // N and D
  always_ff @(posedge clk) begin
    delay_sum <= 27'(moment_gain[0][0]) + 27'(moment_gain[0][1]) + 27'(moment_gain[1][0]) + 27'(moment_gain[1][1]);
    gain_sum <= 24'(power[0][0]) + 24'(power[0][1]) + 24'(power[1][0]) + 24'(power[1][1]);
  end

  // 4N >= (2s - 1) D for s = 1 .. 2 TAPS - 2, counted
  always_ff @(posedge clk) begin
    logic [3:0] count;
    count = '0;
    for (int s = 1; s <= STEPS; s++) begin
      if ($signed({delay_sum[26], delay_sum, 2'b00}) >= $signed({1'b0, 29'(2 * s - 1) * 29'(gain_sum)})) begin
        count = count + 4'd1;
      end
    end
    delay <= gain_sum == '0 ? 4'(2 * CENTRE) : count;
  end

  if (TAPS < 4) begin : g_unbounded
    assign point = delay;
  end else begin : g_bounded
    localparam int HALF = TAPS / 2;

    logic [16:0] energy [TAPS];
    logic [16:0] best_energy [2];
    logic [2:0]  best_tap [2];
    logic [2:0]  main;
    logic [2:0]  main_held;

    // tap energies of the row, a = hm >>> 4
    always_ff @(posedge clk) begin
      for (int k = 0; k < TAPS; k++) begin
        logic [16:0] sum;
        sum = '0;
        for (int r = 0; r < 2; r++) begin
          sum = sum + 17'($unsigned(16'(level_i[r][k] * level_i[r][k])))
                    + 17'($unsigned(16'(level_q[r][k] * level_q[r][k])));
        end
        energy[k] <= sum;
      end
    end

    // Main tap, the lowest index among the largest energies, found in two
    // halves and then combined to keep each stage short.
    always_ff @(posedge clk) begin
      logic [16:0] low_energy;
      logic [16:0] high_energy;
      logic [2:0]  low_tap;
      logic [2:0]  high_tap;
      low_energy = energy[0];
      low_tap = '0;
      for (int k = 1; k < HALF; k++) begin
        if (energy[k] > low_energy) begin
          low_energy = energy[k];
          low_tap = 3'(k);
        end
      end
      high_energy = energy[HALF];
      high_tap = 3'(HALF);
      for (int k = HALF + 1; k < TAPS; k++) begin
        if (energy[k] > high_energy) begin
          high_energy = energy[k];
          high_tap = 3'(k);
        end
      end
      best_energy[0] <= low_energy;
      best_energy[1] <= high_energy;
      best_tap[0] <= low_tap;
      best_tap[1] <= high_tap;
    end

    always_ff @(posedge clk) begin
      main <= best_energy[1] > best_energy[0] ? best_tap[1] : best_tap[0];
      main_held <= main;
    end

    // S within main + 1 .. main + TAPS - 2, so that the reflection of the
    // main tap is never the first or the last tap
    always_ff @(posedge clk) begin
      if (delay < 4'(main_held) + 4'd1) begin
        point <= 4'(main_held) + 4'd1;
      end else if (delay > 4'(main_held) + 4'(TAPS - 2)) begin
        point <= 4'(main_held) + 4'(TAPS - 2);
      end else begin
        point <= delay;
      end
    end
  end

endmodule
