// clk_tx divided by 2 for clk_cfg, with cfg_phase as its clk_tx-side copy
module clock_div2 (
  input  logic clk,
  input  logic rst_tx_n,
  input  logic rst_cfg_n,
  output logic divided_clk,
  output logic phase,
  output logic stop_hold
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

  // The clk_cfg domain's reset_sync takes no step while the divided clock is
  // stopped, so stop_hold keeps that domain in reset from the stop through the
  // first divided edge after the restart. Two flops after the divider's reset
  // make it rise and fall only at clk_tx edges that are not divided edges.
  logic stopped;

  always_ff @(posedge clk) begin
    stopped <= reset;
    stop_hold <= stopped;
  end

endmodule
