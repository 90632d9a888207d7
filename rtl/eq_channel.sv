// Channel partition: echo canceller, 2x2 butterfly equalizer and adaptation.
// clk_rx reaches three regional gates after the scan clock mux. The butterfly
// gate follows chan_on until the updates in flight are written, the canceller
// gate canc_on, and the tap-update gate opens on the one edge in four that
// writes an update. Each gate is held open while the clk_rx domain is in reset.
module eq_channel #(
  parameter int TAPS = 3
) (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [11:0] adc_x_i,
  input  logic [11:0] adc_x_q,
  input  logic [11:0] adc_y_i,
  input  logic [11:0] adc_y_q,
  output logic [5:0]  soft_x_i,
  output logic [5:0]  soft_x_q,
  output logic [5:0]  soft_y_i,
  output logic [5:0]  soft_y_q,
  output logic        soft_valid,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [7:0]  txw_sym,
  input  logic        txw_valid,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_ready,
  output logic [15:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement, so the RTL leaves scan_in open.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Sample line length for the updaters' regressors, window line length for
  // the canceller steps, and the canceller gate's hold after canc_on falls.
  localparam int HISTORY = TAPS + 17;
  localparam int SYMBOLS = 19 + (TAPS / 2 + 1) / 2;
  localparam int FLUSH = SYMBOLS + 2;
  localparam int GRID_TRIAL = 512;

  logic clk_rx_root;
  logic clk_tx_root;
  logic clk_butterfly;
  logic clk_canceller;
  logic clk_taps;
  logic rx_reset;

  logic [7:0]  window_sym;
  logic        window_valid;
  logic        fifo_started;
  logic        fifo_error;

  logic        chan_on;
  logic        canc_on;
  logic        adapt_on;
  logic [3:0]  mu_mma;
  logic [3:0]  mu_dd;
  logic [3:0]  mu_canc;
  logic [15:0] r_mma;
  logic [15:0] release_count;
  logic [15:0] dd_start;
  logic [1:0]  mode;
  logic [15:0] update_count;

  logic [1:0]  phase;
  logic        canceller_enable;
  logic        update_enable;
  logic        update_busy;
  logic        soft_enable;
  logic        load_error;
  logic        use_decisions;
  logic [3:0]  step_shift;
  logic [3:0]  canceller_shift;
  logic        canceller_update;
  logic        slaved_write;
  logic        used;
  logic        grid_change_b;
  logic        grid_restore_b;
  logic        grid_write;
  logic        grid_restore;
  logic        offset;
  logic        offset_next;

  logic signed [5:0]  sample_i [2][2];
  logic signed [5:0]  sample_q [2][2];
  logic [8:0]         symbol_line [SYMBOLS];
  logic signed [7:0]  x_i [2][2];
  logic signed [7:0]  x_q [2][2];
  logic signed [7:0]  line_i [2][HISTORY];
  logic signed [7:0]  line_q [2][HISTORY];
  logic signed [16:0] total_i [2];
  logic signed [16:0] total_q [2];
  logic signed [7:0]  error_i [2];
  logic signed [7:0]  error_q [2];
  logic signed [11:0] tap_i [2][2][TAPS];
  logic signed [11:0] tap_q [2][2][TAPS];
  logic signed [9:0]  canceller_tap_i [2][2][12];
  logic signed [9:0]  canceller_tap_q [2][2][12];

  assign scan_out = '0;

  // clocks and reset
  clock_mux u_rx_clock_mux (
    .functional_clk (clk_rx),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_rx_root)
  );

  clock_mux u_tx_clock_mux (
    .functional_clk (clk_tx),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_tx_root)
  );

  reset_sync u_rx_reset_sync (
    .clk     (clk_rx_root),
    .reset_n (rst_rx_n),
    .reset   (rx_reset)
  );

  always_ff @(posedge clk_rx_root) begin
    reg_ready <= !rx_reset;
  end

  clock_gate u_butterfly_gate (
    .clk         (clk_rx_root),
    .enable      (chan_on || update_busy || rx_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_butterfly)
  );

  clock_gate u_canceller_gate (
    .clk         (clk_rx_root),
    .enable      (canceller_enable || rx_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_canceller)
  );

  clock_gate u_update_gate (
    .clk         (clk_rx_root),
    .enable      (update_enable || rx_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_taps)
  );

  // transmit window and registers
  tx_window_fifo u_tx_window_fifo (
    .clk_tx       (clk_tx_root),
    .rst_tx_n     (rst_tx_n),
    .txw_sym      (txw_sym),
    .txw_valid    (txw_valid),
    .clk_rx       (clk_rx_root),
    .rst_rx_n     (rst_rx_n),
    .rx_reset     (rx_reset),
    .window_sym   (window_sym),
    .window_valid (window_valid),
    .started      (fifo_started),
    .fifo_error   (fifo_error)
  );

  chan_regs u_chan_regs (
    .clk           (clk_rx_root),
    .reset         (rx_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .fifo_started  (fifo_started),
    .fifo_error    (fifo_error),
    .mode          (mode),
    .update_count  (update_count),
    .chan_on       (chan_on),
    .canc_on       (canc_on),
    .adapt_on      (adapt_on),
    .mu_mma        (mu_mma),
    .mu_dd         (mu_dd),
    .mu_canc       (mu_canc),
    .r_mma         (r_mma),
    .release_count (release_count),
    .dd_start      (dd_start)
  );

  adapt_control #(
    .TAPS   (TAPS),
    .FLUSH  (FLUSH),
    .SEARCH (3 * GRID_TRIAL)
  ) u_adapt_control (
    .clk              (clk_rx_root),
    .reset            (rx_reset),
    .chan_on          (chan_on),
    .canc_on          (canc_on),
    .adapt_on         (adapt_on),
    .fifo_started     (fifo_started),
    .mu_mma           (mu_mma),
    .mu_dd            (mu_dd),
    .mu_canc          (mu_canc),
    .release_count    (release_count),
    .dd_start         (dd_start),
    .grid_change_b    (grid_change_b),
    .grid_restore_b   (grid_restore_b),
    .phase            (phase),
    .canceller_enable (canceller_enable),
    .update_enable    (update_enable),
    .update_busy      (update_busy),
    .soft_enable      (soft_enable),
    .load_error       (load_error),
    .use_decisions    (use_decisions),
    .step_shift       (step_shift),
    .canceller_shift  (canceller_shift),
    .canceller_update (canceller_update),
    .slaved_write     (slaved_write),
    .grid_write       (grid_write),
    .grid_restore     (grid_restore),
    .used             (used),
    .mode             (mode),
    .update_count     (update_count)
  );

  grid_search #(
    .TRIAL (GRID_TRIAL)
  ) u_grid_search (
    .clk          (clk_rx_root),
    .reset        (rx_reset),
    .phase        (phase),
    .used         (used),
    .update_count (update_count),
    .offset       (offset),
    .error_i      (error_i[0]),
    .error_q      (error_q[0]),
    .change_b     (grid_change_b),
    .restore_b    (grid_restore_b)
  );

  // The grid offset that the multipliers read from the next edge on
  assign offset_next = offset ^ (update_enable && grid_write);

  // data path
  chan_input u_chan_input (
    .clk      (clk_rx_root),
    .reset    (rx_reset),
    .adc_x_i  (adc_x_i),
    .adc_x_q  (adc_x_q),
    .adc_y_i  (adc_y_i),
    .adc_y_q  (adc_y_q),
    .sample_i (sample_i),
    .sample_q (sample_q)
  );

  echo_canceller #(
    .SYMBOLS (SYMBOLS)
  ) u_echo_canceller (
    .clk          (clk_canceller),
    .reset        (rx_reset),
    .window_sym   (window_sym),
    .window_valid (window_valid),
    .canc_on      (canc_on),
    .tap_i        (canceller_tap_i),
    .tap_q        (canceller_tap_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .symbol_line  (symbol_line),
    .x_i          (x_i),
    .x_q          (x_q)
  );

  butterfly_fir #(
    .TAPS    (TAPS),
    .HISTORY (HISTORY)
  ) u_butterfly_fir (
    .clk         (clk_butterfly),
    .offset_next (offset_next),
    .x_i         (x_i),
    .x_q         (x_q),
    .tap_i       (tap_i),
    .tap_q       (tap_q),
    .line_i      (line_i),
    .line_q      (line_q),
    .total_i     (total_i),
    .total_q     (total_q)
  );

  error_unit u_error_unit (
    .clk           (clk_butterfly),
    .clk_output    (clk_rx_root),
    .reset         (rx_reset),
    .total_i       (total_i),
    .total_q       (total_q),
    .r_mma         (r_mma),
    .use_decisions (use_decisions),
    .load_error    (load_error),
    .soft_enable   (soft_enable),
    .error_i       (error_i),
    .error_q       (error_q),
    .soft_x_i      (soft_x_i),
    .soft_x_q      (soft_x_q),
    .soft_y_i      (soft_y_i),
    .soft_y_q      (soft_y_q),
    .soft_valid    (soft_valid)
  );

  tap_update #(
    .TAPS    (TAPS),
    .HISTORY (HISTORY),
    .SYMBOLS (SYMBOLS)
  ) u_tap_update (
    .clk_butterfly    (clk_butterfly),
    .clk_canceller    (clk_canceller),
    .clk_taps         (clk_taps),
    .reset            (rx_reset),
    .phase            (phase),
    .error_i          (error_i),
    .error_q          (error_q),
    .step_shift       (step_shift),
    .canceller_shift  (canceller_shift),
    .canceller_update (canceller_update),
    .slaved_write     (slaved_write),
    .use_decisions    (use_decisions),
    .grid_write       (grid_write),
    .grid_restore     (grid_restore),
    .line_i           (line_i),
    .line_q           (line_q),
    .symbol_line      (symbol_line),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .canceller_tap_i  (canceller_tap_i),
    .canceller_tap_q  (canceller_tap_q),
    .offset           (offset)
  );

endmodule
