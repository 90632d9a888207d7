// Scan shift check of the eq_channel gate netlist through all eight chains
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam time HALF_PERIOD = 10ns;

  int failures = 0;

  // cell model check
  logic cell_clk = 1'b0;
  logic cell_d = 1'b0;
  logic cell_si = 1'b0;
  logic cell_se = 1'b0;
  logic scan_small_qn;
  logic scan_large_qn;
  logic plain_qn;

  SDFHx1_ASAP7_75t_L u_scan_small (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(scan_small_qn));
  SDFHx4_ASAP7_75t_L u_scan_large (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(scan_large_qn));
  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(cell_clk), .D(cell_d), .QN(plain_qn));

  task automatic expect_cells(input logic scan_qn, input logic qn, input string step);
    if (scan_small_qn !== scan_qn || scan_large_qn !== scan_qn || plain_qn !== qn) begin
      $display("cell model: %s: scan QN %b %b, plain QN %b, expected %b and %b",
        step, scan_small_qn, scan_large_qn, plain_qn, scan_qn, qn);
      failures++;
    end
  endtask

  task automatic clock_cells();
    #1ns cell_clk = 1'b1;
    #1ns cell_clk = 1'b0;
    #1ns;
  endtask

  task automatic check_cell_models();
    cell_d = 1'b1;
    cell_si = 1'b0;
    cell_se = 1'b0;
    clock_cells();
    expect_cells(1'b0, 1'b0, "D = 1 with SE low");

    cell_d = 1'b0;
    #1ns;
    expect_cells(1'b0, 1'b0, "D changed without an edge");
    cell_clk = 1'b1;
    #1ns;
    expect_cells(1'b1, 1'b1, "rising edge");
    cell_d = 1'b1;
    cell_clk = 1'b0;
    #1ns;
    expect_cells(1'b1, 1'b1, "falling edge");

    cell_se = 1'b1;
    cell_si = 1'b1;
    cell_d = 1'b0;
    clock_cells();
    expect_cells(1'b0, 1'b1, "SE high, SI = 1, D = 0");
    cell_si = 1'b0;
    cell_d = 1'b1;
    clock_cells();
    expect_cells(1'b1, 1'b0, "SE high, SI = 0, D = 1");

    // A shifting flop must ignore an unknown D, or X spreads from the unreset datapath.
    cell_d = 1'bx;
    cell_si = 1'b1;
    clock_cells();
    expect_cells(1'b0, 1'bx, "SE high, SI = 1, D unknown");
    cell_si = 1'b0;
    clock_cells();
    expect_cells(1'b1, 1'bx, "SE high, SI = 0, D unknown");
  endtask

  // partition
  logic scan_clk = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic reg_ack;
  logic reg_ready;
  logic [15:0] reg_rdata;
  logic soft_valid;
  logic [5:0] soft_x_i;
  logic [5:0] soft_x_q;
  logic [5:0] soft_y_i;
  logic [5:0] soft_y_q;

  eq_channel dut (
    .clk_rx (1'b0),
    .clk_tx (1'b0),
    .rst_rx_n (rst_rx_n),
    .rst_tx_n (rst_tx_n),
    .scan_clk (scan_clk),
    .scan_en (1'b1),
    .scan_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .adc_x_i (12'd0),
    .adc_x_q (12'd0),
    .adc_y_i (12'd0),
    .adc_y_q (12'd0),
    .txw_sym (8'd0),
    .txw_valid (1'b0),
    .reg_req (1'b0),
    .reg_write (1'b0),
    .reg_addr (8'd0),
    .reg_wdata (16'd0),
    .reg_ack (reg_ack),
    .reg_ready (reg_ready),
    .reg_rdata (reg_rdata),
    .soft_valid (soft_valid),
    .soft_x_i (soft_x_i),
    .soft_x_q (soft_x_q),
    .soft_y_i (soft_y_i),
    .soft_y_q (soft_y_q)
  );

  always #HALF_PERIOD scan_clk = !scan_clk;

  // expected chains
  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int longest = 0;

  task automatic read_chains();
    int reported = 0;

    if (!$value$plusargs("chains=%d", reported) || reported != CHAINS) begin
      $display("stitching report gives %0d chains, the partition has %0d", reported, CHAINS);
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain])) begin
        $display("chain %0d: no expected length or polarity given", chain);
        failures++;
        expected_length[chain] = 0;
        expected_invert[chain] = 0;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
  endtask

  // shift
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  task automatic shift(input int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1ace_5eed ^ (32'h0101_0101 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(scan_in[chain]);
      end
    end
  endtask

  // The bit seen before rising edge k left scan_in before edge k - delay.
  function automatic bit delay_fits(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chain(input int chain);
    int length = expected_length[chain];
    int unknown = 0;
    int mismatches = 0;
    int first_bad = -1;
    int measured = -1;
    int measured_invert = 0;
    string verdict;

    for (int cycle = length; cycle < seen[chain].size(); cycle++) begin
      logic wanted = sent[chain][cycle - length] ^ expected_invert[chain][0];

      if ($isunknown(seen[chain][cycle])) begin
        unknown++;
      end else if (seen[chain][cycle] !== wanted) begin
        mismatches++;
      end
      if (first_bad < 0 && seen[chain][cycle] !== wanted) begin
        first_bad = cycle;
      end
    end

    for (int delay = 0; delay <= seen[chain].size() - MARGIN / 2 && measured < 0; delay++) begin
      for (int invert = 0; invert < 2 && measured < 0; invert++) begin
        if (delay_fits(chain, delay, invert[0])) begin
          measured = delay;
          measured_invert = invert;
        end
      end
    end

    verdict = (unknown == 0 && mismatches == 0 && measured == length && measured_invert == expected_invert[chain])
      ? "ok" : "FAIL";
    if (verdict != "ok") begin
      failures++;
    end
    $display("chain %0d: length %0d, inverted %0d, measured %s, unknown %0d, mismatches %0d, first bad cycle %0d: %s",
      chain, length, expected_invert[chain],
      measured < 0 ? "none" : $sformatf("%0d inverted %0d", measured, measured_invert),
      unknown, mismatches, first_bad, verdict);
  endtask

  initial begin
    check_cell_models();
    read_chains();

    // Resets pulse while scan_clk runs so that the synchronizers, which are off the
    // chains, leave a known state behind. Shifting does not depend on them.
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    repeat (4) @(posedge scan_clk);

    shift(longest + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, longest + MARGIN);
    end else begin
      $error("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
