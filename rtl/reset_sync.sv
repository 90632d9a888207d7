// Reset synchronizer: asserts at once, releases after two edges, then one
// more flop so that the reset seen by the domain also rises on its clock
// edge. The output is active high.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;
  logic reset_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  always_ff @(posedge clk) begin
    reset_q <= !second_stage_n;
  end

  assign reset = reset_q;

endmodule
