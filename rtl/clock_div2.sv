// clk_tx divided by 2 for clk_cfg, with cfg_phase as its clk_tx-side copy
module clock_div2 (
  input  logic clk,
  input  logic rst_tx_n,
  input  logic rst_cfg_n,
  output logic divided_clk,
  output logic phase
);

  // The divider is reset only while both resets are asserted, so a reset of
  // clk_tx alone leaves clk_cfg and the register interface running.
  logic both_reset_n;
  logic reset;

  assign both_reset_n = rst_tx_n | rst_cfg_n;

  reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (both_reset_n),
    .reset   (reset)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= !divided_clk;
    end
  end

  // A separate flop drives cfg_phase so that the clock net never feeds data.
  // Synthesis must keep it although it equals divided_clk.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

endmodule
