// Scan shift check of a gate netlist through its chains, behind the generated scan_dut
module scan_shift_tb #(
  parameter int CHAINS = 8
);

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
  logic lockup_q;

  SDFHx1_ASAP7_75t_L u_scan_small (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(scan_small_qn));
  SDFHx4_ASAP7_75t_L u_scan_large (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(scan_large_qn));
  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(cell_clk), .D(cell_d), .QN(plain_qn));
  DLLx1_ASAP7_75t_L u_lockup (.CLK(cell_clk), .D(cell_d), .Q(lockup_q));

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

  // The lockup latch must follow D while its clock is low and hold while it is high.
  task automatic expect_lockup(input logic q, input string step);
    if (lockup_q !== q) begin
      $display("cell model: lockup latch: %s: Q %b, expected %b", step, lockup_q, q);
      failures++;
    end
  endtask

  task automatic check_lockup_model();
    cell_clk = 1'b0;
    cell_d = 1'b1;
    #1ns;
    expect_lockup(1'b1, "clock low, D = 1");
    cell_d = 1'b0;
    #1ns;
    expect_lockup(1'b0, "clock low, D = 0");
    cell_clk = 1'b1;
    #1ns;
    cell_d = 1'b1;
    #1ns;
    expect_lockup(1'b0, "clock high, D changed to 1");
    cell_clk = 1'b0;
    #1ns;
    expect_lockup(1'b1, "clock low again");
  endtask

  // design
  // scan_dut holds the level in shift mode, with its functional clocks low and every other
  // input at 0, and brings out the chains under test as bits 0 to CHAINS - 1.
  logic scan_clk = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .scan_clk  (scan_clk),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #HALF_PERIOD scan_clk = !scan_clk;

  // expected chains
  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int longest = 0;
  int first_chain = 0;

  task automatic read_chains();
    int reported = 0;

    if (!$value$plusargs("chains=%d", reported) || reported != CHAINS) begin
      $display("stitching report gives %0d chains, the testbench was built for %0d", reported, CHAINS);
      failures++;
    end
    void'($value$plusargs("first=%d", first_chain));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain])) begin
        $display("chain %0d: no expected length or polarity given", first_chain + chain);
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
      first_chain + chain, length, expected_invert[chain],
      measured < 0 ? "none" : $sformatf("%0d inverted %0d", measured, measured_invert),
      unknown, mismatches, first_bad, verdict);
  endtask

  initial begin
    check_cell_models();
    check_lockup_model();
    read_chains();

    // Resets pulse while scan_clk runs so that the synchronizers, which are off the
    // chains, leave a known state behind. Shifting does not depend on them.
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    reset_n = 1'b1;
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
