// Sample grid search during slaved acquisition.
// The butterfly acquires on grid 0 for TRIAL updates while the canceller
// settles, then goes on from output 1's taps on grid 1 for TRIAL updates, and
// again on grid 0 for TRIAL more. Output 1's error power is summed over
// the second half of each of the last two trials, and when grid 1 gave the
// smaller sum its taps and grid are brought back at the end. TRIAL must be a
// power of two.
module grid_search #(
  parameter int TRIAL = 512
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        phase,
  input  logic              used,
  input  logic [15:0]       update_count,
  input  logic              offset,
  input  logic signed [7:0] error_i,
  input  logic signed [7:0] error_q,
  output logic              change_b,
  output logic              restore_b
);

  localparam logic [15:0] SETTLE_END = 16'(TRIAL - 1);
  localparam logic [15:0] FIRST_END = 16'(2 * TRIAL - 1);
  localparam logic [15:0] SECOND_END = 16'(3 * TRIAL - 1);
  localparam logic [15:0] SEARCH_UPDATES = 16'(3 * TRIAL);
  localparam logic [15:0] TRIAL_MASK = 16'(TRIAL - 1);
  localparam logic [15:0] HALF_TRIAL = 16'(TRIAL / 2);

  logic        load;
  logic        settle_end;
  logic        first_end;
  logic        second_end;
  logic        switched;
  logic        switched_back;
  logic        switch_a;
  logic        end_a;
  logic        measure_a;
  logic        trial_a;
  logic [15:0] power;
  logic [23:0] cost [2];
  logic        first_lower;

  // The offset shows whether the change before was written, which a closed
  // butterfly gate can prevent, so a restore never loads taps that were not
  // kept.
  assign load = phase == 2'd0;
  assign settle_end = used && update_count == SETTLE_END;
  assign first_end = used && update_count == FIRST_END && switched && offset;
  assign second_end = used && update_count == SECOND_END && switched_back && !offset;

  // decision at the error stage
  always_ff @(posedge clk) begin
    if (reset) begin
      switched <= 1'b0;
      switched_back <= 1'b0;
      switch_a <= 1'b0;
      end_a <= 1'b0;
      measure_a <= 1'b0;
      trial_a <= 1'b0;
    end else if (load) begin
      switched <= switched || settle_end;
      switched_back <= switched_back || first_end;
      switch_a <= settle_end || first_end;
      end_a <= second_end;
      measure_a <= used && update_count >= 16'(TRIAL) && update_count < SEARCH_UPDATES
                   && (update_count & TRIAL_MASK) >= HALF_TRIAL;
      trial_a <= update_count >= 16'(2 * TRIAL);
    end
  end

  // Error power of output 1. The error register holds the candidate's error
  // from the cycle after its load, so the square is taken in phase 1 and
  // summed in phase 2.
  always_ff @(posedge clk) begin
    power <= 16'($unsigned(16'(error_i * error_i))) + 16'($unsigned(16'(error_q * error_q)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cost[0] <= '0;
      cost[1] <= '0;
    end else if (phase == 2'd2 && measure_a) begin
      cost[trial_a] <= cost[trial_a] + 24'(power);
    end
  end

  always_ff @(posedge clk) begin
    first_lower <= cost[0] < cost[1];
  end

  // grid change carried by the update, one stage behind the error stage
  always_ff @(posedge clk) begin
    if (reset) begin
      change_b <= 1'b0;
      restore_b <= 1'b0;
    end else if (load) begin
      change_b <= switch_a || (end_a && first_lower);
      restore_b <= end_a;
    end
  end

endmodule
