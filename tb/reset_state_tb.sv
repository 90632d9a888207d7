// Four-state reset check of eq_top. Every flop and every reset starts unknown.
// The resets fall together and are released in the documented start-up order:
// clk_tx and the channels first, clk_cfg once its divided clock has run for 8
// cycles. clk_cfg stops during the joint reset without an edge, so its domain
// keeps unknown flops until the divider restarts, as the hardware keeps its
// power-up state. From the first clk_cfg edge after the restart that domain
// must be in reset, with the AXI4-Lite ready and valid outputs and every
// reg_req known and low. After release no output and no control state of the
// channels may be unknown. The channels stay disabled, so their transmit
// clocks run only while clk_tx is in reset, which is what the gates' reset
// term is for.
module reset_state_tb;

  localparam real PERIOD_NS = 0.66667;

  logic clk_tx = 1'b0;
  logic [3:0] clk_rx = 4'b0;
  logic scan_clk = 1'b0;
  logic rst_tx_n = 1'bx;
  logic rst_cfg_n = 1'bx;
  logic [3:0] rst_rx_n = 4'bx;
  int failures = 0;

  // ports
  logic [5:0] soft_x_i [4];
  logic [5:0] soft_x_q [4];
  logic [5:0] soft_y_i [4];
  logic [5:0] soft_y_q [4];
  logic [3:0] soft_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic cfg_phase;
  logic [35:0] scan_out;

  eq_top dut (
    .clk_rx0 (clk_rx[0]), .rst_rx0_n (rst_rx_n[0]),
    .adc0_x_i (12'd0), .adc0_x_q (12'd0), .adc0_y_i (12'd0), .adc0_y_q (12'd0),
    .soft0_x_i (soft_x_i[0]), .soft0_x_q (soft_x_q[0]), .soft0_y_i (soft_y_i[0]), .soft0_y_q (soft_y_q[0]),
    .soft0_valid (soft_valid[0]),
    .clk_rx1 (clk_rx[1]), .rst_rx1_n (rst_rx_n[1]),
    .adc1_x_i (12'd0), .adc1_x_q (12'd0), .adc1_y_i (12'd0), .adc1_y_q (12'd0),
    .soft1_x_i (soft_x_i[1]), .soft1_x_q (soft_x_q[1]), .soft1_y_i (soft_y_i[1]), .soft1_y_q (soft_y_q[1]),
    .soft1_valid (soft_valid[1]),
    .clk_rx2 (clk_rx[2]), .rst_rx2_n (rst_rx_n[2]),
    .adc2_x_i (12'd0), .adc2_x_q (12'd0), .adc2_y_i (12'd0), .adc2_y_q (12'd0),
    .soft2_x_i (soft_x_i[2]), .soft2_x_q (soft_x_q[2]), .soft2_y_i (soft_y_i[2]), .soft2_y_q (soft_y_q[2]),
    .soft2_valid (soft_valid[2]),
    .clk_rx3 (clk_rx[3]), .rst_rx3_n (rst_rx_n[3]),
    .adc3_x_i (12'd0), .adc3_x_q (12'd0), .adc3_y_i (12'd0), .adc3_y_q (12'd0),
    .soft3_x_i (soft_x_i[3]), .soft3_x_q (soft_x_q[3]), .soft3_y_i (soft_y_i[3]), .soft3_y_q (soft_y_q[3]),
    .soft3_valid (soft_valid[3]),
    .clk_tx (clk_tx), .rst_tx_n (rst_tx_n), .rst_cfg_n (rst_cfg_n),
    .txs0_sym (8'd0), .txs0_valid (1'b1), .txs1_sym (8'd0), .txs1_valid (1'b1),
    .txs2_sym (8'd0), .txs2_valid (1'b1), .txs3_sym (8'd0), .txs3_valid (1'b1),
    .s_axi_awaddr (16'd0), .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready),
    .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0), .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready),
    .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1),
    .s_axi_araddr (16'd0), .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready),
    .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp), .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1),
    .cfg_phase (cfg_phase),
    .scan_clk (scan_clk), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (36'd0), .scan_out (scan_out)
  );

  // clocks at unrelated phases
  always #(PERIOD_NS / 2) clk_tx = !clk_tx;
  always #(PERIOD_NS / 2 + 0.011) clk_rx[0] = !clk_rx[0];
  always #(PERIOD_NS / 2 + 0.023) clk_rx[1] = !clk_rx[1];
  always #(PERIOD_NS / 2 + 0.037) clk_rx[2] = !clk_rx[2];
  always #(PERIOD_NS / 2 + 0.041) clk_rx[3] = !clk_rx[3];
  always #2.5 scan_clk = !scan_clk;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      $display("UNKNOWN %s = %h", name, value);
      failures++;
    end
  endtask

  task automatic check_state(input string when);
    $display("checking %s", when);
    expect_known("s_axi_awready", 64'(s_axi_awready));
    expect_known("s_axi_wready", 64'(s_axi_wready));
    expect_known("s_axi_bvalid", 64'(s_axi_bvalid));
    expect_known("s_axi_bresp", 64'(s_axi_bresp));
    expect_known("s_axi_arready", 64'(s_axi_arready));
    expect_known("s_axi_rvalid", 64'(s_axi_rvalid));
    expect_known("s_axi_rresp", 64'(s_axi_rresp));
    expect_known("cfg_phase", 64'(cfg_phase));
    expect_known("scan_out", 64'(scan_out));
    for (int n = 0; n < 4; n++) begin
      expect_known($sformatf("soft%0d_valid", n), 64'(soft_valid[n]));
      expect_known($sformatf("soft%0d", n), {40'd0, soft_x_i[n], soft_x_q[n], soft_y_i[n], soft_y_q[n]});
    end
    expect_known("reg_ready", 64'({dut.u_chan0.reg_ready, dut.u_chan1.reg_ready, dut.u_chan2.reg_ready, dut.u_chan3.reg_ready}));
    expect_known("reg_ack", 64'({dut.u_chan0.reg_ack, dut.u_chan1.reg_ack, dut.u_chan2.reg_ack, dut.u_chan3.reg_ack}));
    expect_known("txw_valid", 64'({dut.u_chan0.txw_valid, dut.u_chan1.txw_valid, dut.u_chan2.txw_valid, dut.u_chan3.txw_valid}));
    expect_known("write_pointer 0", 64'(dut.u_chan0.u_tx_window_fifo.write_pointer));
    expect_known("read_pointer 0", 64'(dut.u_chan0.u_tx_window_fifo.read_pointer));
    expect_known("write_pointer 3", 64'(dut.u_chan3.u_tx_window_fifo.write_pointer));
    expect_known("read_pointer 3", 64'(dut.u_chan3.u_tx_window_fifo.read_pointer));
    for (int o = 0; o < 2; o++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 3; k++) begin
          expect_known("butterfly tap 0", {28'd0, dut.u_chan0.u_tap_update.h_i[o][r][k], dut.u_chan0.u_tap_update.h_q[o][r][k]});
          expect_known("butterfly tap 3", {28'd0, dut.u_chan3.u_tap_update.h_i[o][r][k], dut.u_chan3.u_tap_update.h_q[o][r][k]});
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 12; j++) begin
          expect_known("canceller tap 0", {32'd0, dut.u_chan0.u_tap_update.c_i[r][p][j], dut.u_chan0.u_tap_update.c_q[r][p][j]});
          expect_known("canceller tap 3", {32'd0, dut.u_chan3.u_tap_update.c_i[r][p][j], dut.u_chan3.u_tap_update.c_q[r][p][j]});
        end
      end
    end
  endtask

  // clk_cfg domain in reset after the restart
  int cfg_edges = 0;
  bit cfg_watch = 1'b0;

  always @(posedge dut.clk_cfg) cfg_edges++;

  always @(negedge clk_tx) begin
    if (cfg_watch && cfg_edges > 0) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0) begin
        $display("AXI4-Lite ready or valid %b at %0.3f ns, clk_cfg domain in reset",
                 {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, $realtime);
        failures++;
      end
      if ({dut.u_chan3.reg_req, dut.u_chan2.reg_req, dut.u_chan1.reg_req, dut.u_chan0.reg_req} !== 4'd0) begin
        $display("reg_req %b at %0.3f ns, clk_cfg domain in reset",
                 {dut.u_chan3.reg_req, dut.u_chan2.reg_req, dut.u_chan1.reg_req, dut.u_chan0.reg_req}, $realtime);
        failures++;
      end
    end
  end

  initial begin
    #0.1;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = 4'b0000;
    #(16 * 2 * PERIOD_NS);
    $display("clk_cfg edges during the joint reset: %0d", cfg_edges);
    if (cfg_edges != 0) failures++;
    rst_tx_n = 1'b1;
    rst_rx_n = 4'b1111;
    cfg_watch = 1'b1;
    #(8 * 2 * PERIOD_NS);
    rst_cfg_n = 1'b1;
    @(posedge dut.clk_cfg);
    @(posedge dut.clk_cfg);
    cfg_watch = 1'b0;
    #(8 * 2 * PERIOD_NS);
    check_state("after release");
    #(200 * PERIOD_NS);
    check_state("200 cycles later");
    if (failures == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $error("RESET STATE FAIL: %0d unknown values", failures);
    end
    $finish;
  end

endmodule
