// Self-checking testbench of the eq_channel partition
module eq_channel_tb;

  localparam int MAX_SYMBOLS = 32768;
  localparam int HISTORY = 64;
  localparam int SOFT_LATENCY = 8;

  // The sample grid search ends with the update of symbol 6,140 and the three
  // candidates dropped after it. RELEASE and DD_START count from its end.
  localparam int SEARCH_UPDATES = 1536;
  localparam int SEARCH_SYMBOLS = 6200;
  localparam int TRIAL_UPDATES = 512;

  // Pipeline offsets of an update from symbol t: error stage, write edge
  // (the edge that ends cycle t + 16) and the butterfly's tap read for y[t]
  localparam int ERROR_STAGE = 7;
  localparam int UPDATE_WRITE = 16;
  localparam int FIR_READ = 2;
  localparam int GRID_DROPPED = 3;

  // The search corners run on a case whose search ends with a restore
  localparam string CORNER_CASE = "phase_c1";

  localparam int COMPARE_OFF = 0;
  localparam int COMPARE_EXACT = 1;
  localparam int COMPARE_CLOSE = 2;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_MU_MMA = 8'h01;
  localparam logic [7:0] REG_MU_DD = 8'h02;
  localparam logic [7:0] REG_MU_CANC = 8'h03;
  localparam logic [7:0] REG_R_MMA = 8'h04;
  localparam logic [7:0] REG_RELEASE = 8'h05;
  localparam logic [7:0] REG_DD_START = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_UPDATES = 8'h09;

  // Run settings
  string test_name;
  string case_name;
  string case_root;
  real period_ns;
  int period_ps;
  int half_ps;
  int seed;
  int taps;
  int errors = 0;
  int watchdog_us = 0;
  int capture_edge_nominal;
  int release_delta_ps;
  int segment;
  real close_exact_min;
  real close_large_max;

  // Clocks and resets
  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_rx_n = 1'b1;
  logic rst_tx_n = 1'b1;
  bit clocks_running = 1'b0;
  int rx_hold_ps = 0;
  int tx_hold_ps = 0;

  // Partition ports
  logic [11:0] adc_x_i;
  logic [11:0] adc_x_q;
  logic [11:0] adc_y_i;
  logic [11:0] adc_y_q;
  logic [5:0] soft_x_i;
  logic [5:0] soft_x_q;
  logic [5:0] soft_y_i;
  logic [5:0] soft_y_q;
  logic soft_valid;
  logic [7:0] txw_sym;
  logic txw_valid;
  logic reg_req = 1'b0;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic reg_ready;
  logic [15:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  eq_channel dut (
    .clk_rx(clk_rx),
    .rst_rx_n(rst_rx_n),
    .adc_x_i(adc_x_i),
    .adc_x_q(adc_x_q),
    .adc_y_i(adc_y_i),
    .adc_y_q(adc_y_q),
    .soft_x_i(soft_x_i),
    .soft_x_q(soft_x_q),
    .soft_y_i(soft_y_i),
    .soft_y_q(soft_y_q),
    .soft_valid(soft_valid),
    .clk_tx(clk_tx),
    .rst_tx_n(rst_tx_n),
    .txw_sym(txw_sym),
    .txw_valid(txw_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_ready(reg_ready),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [47:0] adc_mem [MAX_SYMBOLS];
  logic [8:0] txw_mem [MAX_SYMBOLS];
  logic [23:0] soft_mem [MAX_SYMBOLS];
  logic [7:0] sent_mem [MAX_SYMBOLS];
  int params [string];
  int case_symbols = 0;
  int case_lag = 0;

  // Stream and compare state
  int rx_edges = 0;
  int tx_edges = 0;
  longint rx_rise_ps = 0;
  longint tx_rise_ps = 0;
  int rx_zero = 1 << 30;
  int tx_zero = 1 << 30;
  int adc_skip = 0;
  int tx_shift = 0;
  bit streams_on = 1'b0;
  int sampled_index [HISTORY];
  int compare_mode = COMPARE_OFF;
  int compare_from = 0;
  int compare_to = 0;
  bit valid_check = 1'b0;
  bit expect_valid = 1'b0;
  bit schedule_check = 1'b0;
  int exact_checked = 0;
  int exact_errors = 0;
  int invalid_seen = 0;
  int close_components = 0;
  int close_exact = 0;
  int close_large = 0;
  int valid_cycles = 0;
  int counted_cycles = 0;
  int error_rate_from = -1;
  int rate_symbols = 0;
  int rate_errors [2] = '{0, 0};
  bit count_throughput = 1'b0;
  bit fill_check = 1'b0;
  bit case_given = 1'b0;

  // soft_valid edges and zero outputs while a chan_on clear is watched
  bit watch_valid = 1'b0;
  int valid_fell = -1;
  int valid_rose = -1;
  int off_nonzero = 0;
  int write_latency = -1;

  // Cycles with chan_on clear, from pause_clear[i] to pause_set[i] - 1
  int pause_clear [$];
  int pause_set [$];

  // Errors and finish

  // $realtime is copied before the multiply, which Verilator otherwise scales wrongly
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0d ps: %s", now_ps(), message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #1ns;
    wait (watchdog_us > 0);
    #(watchdog_us * 1us);
    $display("BENCH FAIL: watchdog after %0d us in test %s", watchdog_us, test_name);
    $finish;
  end

  // Clocks

  always begin
    wait (clocks_running);
    #(half_ps * 1ps);
    clk_tx = 1'b1;
    #(half_ps * 1ps);
    clk_tx = 1'b0;
    if (tx_hold_ps > 0) begin
      #(tx_hold_ps * 1ps);
      tx_hold_ps = 0;
    end
  end

  always begin
    wait (clocks_running);
    #(half_ps * 1ps);
    clk_rx = 1'b1;
    #(half_ps * 1ps);
    clk_rx = 1'b0;
    if (rx_hold_ps > 0) begin
      #(rx_hold_ps * 1ps);
      rx_hold_ps = 0;
    end
  end

  // Scan clock toggles at its own 200 MHz so that every clock of the design runs
  always begin
    wait (clocks_running);
    #2.5ns;
    scan_clk = !scan_clk;
  end

  always @(posedge clk_rx) begin
    rx_edges = rx_edges + 1;
    rx_rise_ps = now_ps();
  end

  always @(posedge clk_tx) begin
    tx_edges = tx_edges + 1;
    tx_rise_ps = now_ps();
  end

  function automatic int rx_phase_now();
    longint difference;
    difference = (rx_rise_ps - tx_rise_ps) % period_ps;
    if (difference < 0) difference += period_ps;
    return int'(difference);
  endfunction

  // Moves the clk_rx edges to phase_ps after the clk_tx edges
  task automatic set_rx_phase(input int phase_ps);
    int shift;
    @(posedge clk_rx);
    @(posedge clk_tx);
    #1ps;
    shift = (phase_ps - rx_phase_now()) % period_ps;
    if (shift < 0) shift += period_ps;
    if (shift != 0) rx_hold_ps = shift;
    repeat (3) @(posedge clk_rx);
    @(posedge clk_tx);
    #1ps;
    check(rx_phase_now() == phase_ps,
          $sformatf("clk_rx phase is %0d ps, wanted %0d ps", rx_phase_now(), phase_ps));
  endtask

  // Stimulus, driven on falling edges

  function automatic logic [47:0] random_adc();
    return {$urandom, $urandom};
  endfunction

  always @(negedge clk_rx) begin
    int next_symbol;
    int index;
    logic [47:0] word;
    next_symbol = rx_edges + 1 - rx_zero;
    index = next_symbol + adc_skip;
    if (next_symbol >= 0) sampled_index[next_symbol % HISTORY] = -1;
    if (streams_on && next_symbol >= 0 && index >= 0 && index < case_symbols) begin
      word = adc_mem[index];
      sampled_index[next_symbol % HISTORY] = index;
    end else begin
      word = random_adc();
    end
    adc_x_i = word[11:0];
    adc_x_q = word[23:12];
    adc_y_i = word[35:24];
    adc_y_q = word[47:36];
  end

  always @(negedge clk_tx) begin
    int line;
    line = tx_edges + 1 - tx_zero + tx_shift;
    if (streams_on && line >= 0 && line < case_symbols) begin
      {txw_valid, txw_sym} = txw_mem[line];
    end else begin
      {txw_valid, txw_sym} = 9'd0;
    end
  end

  // Output checks, sampled in the middle of each clk_rx cycle

  function automatic int soft_value(input logic [5:0] value);
    return int'($signed(value));
  endfunction

  // Level codes {Q, I} of the 16QAM decision, 0 to 3 for -3 to +3
  function automatic logic [1:0] level_code(input logic [5:0] value);
    int level;
    level = soft_value(value);
    if (level >= 16) return 2'd3;
    if (level >= 0) return 2'd2;
    if (level >= -16) return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [3:0] decision(input logic [11:0] output_pair);
    return {level_code(output_pair[11:6]), level_code(output_pair[5:0])};
  endfunction

  always @(negedge clk_rx) begin
    int cycle;
    int symbol;
    int index;
    logic [23:0] seen;
    logic [23:0] wanted;
    int difference;
    int fill;
    bit wanted_valid;
    cycle = rx_edges - rx_zero;
    symbol = cycle - SOFT_LATENCY;
    seen = {soft_y_q, soft_y_i, soft_x_q, soft_x_i};
    if (rst_rx_n && cycle >= 0) begin
      if ($isunknown({seen, soft_valid, reg_ack, reg_ready}))
        fail($sformatf("unknown output in cycle %0d", cycle));
      wanted_valid = symbol >= 0 && (schedule_check ? scheduled_valid(symbol) : expect_valid);
      if (valid_check && soft_valid !== wanted_valid)
        fail($sformatf("soft_valid is %b in cycle %0d, wanted %b", soft_valid, cycle, wanted_valid));
      if (valid_check && !wanted_valid && seen !== 24'd0)
        fail($sformatf("soft outputs %h while soft_valid is low, cycle %0d", seen, cycle));
      if (fill_check && cycle >= case_lag) begin
        fill = (tx_edges - tx_zero + 1) - (cycle - case_lag + 1);
        if (fill < 1 || fill > 16) fail($sformatf("FIFO fill implied by the window lag is %0d in cycle %0d", fill, cycle));
      end
      if (count_throughput) begin
        counted_cycles++;
        if (soft_valid) valid_cycles++;
      end
    end
    index = -1;
    if (rst_rx_n && symbol >= 0) index = sampled_index[symbol % HISTORY];
    if (index >= error_rate_from && error_rate_from >= 0 && index >= 0) begin
      rate_symbols++;
      if (decision(seen[11:0]) != sent_mem[index][3:0]) rate_errors[0]++;
      if (decision(seen[23:12]) != sent_mem[index][7:4]) rate_errors[1]++;
    end
    if (index >= compare_from && index < compare_to && index >= 0) begin
      wanted = soft_mem[index];
      if (compare_mode == COMPARE_EXACT && soft_valid !== 1'b1) begin
        invalid_seen++;
        if (seen !== 24'd0) begin
          exact_errors++;
          fail($sformatf("symbol %0d: soft %h while soft_valid is low", index, seen));
        end
      end else if (compare_mode == COMPARE_EXACT) begin
        exact_checked++;
        if (seen !== wanted) begin
          exact_errors++;
          fail($sformatf("symbol %0d: soft %h, model %h (x_i x_q y_i y_q %0d %0d %0d %0d, model %0d %0d %0d %0d)",
                         index, seen, wanted,
                         soft_value(seen[5:0]), soft_value(seen[11:6]),
                         soft_value(seen[17:12]), soft_value(seen[23:18]),
                         soft_value(wanted[5:0]), soft_value(wanted[11:6]),
                         soft_value(wanted[17:12]), soft_value(wanted[23:18])));
        end
      end else if (compare_mode == COMPARE_CLOSE) begin
        for (int part = 0; part < 4; part++) begin
          difference = soft_value(seen[6 * part +: 6]) - soft_value(wanted[6 * part +: 6]);
          if (difference < 0) difference = -difference;
          close_components++;
          if (difference == 0) close_exact++;
          if (difference > 1) close_large++;
        end
      end
    end
  end

  // Symbol t is marked valid when chan_on was set in every cycle from the one
  // in which the sample line takes its oldest sample on grid 1 (t + 1 - TAPS / 2)
  // to its error stage (data path page, Selection of updates).
  function automatic bit scheduled_valid(input int symbol);
    foreach (pause_clear[i])
      if (pause_clear[i] <= symbol + ERROR_STAGE && pause_set[i] > symbol + 1 - taps / 2) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int scheduled_symbols();
    int count;
    count = 0;
    for (int t = 0; t < case_symbols; t++) count += scheduled_valid(t);
    return count;
  endfunction

  // Register handshake, driven as the top's bridge would

  always @(negedge clk_rx) begin
    if (reg_ack === 1'b1 && reg_ready !== 1'b1)
      fail("reg_ack high while reg_ready is low");
  end

  always @(negedge clk_rx) begin
    int cycle;
    cycle = rx_edges - rx_zero;
    if (watch_valid) begin
      if (soft_valid === 1'b0 && valid_fell < 0) valid_fell = cycle;
      if (soft_valid === 1'b1 && valid_fell >= 0 && valid_rose < 0) valid_rose = cycle;
      if (valid_fell >= 0 && valid_rose < 0 && {soft_y_q, soft_y_i, soft_x_q, soft_x_i} !== 24'd0) off_nonzero++;
    end
  end

  task automatic wait_periods(input int count);
    #(count * period_ps * 1ps);
  endtask

  // Raises reg_req phase_ps after a clk_rx edge, or at a random time when phase_ps is negative
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output bit acknowledged,
                            input int phase_ps = -1, input int hold = -1);
    logic [15:0] held;
    int polls;
    acknowledged = 1'b0;
    read_data = 16'hxxxx;
    polls = 0;
    while (reg_ack === 1'b1 && polls < 64) begin
      #(period_ps * 1ps / 4);
      polls++;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (phase_ps < 0) phase_ps = $urandom_range(period_ps - 1, 1);
    @(posedge clk_rx);
    #(phase_ps * 1ps);
    reg_req = 1'b1;

    // acknowledge within 12 cycles
    polls = 0;
    while (reg_ack !== 1'b1 && polls < 48) begin
      #(period_ps * 1ps / 4);
      polls++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within 12 cycles for %s of address %h",
                     write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    acknowledged = 1'b1;

    // the bridge takes the data after its own synchronizer
    held = reg_rdata;
    if (hold < 0) hold = 2 + $urandom_range(2, 0);
    repeat (hold) begin
      @(negedge clk_rx);
      check(reg_ack === 1'b1, $sformatf("reg_ack fell while reg_req high, address %h", address));
      check(reg_rdata === held, $sformatf("reg_rdata moved from %h to %h while reg_ack high", held, reg_rdata));
    end
    read_data = held;
    reg_req = 1'b0;

    polls = 0;
    while (reg_ack !== 1'b0 && polls < 48) begin
      #(period_ps * 1ps / 4);
      polls++;
    end
    check(reg_ack === 1'b0, $sformatf("reg_ack still high 12 cycles after reg_req fell, address %h", address));

    // address and data are free again once the acknowledge has fallen
    reg_write = $urandom_range(1, 0);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
  endtask

  task automatic reg_write_check(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    bit acknowledged;
    reg_access(1'b0, address, 16'h0, data, acknowledged);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] wanted, input logic [15:0] mask,
                            input string label);
    logic [15:0] data;
    reg_read(address, data);
    check((data & mask) === (wanted & mask),
          $sformatf("%s: register %h reads %h, wanted %h (mask %h)", label, address, data, wanted, mask));
  endtask

  // Register reset values and writable bits of the interface page
  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      REG_CTRL: return 16'h0007;
      REG_MU_MMA: return 16'd3;
      REG_MU_DD: return 16'd4;
      REG_MU_CANC: return 16'd2;
      REG_R_MMA: return 16'd8397;
      REG_RELEASE: return 16'd1024;
      REG_DD_START: return 16'd3072;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] writable_bits(input logic [7:0] address);
    case (address)
      REG_CTRL: return 16'h0007;
      REG_MU_MMA, REG_MU_DD, REG_MU_CANC: return 16'h000f;
      REG_R_MMA, REG_RELEASE, REG_DD_START: return 16'hffff;
      default: return 16'h0000;
    endcase
  endfunction

  // Case files

  task automatic load_case(input string name);
    string path;
    string line;
    string key;
    int value;
    int file;
    path = {case_root, name, "/"};
    params.delete();
    file = $fopen({path, "params.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", path, "params.txt"});
      finish_bench();
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%s %d", key, value) == 2) params[key] = value;
    end
    $fclose(file);
    case_symbols = param("symbols");
    case_lag = param("window_lag");
    if (case_symbols <= 0 || case_symbols > MAX_SYMBOLS || case_lag < 0) begin
      fail($sformatf("case %s: bad parameters, %0d symbols, lag %0d", name, case_symbols, case_lag));
      finish_bench();
    end
    $readmemh({path, "adc.hex"}, adc_mem, 0, case_symbols - 1);
    $readmemh({path, "txw.hex"}, txw_mem, 0, case_symbols - 1);
    $readmemh({path, "soft.hex"}, soft_mem, 0, case_symbols - 1);
    $readmemh({path, "sent.hex"}, sent_mem, 0, case_symbols - 1);
    $display("case %s: %0d symbols, window lag %0d", name, case_symbols, case_lag);
    if (param("taps") != taps) begin
      fail($sformatf("case %s is written for TAPS %0d, the bench runs at TAPS %0d (+taps)", name, param("taps"), taps));
      finish_bench();
    end

    // The model runs from reset, so its settings must be the reset values,
    // unless the case holds chan_on clear while the bench writes them.
    if (!params.exists("chan_on_from")) begin
      check_setting("ctrl", REG_CTRL);
      check_setting("mu_mma", REG_MU_MMA);
      check_setting("mu_dd", REG_MU_DD);
      check_setting("mu_canc", REG_MU_CANC);
      check_setting("r_mma", REG_R_MMA);
      check_setting("release", REG_RELEASE);
      check_setting("dd_start", REG_DD_START);
    end
  endtask

  function automatic int param(input string key);
    if (!params.exists(key)) begin
      fail({"case parameter missing: ", key});
      return -1;
    end
    return params[key];
  endfunction

  task automatic check_setting(input string key, input logic [7:0] address);
    check(param(key) == int'(reset_value(address)),
          $sformatf("case runs with %s %0d, but its reset value is %0d", key, param(key), reset_value(address)));
  endtask

  // Resets

  // A release delta_ps after a clk_rx edge puts the first FIFO entry's
  // pointer capture (A) on rx edge 3 after symbol 0 when the clk_tx edge of
  // that cycle comes after the release, and on edge 4 otherwise.
  function automatic int release_delay(input int phase_ps, input int capture_edge, input bit random_pick);
    int before_tx;
    before_tx = period_ps - phase_ps;
    if (capture_edge == 3) begin
      if (random_pick) return $urandom_range(before_tx - 1, 1);
      return (before_tx + 1) / 2;
    end
    if (random_pick) return $urandom_range(period_ps - 1, before_tx + 1);
    return (before_tx + period_ps) / 2;
  endfunction


  // Both resets released together; the streams start with the case's first symbol
  task automatic joint_reset(input int phase_ps, input int delta_ps);
    streams_on = 1'b0;
    compare_mode = COMPARE_OFF;
    valid_check = 1'b0;
    schedule_check = 1'b0;
    #(period_ps * 1ps / 3);
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    reg_req = 1'b0;
    repeat (8) @(posedge clk_rx);
    set_rx_phase(phase_ps);
    repeat (2) @(posedge clk_rx);
    #(delta_ps * 1ps);
    start_streams();
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
  endtask

  // Counts edges from now, which must be a reset release
  task automatic start_streams();
    rx_zero = rx_edges + 4;
    tx_zero = tx_edges + 4;
    adc_skip = 0;
    tx_shift = 0;
    for (int i = 0; i < HISTORY; i++) sampled_index[i] = -1;
    streams_on = 1'b1;
  endtask

  task automatic wait_symbol(input int symbol);
    while (rx_edges - rx_zero < symbol) begin
      @(posedge clk_rx);
      #1ps;
    end
  endtask

  task automatic exact_from(input int from, input int to);
    compare_from = from;
    compare_to = to;
    compare_mode = COMPARE_EXACT;
  endtask

  task automatic close_from(input int from, input int to);
    compare_from = from;
    compare_to = to;
    close_components = 0;
    close_exact = 0;
    close_large = 0;
    compare_mode = COMPARE_CLOSE;
  endtask

  // Tests

  task automatic reset_counts();
    exact_checked = 0;
    exact_errors = 0;
    invalid_seen = 0;
    rate_symbols = 0;
    rate_errors[0] = 0;
    rate_errors[1] = 0;
    valid_cycles = 0;
    counted_cycles = 0;
  endtask

  // The model's own error count must be met exactly, and the rate must show convergence
  task automatic check_error_rate(input real limit);
    real rate;
    int model_errors;
    for (int o = 0; o < 2; o++) begin
      rate = real'(rate_errors[o]) / real'(rate_symbols);
      model_errors = param($sformatf("out%0d_errors", o + 1));
      $display("output %0d: %0d symbol errors in %0d symbols, model %0d", o + 1, rate_errors[o], rate_symbols,
               model_errors);
      check(rate_symbols > 0 && rate <= limit,
            $sformatf("output %0d symbol error rate %0.2e over %0d symbols, limit %0.1e",
                      o + 1, rate, rate_symbols, limit));
      check(rate_errors[o] == model_errors,
            $sformatf("output %0d: %0d symbol errors, model %0d", o + 1, rate_errors[o], model_errors));
    end
  endtask

  // Whole case from a joint reset, compared bit for bit
  task automatic run_case(input string name, input bit measure, input real rate_limit = 1.0e-3);
    load_case(name);
    reset_counts();
    joint_reset(period_ps / 4, release_delta_ps);
    expect_valid = 1'b1;
    valid_check = 1'b1;
    exact_from(0, case_symbols);
    error_rate_from = param("count_from");
    wait_symbol(200);
    count_throughput = measure;
    wait_symbol(case_symbols + SOFT_LATENCY + 2);
    count_throughput = 1'b0;
    check(exact_checked == case_symbols,
          $sformatf("%0d of %0d soft symbols compared", exact_checked, case_symbols));
    check_error_rate(rate_limit);
  endtask

  task automatic test_workload();
    run_case(case_name, 1'b1);
    $display("FIGURE symbols_per_clock %0.4f", real'(valid_cycles) / real'(counted_cycles));
    check(valid_cycles == counted_cycles,
          $sformatf("soft_valid in %0d of %0d cycles", valid_cycles, counted_cycles));
  endtask

  // Both outputs must carry the two transmit polarizations of one symbol in each clock
  task automatic test_same_symbol();
    run_case(case_name, 1'b0);
    check(param("out1_pol") != param("out2_pol"),
          $sformatf("both outputs carry transmit polarization %0d", param("out1_pol")));
    check(param("out1_delay") == param("out2_delay"),
          $sformatf("output 1 is %0d symbols behind the far end, output 2 %0d",
                    param("out1_delay"), param("out2_delay")));
  endtask

  // Names of a comma-separated plusarg
  function automatic void split_list(input string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Case registers that differ from the reset values, each read back
  task automatic write_settings(input string label);
    string keys [7] = '{"ctrl", "mu_mma", "mu_dd", "mu_canc", "r_mma", "release", "dd_start"};
    for (int address = 1; address <= 6; address++) begin
      if (param(keys[address]) != int'(reset_value(8'(address)))) begin
        reg_write_check(8'(address), 16'(param(keys[address])));
        reg_expect(8'(address), 16'(param(keys[address])), 16'hffff, label);
      end
    end
  endtask

  // A case that holds chan_on clear from its release, or clears it in
  // traffic. The clear after the release is raised in the first cycle after
  // the reset and lands before any candidate is used, the case's settings are
  // written meanwhile, and chan_on is set again from cycle chan_on_from on.
  // Each pause clears chan_on from cycle pauseN_clear and sets it again from
  // pauseN_set. The model's soft symbols are zero wherever soft_valid is low,
  // so every symbol is compared, and soft_valid must follow the schedule.
  task automatic run_program(input string name);
    bit held;
    int start;
    int marked;
    logic [15:0] ctrl;
    held = params.exists("chan_on_from");
    ctrl = 16'(param("ctrl"));
    pause_clear.delete();
    pause_set.delete();
    if (held) begin
      start = param("chan_on_from");
      check(ctrl[0] == 1'b1 && start >= 100,
            $sformatf("case %s: CTRL %h set in cycle %0d leaves no room for the settings", name, ctrl, start));
      pause_clear.push_back(0);
      pause_set.push_back(start);
    end
    if (params.exists("pauses")) begin
      for (int i = 0; i < param("pauses"); i++) begin
        pause_clear.push_back(param($sformatf("pause%0d_clear", i)));
        pause_set.push_back(param($sformatf("pause%0d_set", i)));
      end
    end
    if (write_latency < 0) measure_write_latency();
    reset_counts();
    joint_reset(period_ps / 4, release_delta_ps);
    schedule_check = 1'b1;
    valid_check = 1'b1;
    error_rate_from = param("count_from");
    exact_from(0, case_symbols);
    if (held) begin
      access_after_release(1'b1, REG_CTRL, ctrl & 16'h0006, 16'h0, rx_edges + 3, "chan_on clear");
      write_settings({name, " setting"});
      reg_expect(REG_UPDATES, 16'h0000, 16'hffff, {name, ": UPDATES while chan_on is clear"});
      timed_write(REG_CTRL, ctrl, start + 1);
    end
    foreach (pause_clear[i]) begin
      if (held && i == 0) continue;
      timed_write(REG_CTRL, ctrl & 16'h0006, pause_clear[i] + 1);
      timed_write(REG_CTRL, ctrl, pause_set[i] + 1);
    end

    wait_symbol(case_symbols + SOFT_LATENCY + 2);
    marked = scheduled_symbols();
    check(exact_checked == marked && exact_checked + invalid_seen == case_symbols,
          $sformatf("%s: %0d symbols compared with soft_valid high and %0d with it low, wanted %0d of %0d",
                    name, exact_checked, invalid_seen, marked, case_symbols));
    $display("%s: %0d pauses of chan_on, %0d of %0d symbols marked valid, %0d symbols differ", name,
             pause_clear.size(), exact_checked, case_symbols, exact_errors);
    schedule_check = 1'b0;
    pause_clear.delete();
    pause_set.delete();
    check_error_rate(1.0);
  endtask

  // Cases that need not converge, each from its own joint reset, bit for bit
  // and against the model's error counts only
  task automatic test_exact();
    string names [$];
    split_list(case_name, names);
    foreach (names[i]) begin
      load_case(names[i]);
      if (params.exists("chan_on_from") || params.exists("pauses")) begin
        run_program(names[i]);
      end else begin
        run_case(names[i], 1'b0, 1.0);
      end
    end
  endtask

  // Checks the soft symbols of a window that starts after a disturbance
  task automatic check_close(input string label);
    real exact_share;
    real large_share;
    exact_share = real'(close_exact) / real'(close_components);
    large_share = real'(close_large) / real'(close_components);
    $display("%s: %0d soft components, %0.4f equal to the model, %0.4f off by more than one step",
             label, close_components, exact_share, large_share);
    check(close_components > 0 && exact_share >= close_exact_min && large_share <= close_large_max,
          $sformatf("%s: soft symbols drift from the model, %0.4f equal, %0.4f off by more than one step",
                    label, exact_share, large_share));
  endtask

  // Raises an access with reg_req high just after the clk_rx edge that ends the reset
  task automatic access_after_release(input bit write, input logic [7:0] address,
                                      input logic [15:0] data, input logic [15:0] wanted,
                                      input int release_edge, input string label);
    logic [15:0] read_data;
    bit acknowledged;
    while (rx_edges < release_edge - 1) begin
      @(posedge clk_rx);
      #1ps;
    end
    reg_access(write, address, data, read_data, acknowledged, period_ps / 8);
    if (!write)
      check(read_data === wanted, $sformatf("%s: register %h reads %h, wanted %h", label, address, read_data, wanted));
  endtask

  task automatic test_resets();
    int symbol;
    int release_edge;
    logic [15:0] data;

    load_case(case_name);
    reset_counts();
    joint_reset(period_ps / 4, release_delta_ps);
    expect_valid = 1'b1;
    valid_check = 1'b1;
    exact_from(0, case_symbols);
    fill_check = 1'b1;
    wait_symbol(segment);
    check(exact_checked > 0 && exact_errors == 0, "mismatch before the first reset");

    // rst_rx_n alone, after the registers have been moved off their reset values
    compare_mode = COMPARE_OFF;
    fill_check = 1'b0;
    for (int address = 0; address <= 6; address++)
      if (address != REG_CTRL) reg_write_check(8'(address), reset_value(8'(address)) ^ 16'h0005);
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_rx_n = 1'b0;
    repeat (2) @(posedge clk_rx);
    #1ps;
    valid_check = 1'b0;
    repeat (148) begin
      @(negedge clk_rx);
      check(reg_ready === 1'b0 && soft_valid === 1'b0 && reg_ack === 1'b0,
            "reg_ready, soft_valid or reg_ack high during rst_rx_n");
    end
    @(posedge clk_rx);
    #(release_delta_ps * 1ps);
    release_edge = rx_edges + 3;
    start_streams();
    reset_counts();
    rst_rx_n = 1'b1;
    exact_from(0, case_symbols);
    expect_valid = 1'b1;
    valid_check = 1'b1;
    access_after_release(1'b0, REG_MU_DD, 16'h0, reset_value(REG_MU_DD), release_edge, "first access after rst_rx_n");
    fill_check = 1'b1;
    for (int address = 0; address <= 6; address++)
      reg_expect(8'(address), reset_value(8'(address)), 16'hffff, "after rst_rx_n");

    // The replay runs through the whole grid search, whose changes follow the
    // update count and so cannot be compared after the later disturbances.
    wait_symbol(segment > SEARCH_SYMBOLS ? segment : SEARCH_SYMBOLS);
    fill_check = 1'b0;
    check(exact_checked > 0 && exact_errors == 0, "replay after rst_rx_n differs from the model");

    // rst_tx_n alone, with the rx domain running on
    reg_expect(REG_STATUS, 16'h0001, 16'h0003, "STATUS before rst_tx_n");
    compare_mode = COMPARE_OFF;
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_tx_n = 1'b0;
    repeat (150) @(posedge clk_tx);
    @(posedge clk_rx);
    #(release_delta_ps * 1ps);
    release_edge = rx_edges + 3;
    rst_tx_n = 1'b1;
    // output 2 is still slaved after the replay, so the mode reads slaved
    access_after_release(1'b0, REG_STATUS, 16'h0, 16'h0000, release_edge, "first access after rst_tx_n");
    symbol = rx_edges - rx_zero;
    close_from(symbol + 200, symbol + 200 + segment);
    reg_expect(REG_STATUS, 16'h0001, 16'h0003, "STATUS after the window restarted");
    wait_symbol(symbol + 200 + segment + SOFT_LATENCY);
    check_close("after rst_tx_n");

    // clk_rx stopped for 100 cycles, losing the ADC samples of that time
    compare_mode = COMPARE_OFF;
    @(posedge clk_rx);
    #1ps;
    adc_skip = adc_skip + 100;
    rx_hold_ps = 100 * period_ps;
    wait_periods(101);

    // at most 3 late entries are read before the error shows
    repeat (6) @(posedge clk_rx);
    reg_expect(REG_STATUS, 16'h0002, 16'h0002, "FIFO error soon after clk_rx returned");
    wait_periods(50);
    reg_expect(REG_STATUS, 16'h0003, 16'h0003, "STATUS after clk_rx stopped");
    reg_write_check(REG_STATUS, 16'h0002);
    symbol = rx_edges - rx_zero;
    close_from(symbol + adc_skip + 200, symbol + adc_skip + 200 + segment);
    wait_symbol(symbol + 200 + segment + SOFT_LATENCY);
    check_close("after the clk_rx stop");
    reg_expect(REG_STATUS, 16'h0001, 16'h0003, "STATUS at the end");
  endtask

  // Joint resets at clk_rx phases across the clk_tx edge; each start must give the case's lag
  task automatic test_fifo_phase(input bit random_phases);
    int phases [$];
    int phase;
    int delta;
    load_case(case_name);
    if (random_phases) begin
      repeat (6) phases.push_back($urandom_range(period_ps - 1, 1));
    end else begin
      phases = '{1, 5, 20, 60, period_ps / 2, period_ps - 60, period_ps - 20, period_ps - 5, period_ps - 1};
    end
    foreach (phases[i]) begin
      phase = phases[i];
      delta = release_delay(phase, capture_edge_nominal, random_phases);
      $display("clk_rx %0d ps after clk_tx, release %0d ps after clk_rx", phase, delta);
      reset_counts();
      joint_reset(phase, delta);
      expect_valid = 1'b1;
      valid_check = 1'b1;
      exact_from(0, case_symbols);
      fill_check = 1'b1;
      wait_symbol(segment);
      fill_check = 1'b0;
      check(exact_checked > 0 && exact_errors == 0,
            $sformatf("window lag differs from %0d at clk_rx phase %0d ps", case_lag, phase));
      reg_expect(REG_STATUS, 16'h0001, 16'h0003, $sformatf("STATUS at clk_rx phase %0d ps", phase));
    end
  endtask

  // Register map, handshake rules and the controls' effect on the outputs
  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] first;
    logic [15:0] second;
    bit acknowledged;
    int polls;
    logic [7:0] unmapped [6] = '{8'h07, 8'h0a, 8'h0f, 8'h10, 8'h80, 8'hff};

    load_case(case_name);

    // a request held through reset is never taken, before or after the release
    joint_reset(period_ps / 4, release_delta_ps);
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    reg_write = 1'b1;
    reg_addr = REG_MU_DD;
    reg_wdata = 16'h000b;
    #(period_ps * 1ps / 2);
    reg_req = 1'b1;
    repeat (20) begin
      @(negedge clk_rx);
      check(reg_ack === 1'b0, "reg_ack high while the domain is in reset");
      check(reg_ready === 1'b0, "reg_ready high while the domain is in reset");
    end
    @(posedge clk_rx);
    #(release_delta_ps * 1ps);
    start_streams();
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    expect_valid = 1'b1;
    valid_check = 1'b1;
    exact_from(0, case_symbols);
    polls = 0;
    while (reg_ready !== 1'b1 && polls < 8) begin
      @(negedge clk_rx);
      polls++;
    end
    check(reg_ready === 1'b1, "reg_ready not high 8 cycles after the reset release");
    repeat (40) begin
      @(negedge clk_rx);
      check(reg_ack === 1'b0, "stale request from before the reset was acknowledged");
    end
    reg_req = 1'b0;
    wait_periods(4);

    // reset values, read while the data path runs and is compared
    for (int address = 0; address <= 9; address++) begin
      if (address == 7 || address == 8 || address == 9) continue;
      reg_expect(8'(address), reset_value(8'(address)), 16'hffff, "reset value");
    end
    for (int i = 0; i < 6; i++) reg_expect(unmapped[i], 16'h0000, 16'hffff, "unmapped read");
    reg_expect(REG_STATUS, 16'h0001, 16'hfffe, "STATUS after reset");

    // a read at six phases of clk_rx
    for (int phase = 0; phase < 6; phase++) begin
      reg_access(1'b0, REG_R_MMA, 16'h0, data, acknowledged, 5 + phase * period_ps / 6);
      check(data === reset_value(REG_R_MMA), $sformatf("R_MMA read at phase %0d gave %h", phase, data));
    end

    // UPDATES counts one update in four cycles while adapt_on is set
    reg_read(REG_UPDATES, first);
    wait_periods(400);
    reg_read(REG_UPDATES, second);
    check(second - first >= 95 && second - first <= 110,
          $sformatf("UPDATES went from %0d to %0d over about 400 cycles", first, second));
    check(exact_errors == 0, "soft symbols disturbed by register reads");

    // from here on writes change the data path, so the model no longer applies
    compare_mode = COMPARE_OFF;
    valid_check = 1'b0;

    // writes at six phases
    for (int phase = 0; phase < 6; phase++) begin
      reg_access(1'b1, REG_RELEASE, 16'h1111 * (phase + 1), data, acknowledged, 3 + phase * period_ps / 6);
      reg_expect(REG_RELEASE, 16'h1111 * (phase + 1), 16'hffff, $sformatf("write at phase %0d", phase));
    end

    // writable bits, and writes that must not land
    for (int address = 0; address <= 6; address++) begin
      reg_write_check(8'(address), 16'hffff);
      reg_expect(8'(address), writable_bits(8'(address)), 16'hffff, "all ones written");
      reg_write_check(8'(address), 16'h0000);
      reg_expect(8'(address), 16'h0000, 16'hffff, "zero written");
      reg_write_check(8'(address), 16'ha5a5 & writable_bits(8'(address)));
      reg_expect(8'(address), 16'ha5a5 & writable_bits(8'(address)), 16'hffff, "pattern written");
    end
    for (int i = 0; i < 6; i++) begin
      reg_write_check(unmapped[i], 16'hffff);
      reg_expect(unmapped[i], 16'h0000, 16'hffff, "unmapped after write");
    end
    for (int address = 0; address <= 6; address++)
      reg_expect(8'(address), 16'ha5a5 & writable_bits(8'(address)), 16'hffff, "pattern kept");
    for (int address = 0; address <= 6; address++)
      reg_write_check(8'(address), reset_value(8'(address)));

    valid_check = 1'b1;

    // adapt_on stops the update count
    reg_write_check(REG_CTRL, 16'h0003);
    reg_read(REG_UPDATES, first);
    wait_periods(200);
    reg_read(REG_UPDATES, second);
    check(first == second, $sformatf("UPDATES moved from %0d to %0d with adapt_on low", first, second));
    reg_write_check(REG_UPDATES, 16'h0000);
    reg_expect(REG_UPDATES, second, 16'hffff, "UPDATES after a write");
    reg_write_check(REG_CTRL, 16'h0007);

    // chan_on gates soft_valid and zeroes the outputs
    valid_check = 1'b0;
    reg_write_check(REG_CTRL, 16'h0006);
    wait_periods(4);
    expect_valid = 1'b0;
    valid_check = 1'b1;
    wait_periods(100);
    valid_check = 1'b0;
    reg_write_check(REG_CTRL, 16'h0007);
    wait_periods(12);
    expect_valid = 1'b1;
    valid_check = 1'b1;
    wait_periods(50);

    // mode follows RELEASE and DD_START once the grid search is over
    wait_periods(4 * SEARCH_UPDATES);
    reg_write_check(REG_CTRL, 16'h0003);
    reg_read(REG_UPDATES, first);
    reg_write_check(REG_RELEASE, first + 16'd20 - 16'(SEARCH_UPDATES));
    reg_write_check(REG_DD_START, first + 16'd60 - 16'(SEARCH_UPDATES));
    reg_expect(REG_STATUS, 16'h0000, 16'h0030, "mode before RELEASE");
    reg_write_check(REG_CTRL, 16'h0007);
    wait_periods(4 * 40);
    reg_expect(REG_STATUS, 16'h0010, 16'h0030, "mode between RELEASE and DD_START");
    wait_periods(4 * 40);
    reg_expect(REG_STATUS, 16'h0020, 16'h0030, "mode after DD_START");

    // a clk_tx stop empties the FIFO: sticky error, restart, write one to clear
    reg_expect(REG_STATUS, 16'h0001, 16'h0003, "STATUS before the clk_tx stop");
    tx_hold_ps = 40 * period_ps;
    wait_periods(80);
    reg_expect(REG_STATUS, 16'h0003, 16'h0003, "STATUS after the clk_tx stop");
    reg_write_check(REG_STATUS, 16'h0002);
    reg_expect(REG_STATUS, 16'h0001, 16'h0003, "STATUS after write one to clear");
    reg_write_check(REG_STATUS, 16'hfffd);
    reg_expect(REG_STATUS, 16'h0021, 16'h0033, "STATUS read-only bits after a write");

    // a reset while reg_ack is high drops the acknowledge at once
    reg_write = 1'b0;
    reg_addr = REG_CTRL;
    @(posedge clk_rx);
    #(period_ps * 1ps / 3);
    reg_req = 1'b1;
    polls = 0;
    while (reg_ack !== 1'b1 && polls < 12) begin
      @(negedge clk_rx);
      polls++;
    end
    check(reg_ack === 1'b1, "no acknowledge before the reset");
    rst_rx_n = 1'b0;
    repeat (2) @(posedge clk_rx);
    #1ps;
    check(reg_ack === 1'b0, "reg_ack still high two edges after rst_rx_n fell");
    reg_req = 1'b0;
    repeat (6) @(posedge clk_rx);
    @(posedge clk_rx);
    #(release_delta_ps * 1ps);
    start_streams();
    rst_rx_n = 1'b1;
    wait_symbol(2);
    for (int address = 0; address <= 6; address++)
      reg_expect(8'(address), reset_value(8'(address)), 16'hffff, "reset value after the second reset");
    reg_expect(REG_STATUS, 16'h0000, 16'h0032, "STATUS after the second reset");
  endtask

  // Sample grid search corners

  // Joint reset with the corner case, compared bit for bit until a corner disturbs it
  task automatic corner_start();
    reset_counts();
    joint_reset(period_ps / 4, release_delta_ps);
    expect_valid = 1'b1;
    valid_check = 1'b1;
    error_rate_from = -1;
    exact_from(0, case_symbols);
  endtask

  // Raises a write in cycle landing - write_latency, so that it takes effect in cycle landing
  task automatic timed_write(input logic [7:0] address, input logic [15:0] data, input int landing);
    logic [15:0] unused;
    bit acknowledged;
    check(rx_edges - rx_zero <= landing - write_latency - 1,
          $sformatf("write of %h for cycle %0d raised late, in cycle %0d", data, landing, rx_edges - rx_zero + 1));
    wait_symbol(landing - write_latency - 1);
    reg_access(1'b1, address, data, unused, acknowledged, period_ps / 3, 2);
  endtask

  // Cycles from the request to the first cycle with soft_valid low after a chan_on clear
  task automatic measure_write_latency();
    logic [15:0] unused;
    bit acknowledged;
    int raised;
    corner_start();
    valid_check = 1'b0;
    compare_mode = COMPARE_OFF;
    wait_symbol(40);
    raised = 41;
    valid_fell = -1;
    valid_rose = -1;
    watch_valid = 1'b1;
    reg_access(1'b1, REG_CTRL, 16'h0006, unused, acknowledged, period_ps / 3, 2);
    reg_write_check(REG_CTRL, 16'h0007);
    wait_periods(4);
    watch_valid = 1'b0;
    write_latency = valid_fell - raised;
    $display("register write takes effect %0d cycles after the request", write_latency);
    check(valid_fell > raised && write_latency < 12,
          $sformatf("chan_on clear not seen on soft_valid (fell in cycle %0d)", valid_fell));
  endtask

  // Symbols from which y[t'] reads taps that the update from t has changed
  function automatic int first_changed(input int t);
    return t + UPDATE_WRITE + 1 - FIR_READ;
  endfunction

  // A channel reset while update k is in flight starts the search again from
  // its reset state, so the case replays bit for bit from symbol 0 to its end.
  task automatic corner_reset(input int k);
    int t;
    int checked;
    t = 4 * k;
    corner_start();
    wait_symbol(t + ERROR_STAGE + 2);
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_rx_n = 1'b0;
    checked = exact_checked;
    compare_mode = COMPARE_OFF;
    check(checked > t - 10 && exact_errors == 0,
          $sformatf("mismatch before the reset at update %0d (%0d symbols compared)", k, checked));
    valid_check = 1'b0;
    repeat (20) @(posedge clk_rx);
    @(posedge clk_rx);
    #(release_delta_ps * 1ps);
    start_streams();
    reset_counts();
    rst_rx_n = 1'b1;
    valid_check = 1'b1;
    exact_from(0, case_symbols);
    error_rate_from = param("count_from");
    wait_symbol(case_symbols + SOFT_LATENCY + 2);
    check(exact_checked == case_symbols && exact_errors == 0,
          $sformatf("replay after a reset at update %0d: %0d of %0d symbols compared, %0d differ",
                    k, exact_checked, case_symbols, exact_errors));
    check_error_rate(1.0e-3);
  endtask

  // RELEASE written to 0 in the search leaves output 2 slaved to its end
  // (update 1535), and the next update is free.
  task automatic corner_release();
    int bound;
    corner_start();
    bound = first_changed(4 * SEARCH_UPDATES);
    exact_from(0, bound);
    wait_symbol(4 * TRIAL_UPDATES + 1000);
    reg_write_check(REG_RELEASE, 16'd0);
    reg_expect(REG_STATUS, 16'h0000, 16'h0030, "mode after RELEASE 0 in the search");
    wait_symbol(4 * SEARCH_UPDATES - 200);
    reg_expect(REG_STATUS, 16'h0000, 16'h0030, "mode near the end of the search");
    wait_symbol(bound + SOFT_LATENCY + 2);
    check(exact_checked == bound && exact_errors == 0,
          $sformatf("RELEASE written in the search: %0d of %0d symbols compared, %0d differ",
                    exact_checked, bound, exact_errors));
    wait_symbol(4 * SEARCH_UPDATES + 200);
    reg_expect(REG_STATUS, 16'h0010, 16'h0030, "mode after the search with RELEASE 0");
  endtask

  // DD_START written to 0 in the search changes no update while RELEASE
  // still slaves output 2 (to update RELEASE + 1535), and tracking follows
  // straight from the slaved mode.
  task automatic corner_dd_start();
    int release_symbol;
    int bound;
    corner_start();
    release_symbol = 4 * (SEARCH_UPDATES + int'(reset_value(REG_RELEASE)));
    bound = first_changed(release_symbol);
    exact_from(0, bound);
    wait_symbol(4 * 2 * TRIAL_UPDATES + 500);
    reg_write_check(REG_DD_START, 16'd0);
    reg_expect(REG_STATUS, 16'h0000, 16'h0030, "mode after DD_START 0 in the search");
    wait_symbol(release_symbol - 2000);
    reg_expect(REG_STATUS, 16'h0000, 16'h0030, "mode after the search with DD_START 0");
    wait_symbol(bound + SOFT_LATENCY + 2);
    check(exact_checked == bound && exact_errors == 0,
          $sformatf("DD_START written in the search: %0d of %0d symbols compared, %0d differ",
                    exact_checked, bound, exact_errors));
    reg_expect(REG_STATUS, 16'h0020, 16'h0030, "mode at RELEASE with DD_START 0");
  endtask

  // The convergence rule from the case's count_from, after a disturbance
  // that the model does not follow
  task automatic corner_outcome(input string label);
    real rate;
    error_rate_from = param("count_from");
    wait_symbol(case_symbols + SOFT_LATENCY + 2);
    for (int o = 0; o < 2; o++) begin
      rate = rate_symbols > 0 ? real'(rate_errors[o]) / real'(rate_symbols) : 1.0;
      $display("%s: output %0d made %0d symbol errors in %0d symbols", label, o + 1, rate_errors[o], rate_symbols);
      check(rate_symbols > 0 && rate <= 1.0e-3,
            $sformatf("%s: output %0d symbol error rate %0.2e over %0d symbols", label, o + 1, rate, rate_symbols));
    end
  endtask

  // adapt_on cleared while the first switch is in flight. The switch was
  // used at its error stage, so it is written: the taps and the grid stay
  // exactly the model's until the model's next written update. UPDATES
  // stops at 512, and the search goes on when adapt_on returns.
  task automatic corner_adapt();
    int t;
    int bound;
    logic [15:0] first;
    logic [15:0] second;
    t = 4 * (TRIAL_UPDATES - 1);
    bound = first_changed(t + 4 * (GRID_DROPPED + 1));
    corner_start();
    exact_from(0, bound);
    timed_write(REG_CTRL, 16'h0003, t + ERROR_STAGE + 2);
    reg_read(REG_UPDATES, first);
    wait_periods(20);
    reg_read(REG_UPDATES, second);
    check(first == 16'(TRIAL_UPDATES) && second == first,
          $sformatf("UPDATES read %0d and %0d with adapt_on low after update %0d, wanted %0d",
                    first, second, TRIAL_UPDATES - 1, TRIAL_UPDATES));
    reg_write_check(REG_CTRL, 16'h0007);
    wait_symbol(bound + SOFT_LATENCY + 2);
    check(exact_checked == bound && exact_errors == 0,
          $sformatf("adapt_on cleared in the switch: %0d of %0d symbols compared, %0d differ",
                    exact_checked, bound, exact_errors));
    compare_mode = COMPARE_OFF;
    corner_outcome("adapt_on cleared in the first switch");
  endtask

  // chan_on cleared while grid change k is in flight, in cycles t + 9 to
  // t + 18. The change was used, so it is written before the butterfly gate
  // closes. The soft outputs are zero while soft_valid is low, and every
  // symbol that soft_valid marks up to the model's next written update is the
  // model's own. The search then ends as usual.
  task automatic corner_chan_on(input int k, input string label);
    int t;
    int bound;
    int low;
    int set_cycle;
    t = 4 * k;
    set_cycle = t + ERROR_STAGE + 12;
    bound = first_changed(t + 4 * (GRID_DROPPED + 1));
    corner_start();
    exact_from(0, bound);
    valid_fell = -1;
    valid_rose = -1;
    off_nonzero = 0;
    wait_symbol(t + 1);
    valid_check = 1'b0;
    watch_valid = 1'b1;
    timed_write(REG_CTRL, 16'h0006, t + ERROR_STAGE + 3);
    timed_write(REG_CTRL, 16'h0007, set_cycle + 1);
    while (valid_rose < 0 && rx_edges - rx_zero < bound + SOFT_LATENCY) @(negedge clk_rx);
    watch_valid = 1'b0;
    check(valid_fell > t + ERROR_STAGE && valid_fell <= t + UPDATE_WRITE,
          $sformatf("%s: chan_on fell in cycle %0d, not while the update from %0d was in flight", label,
                    valid_fell, t));
    check(off_nonzero == 0, $sformatf("%s: soft outputs not zero in %0d cycles with chan_on low", label, off_nonzero));

    low = valid_rose - valid_fell;
    check(valid_rose == set_cycle + taps / 2 + 7,
          $sformatf("%s: soft_valid rose in cycle %0d, wanted %0d", label, valid_rose, set_cycle + taps / 2 + 7));
    wait_symbol(valid_rose);
    expect_valid = 1'b1;
    valid_check = 1'b1;
    wait_symbol(bound + SOFT_LATENCY + 2);
    $display("%s: soft_valid low in cycles %0d to %0d, symbols 0 to %0d compared where it is high", label,
             valid_fell, valid_rose - 1, bound - 1);
    check(exact_checked == bound - low && invalid_seen == low && exact_errors == 0,
          $sformatf("%s: %0d symbols compared with soft_valid high and %0d with it low, %0d differ, wanted %0d and %0d",
                    label, exact_checked, invalid_seen, exact_errors, bound - low, low));
    compare_mode = COMPARE_OFF;
    corner_outcome(label);
  endtask

  task automatic test_search_corners();
    string corners [$];
    string name;
    if (!case_given) case_name = "reset_511,reset_1023,release_write,dd_start_write,adapt_change,chan_on_first,chan_on_second,chan_on_restore";
    split_list(case_name, corners);
    load_case(CORNER_CASE);
    check(param("grid_offset") == 1, {CORNER_CASE, " does not end its search with a restore"});
    foreach (corners[i]) begin
      name = corners[i];
      $display("corner %s", name);
      if (name.len() >= 7 && name.substr(0, 6) == "chan_on" && write_latency < 0) measure_write_latency();
      if (name == "adapt_change" && write_latency < 0) measure_write_latency();
      case (name)
        "reset_511": corner_reset(TRIAL_UPDATES - 1);
        "reset_1023": corner_reset(2 * TRIAL_UPDATES - 1);
        "release_write": corner_release();
        "dd_start_write": corner_dd_start();
        "adapt_change": corner_adapt();
        "chan_on_first": corner_chan_on(TRIAL_UPDATES - 1, "chan_on cleared in the first switch");
        "chan_on_second": corner_chan_on(2 * TRIAL_UPDATES - 1, "chan_on cleared in the second switch");
        "chan_on_restore": corner_chan_on(3 * TRIAL_UPDATES - 1, "chan_on cleared in the restore");
        default: fail({"unknown search corner ", name});
      endcase
    end
  endtask

  // Bench settings

  // Resets start high and fall after time 0, so that their asynchronous assertion is an event
  initial begin
    #1ps;
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 16'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    adc_x_i = 12'd0;
    adc_x_q = 12'd0;
    adc_y_i = 12'd0;
    adc_y_q = 12'd0;
    txw_sym = 8'd0;
    txw_valid = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_given = $value$plusargs("case=%s", case_name);
    if (!case_given) case_name = "workload";
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases/";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.66667;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("taps=%d", taps)) taps = 3;
    if (!$value$plusargs("capture_edge=%d", capture_edge_nominal)) capture_edge_nominal = 3;
    void'($urandom(seed));
    half_ps = int'($floor(period_ns * 500.0 + 0.5));
    period_ps = 2 * half_ps;
    release_delta_ps = release_delay(period_ps / 4, capture_edge_nominal, 1'b0);
    if (!$value$plusargs("segment=%d", segment)) segment = 1500;
    close_exact_min = 0.45;
    close_large_max = 0.15;
    watchdog_us = 400;
    clocks_running = 1'b1;

    case (test_name)
      "workload": test_workload();
      "same_symbol": test_same_symbol();
      "exact": test_exact();
      "registers": test_registers();
      "resets": test_resets();
      "fifo_sweep": test_fifo_phase(1'b0);
      "fifo_random": test_fifo_phase(1'b1);
      "search_corners": test_search_corners();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
