// ADC input register and the one-cycle delay that meets the echo estimate
module chan_input (
  input  logic              clk,
  input  logic              reset,
  input  logic [11:0]       adc_x_i,
  input  logic [11:0]       adc_x_q,
  input  logic [11:0]       adc_y_i,
  input  logic [11:0]       adc_y_q,
  output logic signed [5:0] sample_i [2][2],
  output logic signed [5:0] sample_q [2][2]
);

  logic [11:0] bus_i [2];
  logic [11:0] bus_q [2];

  // Reset loads zero so that every symbol before the first is zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_i[0] <= '0;
      bus_q[0] <= '0;
      bus_i[1] <= '0;
      bus_q[1] <= '0;
    end else begin
      bus_i[0] <= adc_x_i;
      bus_q[0] <= adc_x_q;
      bus_i[1] <= adc_y_i;
      bus_q[1] <= adc_y_q;
    end
  end

  // earlier sample in bits [5:0]
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      sample_i[r][0] <= bus_i[r][5:0];
      sample_i[r][1] <= bus_i[r][11:6];
      sample_q[r][0] <= bus_q[r][5:0];
      sample_q[r][1] <= bus_q[r][11:6];
    end
  end

endmodule
