// Self-checking testbench of eq_top
module eq_top_tb;

  localparam int CHANNELS = 4;
  localparam int MAX_SYMBOLS = 8192;
  localparam int SEARCH_UPDATES = 1536;
  localparam int HISTORY = 64;
  localparam int ADC_EDGE = 3;
  localparam int SOFT_LATENCY = 10;

  localparam int COMPARE_OFF = 0;
  localparam int COMPARE_EXACT = 1;
  localparam int COMPARE_TWIN = 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Top registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CHAN_EN = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h41455130;
  localparam int DELAY_MIN = 32;
  localparam int DELAY_MAX = 8160;
  localparam int DELAY_RESET = 64;

  // Partition registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_MU_MMA = 8'h01;
  localparam logic [7:0] REG_MU_DD = 8'h02;
  localparam logic [7:0] REG_MU_CANC = 8'h03;
  localparam logic [7:0] REG_R_MMA = 8'h04;
  localparam logic [7:0] REG_RELEASE = 8'h05;
  localparam logic [7:0] REG_DD_START = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_UPDATES = 8'h09;

  string test_name;
  string current_test;
  string reset_name;
  string case_root;
  real period_ns;
  int period_ps;
  int half_ps;
  int seed;
  int errors = 0;
  int watchdog_us = 0;

  // Clocks and resets
  logic clk_tx = 1'b0;
  logic clk_rx [CHANNELS] = '{default: 1'b0};
  logic scan_clk = 1'b0;
  logic rst_tx_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_rx_n [CHANNELS] = '{default: 1'b1};
  bit clocks_running = 1'b0;
  int rx_phase_ps [CHANNELS] = '{default: 0};
  bit rx_stopped [CHANNELS] = '{default: 1'b0};
  int rx_resume_edge [CHANNELS] = '{default: 0};
  int rx_fall_edge [CHANNELS] = '{default: 1 << 30};

  // Ports
  logic [11:0] adc_x_i [CHANNELS];
  logic [11:0] adc_x_q [CHANNELS];
  logic [11:0] adc_y_i [CHANNELS];
  logic [11:0] adc_y_q [CHANNELS];
  logic [5:0] soft_x_i [CHANNELS];
  logic [5:0] soft_x_q [CHANNELS];
  logic [5:0] soft_y_i [CHANNELS];
  logic [5:0] soft_y_q [CHANNELS];
  logic soft_valid [CHANNELS];
  logic [7:0] txs_sym [CHANNELS];
  logic txs_valid [CHANNELS];
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic cfg_phase;
  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  eq_top dut (
    .clk_rx0(clk_rx[0]),
    .rst_rx0_n(rst_rx_n[0]),
    .adc0_x_i(adc_x_i[0]),
    .adc0_x_q(adc_x_q[0]),
    .adc0_y_i(adc_y_i[0]),
    .adc0_y_q(adc_y_q[0]),
    .soft0_x_i(soft_x_i[0]),
    .soft0_x_q(soft_x_q[0]),
    .soft0_y_i(soft_y_i[0]),
    .soft0_y_q(soft_y_q[0]),
    .soft0_valid(soft_valid[0]),
    .clk_rx1(clk_rx[1]),
    .rst_rx1_n(rst_rx_n[1]),
    .adc1_x_i(adc_x_i[1]),
    .adc1_x_q(adc_x_q[1]),
    .adc1_y_i(adc_y_i[1]),
    .adc1_y_q(adc_y_q[1]),
    .soft1_x_i(soft_x_i[1]),
    .soft1_x_q(soft_x_q[1]),
    .soft1_y_i(soft_y_i[1]),
    .soft1_y_q(soft_y_q[1]),
    .soft1_valid(soft_valid[1]),
    .clk_rx2(clk_rx[2]),
    .rst_rx2_n(rst_rx_n[2]),
    .adc2_x_i(adc_x_i[2]),
    .adc2_x_q(adc_x_q[2]),
    .adc2_y_i(adc_y_i[2]),
    .adc2_y_q(adc_y_q[2]),
    .soft2_x_i(soft_x_i[2]),
    .soft2_x_q(soft_x_q[2]),
    .soft2_y_i(soft_y_i[2]),
    .soft2_y_q(soft_y_q[2]),
    .soft2_valid(soft_valid[2]),
    .clk_rx3(clk_rx[3]),
    .rst_rx3_n(rst_rx_n[3]),
    .adc3_x_i(adc_x_i[3]),
    .adc3_x_q(adc_x_q[3]),
    .adc3_y_i(adc_y_i[3]),
    .adc3_y_q(adc_y_q[3]),
    .soft3_x_i(soft_x_i[3]),
    .soft3_x_q(soft_x_q[3]),
    .soft3_y_i(soft_y_i[3]),
    .soft3_y_q(soft_y_q[3]),
    .soft3_valid(soft_valid[3]),
    .clk_tx(clk_tx),
    .rst_tx_n(rst_tx_n),
    .rst_cfg_n(rst_cfg_n),
    .txs0_sym(txs_sym[0]),
    .txs0_valid(txs_valid[0]),
    .txs1_sym(txs_sym[1]),
    .txs1_valid(txs_valid[1]),
    .txs2_sym(txs_sym[2]),
    .txs2_valid(txs_valid[2]),
    .txs3_sym(txs_sym[3]),
    .txs3_valid(txs_valid[3]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_phase(cfg_phase),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data, one block of MAX_SYMBOLS per channel
  logic [47:0] adc_mem [CHANNELS * MAX_SYMBOLS];
  logic [7:0] txs_mem [CHANNELS * MAX_SYMBOLS];
  logic [23:0] soft_mem [CHANNELS * MAX_SYMBOLS];
  logic [47:0] adc_load [MAX_SYMBOLS];
  logic [7:0] txs_load [MAX_SYMBOLS];
  logic [23:0] soft_load [MAX_SYMBOLS];
  int params [string];
  int case_symbols = 0;
  int case_delay [CHANNELS];

  // Stream and compare state
  int tx_edges = 0;
  int rx_edges [CHANNELS] = '{default: 0};
  int rx_zero [CHANNELS] = '{default: 1 << 30};
  int txs_zero [CHANNELS] = '{default: 1 << 30};
  bit streams_on [CHANNELS] = '{default: 1'b0};
  bit txs_hold [CHANNELS] = '{default: 1'b0};
  int gap_first [CHANNELS] = '{default: -1};
  int gap_last [CHANNELS] = '{default: -1};
  int compare_mode [CHANNELS] = '{default: COMPARE_OFF};
  bit valid_check [CHANNELS] = '{default: 1'b0};
  int exact_checked [CHANNELS] = '{default: 0};
  int exact_errors [CHANNELS] = '{default: 0};
  bit count_throughput = 1'b0;
  int valid_cycles [CHANNELS] = '{default: 0};
  int counted_cycles [CHANNELS] = '{default: 0};

  // Soft outputs of channels 0 and 2, which channels 1 and 3 must repeat
  logic [24:0] twin_mem [2][MAX_SYMBOLS];
  int twin_stored [CHANNELS] = '{default: 0};

  // Errors and finish

  // $realtime is copied before the multiply, which Verilator otherwise scales wrongly
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0d ps in %s: %s", now_ps(), current_test, message);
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
  end

  always begin
    wait (clocks_running);
    #2.5ns;
    scan_clk = !scan_clk;
  end

  always @(posedge clk_tx) tx_edges = tx_edges + 1;

  for (genvar n = 0; n < CHANNELS; n++) begin : channel

    int sampled_index [HISTORY];

    // clk_rxN starts rx_phase_ps after a clk_tx edge and can be held low,
    // also until clk_tx has counted rx_resume_edge edges
    initial begin
      wait (clocks_running);
      @(posedge clk_tx);
      #(rx_phase_ps[n] * 1ps);
      forever begin
        clk_rx[n] = 1'b1;
        #(half_ps * 1ps);
        clk_rx[n] = 1'b0;
        #(half_ps * 1ps);
        while (rx_stopped[n] || tx_edges < rx_resume_edge[n]) #(period_ps * 1ps);
      end
    end

    always @(posedge clk_rx[n]) rx_edges[n] = rx_edges[n] + 1;

    // ADC samples, case symbol 0 on the bus at the third edge after the release
    always @(negedge clk_rx[n]) begin
      int next_symbol;
      logic [47:0] word;
      next_symbol = rx_edges[n] + 1 - rx_zero[n];
      if (next_symbol >= 0) sampled_index[next_symbol % HISTORY] = -1;
      if (streams_on[n] && next_symbol >= 0 && next_symbol < case_symbols) begin
        word = adc_mem[n * MAX_SYMBOLS + next_symbol];
        sampled_index[next_symbol % HISTORY] = next_symbol;
      end else begin
        word = {$urandom, $urandom};
      end
      adc_x_i[n] = word[11:0];
      adc_x_q[n] = word[23:12];
      adc_y_i[n] = word[35:24];
      adc_y_q[n] = word[47:36];
    end

    always @(negedge clk_rx[n]) begin
      int cycle;
      int symbol;
      int index;
      logic [23:0] seen;
      logic [23:0] wanted;
      cycle = rx_edges[n] - rx_zero[n];
      symbol = cycle - SOFT_LATENCY;
      seen = {soft_y_q[n], soft_y_i[n], soft_x_q[n], soft_x_i[n]};
      if (!rst_rx_n[n] && rx_edges[n] >= rx_fall_edge[n] + 3 && soft_valid[n] !== 1'b0)
        fail($sformatf("channel %0d: soft_valid high %0d clk_rx edges into its reset", n,
                       rx_edges[n] - rx_fall_edge[n]));
      if (rst_rx_n[n] && cycle >= 0 && streams_on[n]) begin
        if ($isunknown({seen, soft_valid[n]}))
          fail($sformatf("channel %0d: unknown soft output in cycle %0d", n, cycle));
        if (valid_check[n] && symbol >= 0 && soft_valid[n] !== 1'b1)
          fail($sformatf("channel %0d: soft_valid low in cycle %0d", n, cycle));
        if (count_throughput) begin
          counted_cycles[n]++;
          if (soft_valid[n]) valid_cycles[n]++;
        end
      end
      index = -1;
      if (rst_rx_n[n] && symbol >= 0) index = sampled_index[symbol % HISTORY];
      if (compare_mode[n] == COMPARE_EXACT && index >= 0) begin
        wanted = soft_mem[n * MAX_SYMBOLS + index];
        exact_checked[n]++;
        if (seen !== wanted) begin
          exact_errors[n]++;
          fail($sformatf("channel %0d symbol %0d: soft %h, model %h", n, index, seen, wanted));
        end
      end
      if (compare_mode[n] == COMPARE_TWIN && index >= 0) begin
        if (n % 2 == 0) begin
          twin_mem[n / 2][index] = {soft_valid[n], seen};
          twin_stored[n] = index + 1;
        end else begin
          exact_checked[n]++;
          if (index >= twin_stored[n - 1] || {soft_valid[n], seen} !== twin_mem[n / 2][index]) begin
            exact_errors[n]++;
            fail($sformatf("channel %0d symbol %0d: soft %b %h, channel %0d gave %b %h", n, index, soft_valid[n],
                           seen, n - 1, twin_mem[n / 2][index][24], twin_mem[n / 2][index][23:0]));
          end
        end
      end
    end

  end

  // Transmit symbols. Case symbol 0 is at the port in the clk_tx cycle that
  // ends with the channel's first FIFO write. The port is held low from before
  // the release up to that cycle, because a low port cycle g only makes the
  // window invalid from cycle g + 4 on, and the first window entries must be
  // invalid as after a fresh enable.
  always @(negedge clk_tx) begin
    int line;
    for (int n = 0; n < CHANNELS; n++) begin
      line = tx_edges + 1 - txs_zero[n];
      if (streams_on[n] && line >= 0 && line < case_symbols) begin
        txs_sym[n] = txs_mem[n * MAX_SYMBOLS + line];
        txs_valid[n] = 1'b1;
        txs_hold[n] = 1'b0;
      end else if (txs_hold[n]) begin
        txs_sym[n] = 8'($urandom);
        txs_valid[n] = 1'b0;
      end else begin
        txs_sym[n] = 8'($urandom);
        txs_valid[n] = 1'b1;
      end
      if (tx_edges + 1 >= gap_first[n] && tx_edges + 1 <= gap_last[n]) txs_valid[n] = 1'b0;
    end
  end

  // Low txsN_valid taken at clk_tx edges first to last
  function automatic void set_gap(input int channel, input int first, input int last);
    gap_first[channel] = first;
    gap_last[channel] = last;
  endfunction

  // AXI4-Lite master on clk_tx, stepping once per clk_cfg cycle. cfg_phase
  // high after a clk_tx edge marks a clk_cfg rising edge, so inputs change and
  // outputs are sampled in the middle of the clk_tx cycle that follows it.

  logic [7:0] axi_outputs_last = 8'd0;
  bit phase_check = 1'b0;
  bit cfg_phase_last = 1'b0;

  always @(negedge clk_tx) begin
    logic [7:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
               s_axi_bresp[1], s_axi_rresp[1], ^s_axi_rdata};
    if (phase_check) begin
      if (outputs !== axi_outputs_last && cfg_phase !== 1'b1)
        fail("AXI4-Lite outputs changed at a clk_tx edge without cfg_phase");
      if (cfg_phase === cfg_phase_last)
        fail($sformatf("cfg_phase held at %b for two clk_tx cycles", cfg_phase));
    end
    axi_outputs_last = outputs;
    cfg_phase_last = cfg_phase;
  end

  task automatic cfg_cycle();
    do @(negedge clk_tx); while (cfg_phase !== 1'b1);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) cfg_cycle();
  endtask

  // Offers a write and waits for its response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int limit = 600);
    int count;
    bit accepted;
    cfg_cycle();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    accepted = 1'b0;
    count = 0;
    while (!accepted && count < limit) begin
      cfg_cycle();
      count++;
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) accepted = 1'b1;
    end
    if (!accepted) begin
      fail($sformatf("write to %h not accepted in %0d clk_cfg cycles", address, limit));
      response = 2'bxx;
      return;
    end
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 16'($urandom);
    s_axi_wdata = $urandom;
    s_axi_bready = 1'b1;
    count = 0;
    while (s_axi_bvalid !== 1'b1 && count < limit) begin
      if (s_axi_awready === 1'b1) fail("awready high again before the write response");
      cfg_cycle();
      count++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail($sformatf("no write response from %h in %0d clk_cfg cycles", address, limit));
      response = 2'bxx;
      return;
    end
    response = s_axi_bresp;
    cfg_cycle();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int limit = 600);
    int count;
    bit accepted;
    cfg_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    count = 0;
    while (!accepted && count < limit) begin
      cfg_cycle();
      count++;
      if (s_axi_arready === 1'b1) accepted = 1'b1;
    end
    if (!accepted) begin
      fail($sformatf("read of %h not accepted in %0d clk_cfg cycles", address, limit));
      data = 'x;
      response = 2'bxx;
      return;
    end
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);
    s_axi_rready = 1'b1;
    count = 0;
    while (s_axi_rvalid !== 1'b1 && count < limit) begin
      cfg_cycle();
      count++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("no read data from %h in %0d clk_cfg cycles", address, limit));
      data = 'x;
      response = 2'bxx;
      return;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    cfg_cycle();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] wanted,
                              input string label);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    check(response === wanted, $sformatf("%s: write to %h answered %b, wanted %b", label, address, response, wanted));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                             input logic [1:0] wanted_response, input string label);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === wanted_response,
          $sformatf("%s: read of %h answered %b, wanted %b", label, address, response, wanted_response));
    check((data & mask) === (wanted & mask),
          $sformatf("%s: read of %h gave %h, wanted %h (mask %h)", label, address, data, wanted, mask));
  endtask

  function automatic logic [15:0] partition_address(input int channel, input logic [7:0] register);
    return 16'(16'h1000 * (channel + 1) + 4 * register);
  endfunction

  function automatic logic [15:0] delay_address(input int channel);
    return 16'(16'h0010 + 4 * channel);
  endfunction

  function automatic logic [15:0] writable_bits(input logic [7:0] register);
    case (register)
      REG_CTRL: return 16'h0007;
      REG_MU_MMA, REG_MU_DD, REG_MU_CANC: return 16'h000f;
      REG_R_MMA, REG_RELEASE, REG_DD_START: return 16'hffff;
      default: return 16'h0000;
    endcase
  endfunction

  // CTRL gets one value of chan_on and every other register the opposite in bit 0
  function automatic logic [31:0] pattern(input int channel, input int register);
    logic [15:0] value;
    value = 16'h5a5a ^ 16'(channel * 16'h1111) ^ 16'(register * 16'h0300);
    if (register != 0) value[0] = !value[0];
    return {16'hffff, value};
  endfunction

  function automatic logic [15:0] partition_reset_value(input logic [7:0] register);
    case (register)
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

  // Case files

  task automatic load_case(input string name, input bit counts_written = 1'b0, input bit settings_written = 1'b0);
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
    if (case_symbols <= 0 || case_symbols > MAX_SYMBOLS) begin
      fail($sformatf("case %s: bad symbol count %0d", name, case_symbols));
      finish_bench();
    end
    for (int n = 0; n < CHANNELS; n++) begin
      $readmemh($sformatf("%schan%0d_adc.hex", path, n), adc_load, 0, case_symbols - 1);
      $readmemh($sformatf("%schan%0d_txs.hex", path, n), txs_load, 0, case_symbols - 1);
      $readmemh($sformatf("%schan%0d_soft.hex", path, n), soft_load, 0, case_symbols - 1);
      for (int i = 0; i < case_symbols; i++) begin
        adc_mem[n * MAX_SYMBOLS + i] = adc_load[i];
        txs_mem[n * MAX_SYMBOLS + i] = txs_load[i];
        soft_mem[n * MAX_SYMBOLS + i] = soft_load[i];
      end
      case_delay[n] = param($sformatf("chan%0d_bulk_delay", n));
    end
    if (!settings_written) begin
      check_setting("ctrl", REG_CTRL);
      check_setting("mu_mma", REG_MU_MMA);
      check_setting("mu_dd", REG_MU_DD);
      check_setting("mu_canc", REG_MU_CANC);
      check_setting("r_mma", REG_R_MMA);
    end
    if (!counts_written && !settings_written) begin
      check_setting("release", REG_RELEASE);
      check_setting("dd_start", REG_DD_START);
    end
    $display("case %s: %0d symbols per channel", name, case_symbols);
  endtask

  function automatic int param(input string key);
    if (!params.exists(key)) begin
      fail({"case parameter missing: ", key});
      return -1;
    end
    return params[key];
  endfunction

  function automatic void check_setting(input string key, input logic [7:0] register);
    check(param(key) == int'(partition_reset_value(register)),
          $sformatf("case runs with %s %0d, but its reset value is %0d", key, param(key),
                    partition_reset_value(register)));
  endfunction

  // Resets and set-up

  // The release comes delta_ps after a clk_rxN edge. With clk_rxN phase_ps
  // after clk_tx, a release before that cycle's clk_tx edge puts the first
  // FIFO entry's pointer capture three edges after symbol 0, as in the
  // channel bench's nominal start.
  function automatic int release_delay(input int channel);
    return (period_ps - rx_phase_ps[channel] + 1) / 2;
  endfunction

  task automatic release_channel(input int channel, input bit with_streams);
    if (with_streams) begin
      streams_on[channel] = 1'b0;
      txs_hold[channel] = 1'b1;
      repeat (2) @(posedge clk_tx);
    end
    wait (clk_rx[channel] === 1'b0);
    wait (clk_rx[channel] === 1'b1);
    #(release_delay(channel) * 1ps);
    rx_zero[channel] = rx_edges[channel] + ADC_EDGE;
    if (with_streams) begin
      txs_zero[channel] = tx_edges + 4;
      streams_on[channel] = 1'b1;
    end
    rst_rx_n[channel] = 1'b1;
  endtask

  // Stream, compare and stop settings back to idle, so that tests can follow one another in a run
  task automatic clear_bench_state();
    for (int n = 0; n < CHANNELS; n++) begin
      streams_on[n] = 1'b0;
      txs_hold[n] = 1'b0;
      compare_mode[n] = COMPARE_OFF;
      valid_check[n] = 1'b0;
      exact_checked[n] = 0;
      exact_errors[n] = 0;
      valid_cycles[n] = 0;
      counted_cycles[n] = 0;
      twin_stored[n] = 0;
      rx_zero[n] = 1 << 30;
      txs_zero[n] = 1 << 30;
      rx_stopped[n] = 1'b0;
      rx_resume_edge[n] = 0;
      rx_fall_edge[n] = 1 << 30;
      set_gap(n, -1, -1);
    end
    count_throughput = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic start_top();
    clear_bench_state();
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int n = 0; n < CHANNELS; n++) rst_rx_n[n] = 1'b0;
    phase_check = 1'b0;
    repeat (10) @(posedge clk_tx);
    #(period_ps * 1ps / 3);
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_tx);
    #1ps;
    phase_check = 1'b1;
    cfg_cycles(4);
  endtask

  task automatic enable_channels(input logic [3:0] mask);
    logic [1:0] response;
    axi_write(ADDR_CHAN_EN, {28'd0, mask}, 4'hf, response);
    check(response === OKAY, "CHAN_EN write refused");
  endtask

  // Tests

  task automatic test_workload();
    logic [1:0] response;
    real slowest;
    real share;
    load_case("top");
    start_top();
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    enable_channels(4'hf);
    cfg_cycles(20);
    for (int n = 0; n < CHANNELS; n++) release_channel(n, 1'b1);
    for (int n = 0; n < CHANNELS; n++) begin
      compare_mode[n] = COMPARE_EXACT;
      valid_check[n] = 1'b1;
    end
    repeat (200) @(posedge clk_tx);
    count_throughput = 1'b1;
    repeat (case_symbols - 200) @(posedge clk_tx);
    count_throughput = 1'b0;
    repeat (SOFT_LATENCY + 40) @(posedge clk_tx);
    slowest = 2.0;
    for (int n = 0; n < CHANNELS; n++) begin
      check(exact_checked[n] == case_symbols,
            $sformatf("channel %0d: %0d of %0d soft symbols compared", n, exact_checked[n], case_symbols));
      share = real'(valid_cycles[n]) / real'(counted_cycles[n]);
      if (share < slowest) slowest = share;
    end
    $display("FIGURE symbols_per_clock %0.4f", slowest);
    check(slowest == 1.0, $sformatf("slowest channel gives %0.4f soft symbols per clock", slowest));
    for (int n = 0; n < CHANNELS; n++)
      read_expect(partition_address(n, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running without error");
  endtask

  // The case again with each channel's delay raised by extra[n] and its
  // transmit stream started that much earlier, so the window is the same.
  // This reads the history across its banks up to the largest delay, after
  // the channels were disabled and enabled in traffic.
  task automatic release_at(input int channel, input int target);
    while (tx_edges < target) begin
      @(posedge clk_tx);
      #1ps;
    end
    wait (clk_rx[channel] === 1'b0);
    wait (clk_rx[channel] === 1'b1);
    #(release_delay(channel) * 1ps);
    rx_zero[channel] = rx_edges[channel] + ADC_EDGE;
    rst_rx_n[channel] = 1'b1;
    compare_mode[channel] = COMPARE_EXACT;
    valid_check[channel] = 1'b1;
  endtask

  task automatic test_long_delay();
    logic [1:0] response;
    int extra [CHANNELS];
    load_case("top");
    extra[0] = DELAY_MAX - case_delay[0];
    extra[1] = 4000;
    extra[2] = 2100;
    extra[3] = 900;
    start_top();
    enable_channels(4'hf);
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n] + extra[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    cfg_cycles(100);
    enable_channels(4'h0);
    cfg_cycles(30);
    enable_channels(4'hf);
    cfg_cycles(10);
    for (int n = 0; n < CHANNELS; n++) begin
      streams_on[n] = 1'b0;
      txs_hold[n] = 1'b1;
    end
    repeat (2) @(posedge clk_tx);
    #1ps;
    for (int n = 0; n < CHANNELS; n++) begin
      txs_zero[n] = tx_edges + 8;
      streams_on[n] = 1'b1;
    end

    // channel 3 has the smallest extra delay and is released first
    for (int n = CHANNELS - 1; n >= 0; n--) release_at(n, txs_zero[n] + extra[n] - 4);
    repeat (case_symbols + SOFT_LATENCY + 40) @(posedge clk_tx);
    for (int n = 0; n < CHANNELS; n++) begin
      check(exact_checked[n] == case_symbols,
            $sformatf("channel %0d: %0d of %0d soft symbols compared", n, exact_checked[n], case_symbols));
      read_expect(partition_address(n, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running without error");
    end
  endtask

  // The tracking case with RELEASE and DD_START lowered over AXI after the
  // release. The model runs with the lowered counts from symbol 0, which holds
  // as long as both writes land before UPDATES reaches the end of the grid
  // search.
  task automatic test_tracking();
    logic [31:0] data;
    logic [1:0] response;
    load_case("top_tracking", 1'b1);
    start_top();
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    enable_channels(4'hf);
    cfg_cycles(20);
    for (int n = 0; n < CHANNELS; n++) release_channel(n, 1'b1);
    for (int n = 0; n < CHANNELS; n++) begin
      compare_mode[n] = COMPARE_EXACT;
      valid_check[n] = 1'b1;
    end

    for (int n = 0; n < CHANNELS; n++) begin
      write_expect(partition_address(n, REG_RELEASE), param("release"), OKAY, "RELEASE");
      write_expect(partition_address(n, REG_DD_START), param("dd_start"), OKAY, "DD_START");
    end
    for (int n = 0; n < CHANNELS; n++) begin
      axi_read(partition_address(n, REG_UPDATES), data, response);
      check(response === OKAY && data < SEARCH_UPDATES,
            $sformatf("channel %0d: UPDATES %0d after the count writes, past the grid search", n, data));
    end

    repeat (case_symbols + SOFT_LATENCY + 40 - (tx_edges - txs_zero[0])) @(posedge clk_tx);
    for (int n = 0; n < CHANNELS; n++) begin
      check(exact_checked[n] == case_symbols,
            $sformatf("channel %0d: %0d of %0d soft symbols compared", n, exact_checked[n], case_symbols));
      read_expect(partition_address(n, REG_STATUS), 32'h21, 32'h33, OKAY, "tracking with the FIFO running");
    end
  endtask

  // Write and read offered in the same clk_cfg cycle, with both responses taken at once
  task automatic axi_write_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response);
    int count;
    bit write_seen;
    bit read_seen;
    bit write_open;
    bit read_open;
    bit drop_write;
    bit drop_read;
    cfg_cycle();
    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_open = 1'b1;
    read_open = 1'b1;
    write_seen = 1'b0;
    read_seen = 1'b0;
    drop_write = 1'b0;
    drop_read = 1'b0;
    count = 0;
    while (!(write_seen && read_seen) && count < 600) begin
      cfg_cycle();
      count++;
      if (drop_write) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        drop_write = 1'b0;
      end
      if (drop_read) begin
        s_axi_arvalid = 1'b0;
        drop_read = 1'b0;
      end
      if (write_open && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_open = 1'b0;
        drop_write = 1'b1;
      end
      if (read_open && s_axi_arready === 1'b1) begin
        read_open = 1'b0;
        drop_read = 1'b1;
        check(!write_open, "read taken before the write offered with it");
      end
      if (!write_seen && s_axi_bvalid === 1'b1) begin
        write_seen = 1'b1;
        write_response = s_axi_bresp;
      end
      if (!read_seen && s_axi_rvalid === 1'b1) begin
        read_seen = 1'b1;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        check(write_seen, "read data returned before the write response");
      end
    end
    check(write_seen && read_seen, "write and read offered together did not both complete");
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Offers a write (address from clk_cfg cycle aw_cycle on, data from w_cycle on)
  // and a read (from ar_cycle on), counted from the call, and takes both
  // responses. write_edge is the clk_tx count at the cycle in which the write's
  // ready outputs were seen, and cycles the clk_cfg cycles until then.
  task automatic axi_offer(input logic [15:0] write_address, input logic [31:0] data,
                           input logic [15:0] read_address, input int aw_cycle, input int w_cycle,
                           input int ar_cycle, output logic [1:0] write_response, output logic [31:0] read_data,
                           output logic [1:0] read_response, output bit write_first, output int write_edge,
                           output int cycles);
    int count;
    int write_at;
    int read_at;
    bit write_seen;
    bit read_seen;
    bit drop_write;
    bit drop_read;
    cfg_cycle();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_at = -1;
    read_at = -1;
    write_seen = 1'b0;
    read_seen = 1'b0;
    drop_write = 1'b0;
    drop_read = 1'b0;
    write_edge = -1;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    count = 0;
    while (!(write_seen && read_seen) && count < 600) begin
      if (count == aw_cycle) begin
        s_axi_awaddr = write_address;
        s_axi_awvalid = 1'b1;
      end
      if (count == w_cycle) begin
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_wvalid = 1'b1;
      end
      if (count == ar_cycle) begin
        s_axi_araddr = read_address;
        s_axi_arvalid = 1'b1;
      end
      cfg_cycle();
      count++;
      if (drop_write) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        drop_write = 1'b0;
      end
      if (drop_read) begin
        s_axi_arvalid = 1'b0;
        drop_read = 1'b0;
      end
      if (write_at < 0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_at = count;
        write_edge = tx_edges;
        drop_write = 1'b1;
      end
      if (read_at < 0 && s_axi_arready === 1'b1) begin
        read_at = count;
        drop_read = 1'b1;
      end
      if (!write_seen && s_axi_bvalid === 1'b1) begin
        write_seen = 1'b1;
        write_response = s_axi_bresp;
      end
      if (!read_seen && s_axi_rvalid === 1'b1) begin
        read_seen = 1'b1;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
    end
    check(write_seen && read_seen, $sformatf("write to %h and read of %h did not both complete", write_address,
                                             read_address));
    write_first = write_at >= 0 && (read_at < 0 || write_at < read_at);
    cycles = write_at;
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Partition access repeated while the bridge still answers SLVERR after a reset or time-out
  task automatic partition_read_retry(input int channel, input logic [7:0] register, output logic [31:0] data,
                                      input string label);
    logic [1:0] response;
    int tries;
    tries = 0;
    do begin
      axi_read(partition_address(channel, register), data, response);
      if (response === SLVERR) check(data === 32'd0, $sformatf("%s: SLVERR read returned %h", label, data));
      tries++;
    end while (response !== OKAY && tries < 8);
    check(response === OKAY, $sformatf("%s: channel %0d register %h still SLVERR after %0d tries",
                                       label, channel, register, tries));
  endtask

  task automatic release_all_channels();
    for (int n = 0; n < CHANNELS; n++) release_channel(n, 1'b0);
    repeat (20) @(posedge clk_tx);
  endtask

  // AXI4-Lite responses and the register map
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [15:0] unmapped [6] = '{16'h000c, 16'h0020, 16'h0ffc, 16'h5000, 16'h8004, 16'hfffc};
    int delays_in [10] = '{0, 16, 17, 18, 64, 8190, 8191, 8192, 32'h10000, 32'hffffffff};
    int delays_out [10] = '{17, 17, 17, 18, 64, 8190, 8191, 8191, 8191, 8191};

    start_top();
    release_all_channels();

    // top registers
    for (int low = 0; low < 4; low++)
      read_expect(ADDR_ID + 16'(low), ID_VALUE, 32'hffffffff, OKAY, "ID");
    write_expect(ADDR_ID, 32'h12345678, OKAY, "ID write");
    read_expect(ADDR_ID, ID_VALUE, 32'hffffffff, OKAY, "ID after a write");
    read_expect(ADDR_CHAN_EN, 32'd0, 32'hffffffff, OKAY, "CHAN_EN reset value");
    read_expect(ADDR_STATUS, 32'h0000000f, 32'hffffffff, OKAY, "STATUS with every channel out of reset");
    for (int n = 0; n < CHANNELS; n++)
      read_expect(delay_address(n), DELAY_RESET, 32'hffffffff, OKAY, "BULK_DELAY reset value");
    foreach (delays_in[i]) begin
      write_expect(delay_address(i % CHANNELS), delays_in[i], OKAY, "BULK_DELAY write");
      read_expect(delay_address(i % CHANNELS), delays_out[i], 32'hffffffff, OKAY,
                  $sformatf("BULK_DELAY clipping of %0d", delays_in[i]));
    end
    write_expect(ADDR_CHAN_EN, 32'hfffffff5, OKAY, "CHAN_EN write");
    read_expect(ADDR_CHAN_EN, 32'h5, 32'hffffffff, OKAY, "CHAN_EN width");
    write_expect(ADDR_CHAN_EN, 32'h0, OKAY, "CHAN_EN write");
    write_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS write");
    read_expect(ADDR_STATUS, 32'h0000000f, 32'h00000f0f, OKAY, "STATUS read-only fields after a write");

    // byte strobes are refused
    axi_write(delay_address(1), 32'd99, 4'h7, response);
    check(response === SLVERR, "write with a strobe low not answered SLVERR");
    axi_write(delay_address(1), 32'd99, 4'h0, response);
    check(response === SLVERR, "write with no strobe not answered SLVERR");
    read_expect(delay_address(1), delays_out[9], 32'hffffffff, OKAY, "BULK_DELAY after refused writes");
    axi_write(partition_address(2, REG_R_MMA), 32'd77, 4'hc, response);
    check(response === SLVERR, "partition write with strobes low not answered SLVERR");
    read_expect(partition_address(2, REG_R_MMA), partition_reset_value(REG_R_MMA), 32'hffffffff, OKAY,
                "R_MMA after a refused write");

    // addresses that map to nothing
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, 32'hffffffff, SLVERR, "unmapped read");
      write_expect(unmapped[i], 32'hffffffff, SLVERR, "unmapped write");
    end

    // partition registers through the bridges
    for (int n = 0; n < CHANNELS; n++) begin
      for (int register = 0; register <= 6; register++)
        read_expect(partition_address(n, 8'(register)), partition_reset_value(8'(register)), 32'hffffffff,
                    OKAY, $sformatf("channel %0d reset value", n));
      write_expect(partition_address(n, REG_RELEASE), 32'hffff0000 | (16'h1000 + n), OKAY, "RELEASE write");
    end
    for (int n = 0; n < CHANNELS; n++)
      read_expect(partition_address(n, REG_RELEASE), 32'h1000 + n, 32'hffffffff, OKAY, "RELEASE per channel");
    for (int n = 0; n < CHANNELS; n++)
      for (int register = 0; register <= 6; register++)
        write_expect(partition_address(n, 8'(register)), pattern(n, register), OKAY, "pattern write");
    for (int n = 0; n < CHANNELS; n++)
      for (int register = 0; register <= 6; register++)
        read_expect(partition_address(n, 8'(register)), pattern(n, register) & writable_bits(8'(register)),
                    32'hffffffff, OKAY, $sformatf("channel %0d pattern", n));
    for (int n = 0; n < CHANNELS; n++)
      for (int register = 0; register <= 6; register++)
        write_expect(partition_address(n, 8'(register)), partition_reset_value(8'(register)), OKAY, "restore");
    write_expect(partition_address(3, REG_MU_CANC), 32'hffffffff, OKAY, "MU_CANC write");
    read_expect(partition_address(3, REG_MU_CANC), 32'h0000000f, 32'hffffffff, OKAY, "MU_CANC width");
    foreach (unmapped[i]) begin
      read_expect(partition_address(1, 8'h07 + 8'(i * 40)), 32'd0, 32'hffffffff, OKAY, "unmapped partition read");
      write_expect(partition_address(1, 8'h07 + 8'(i * 40)), 32'hffffffff, OKAY, "unmapped partition write");
    end
    read_expect(16'h1400, 32'd0, 32'hffffffff, OKAY, "above register address 255");
    write_expect(16'h1ffc, 32'hffffffff, OKAY, "above register address 255");
    read_expect(16'h4ffc, 32'd0, 32'hffffffff, OKAY, "above register address 255");
    read_expect(partition_address(0, REG_UPDATES), 32'd0, 32'hffff0000, OKAY, "UPDATES width");

    // a write and a read offered together are taken write first
    axi_write_read(delay_address(2), 32'd1234, delay_address(2), response, data, read_response);
    check(response === OKAY && read_response === OKAY && data === 32'd1234,
          $sformatf("top write and read together: %b, %b, %0d", response, read_response, data));
    axi_write_read(partition_address(2, REG_R_MMA), 32'h4321, partition_address(2, REG_R_MMA),
                   response, data, read_response);
    check(response === OKAY && read_response === OKAY && data === 32'h4321,
          $sformatf("partition write and read together: %b, %b, %h", response, read_response, data));

    // nothing new is accepted until the write response has been taken
    cfg_cycle();
    s_axi_awaddr = delay_address(3);
    s_axi_wdata = 32'd555;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do cfg_cycle(); while (s_axi_awready !== 1'b1);
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = delay_address(3);
    s_axi_arvalid = 1'b1;
    repeat (30) begin
      cfg_cycle();
      check(s_axi_arready !== 1'b1, "read accepted while a write response waits");
    end
    check(s_axi_bvalid === 1'b1, "write response not offered");
    s_axi_bready = 1'b1;
    cfg_cycle();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b1;
    do cfg_cycle(); while (s_axi_arready !== 1'b1);
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    do cfg_cycle(); while (s_axi_rvalid !== 1'b1);
    check(s_axi_rdata === 32'd555 && s_axi_rresp === OKAY, "read after the held response");
    cfg_cycle();
    s_axi_rready = 1'b0;

    // read data waits, unchanged, until it is taken
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    do cfg_cycle(); while (s_axi_arready !== 1'b1);
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    do cfg_cycle(); while (s_axi_rvalid !== 1'b1);
    s_axi_awaddr = delay_address(3);
    s_axi_wdata = 32'd556;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (20) begin
      cfg_cycle();
      check(s_axi_rvalid === 1'b1 && s_axi_rdata === ID_VALUE, "read data not held while rready is low");
      check(s_axi_awready !== 1'b1, "write accepted while read data waits");
    end
    s_axi_rready = 1'b1;
    cfg_cycle();
    s_axi_rready = 1'b0;
    do cfg_cycle(); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do cfg_cycle(); while (s_axi_bvalid !== 1'b1);
    check(s_axi_bresp === OKAY, "write after the held read data");
    cfg_cycle();
    s_axi_bready = 1'b0;
    read_expect(delay_address(3), 32'd556, 32'hffffffff, OKAY, "write taken after the read data");
  endtask

  // Reads STATUS until txw_valid of a channel settles, and checks when it rose.
  // The read samples STATUS somewhere between its address handshake and its
  // data, so each read is judged against both clk_tx counts.
  task automatic watch_window(input int channel, input int start_edge, input int delay, input string label);
    logic [31:0] data;
    logic [1:0] response;
    int asked;
    int answered;
    bit done;
    done = 1'b0;
    while (!done) begin
      asked = tx_edges;
      axi_read(ADDR_STATUS, data, response);
      answered = tx_edges;
      if (data[8 + channel] === 1'b1) begin
        check(answered >= start_edge + delay,
              $sformatf("%s: txw_valid high %0d clk_tx cycles after the restart, delay %0d",
                        label, answered - start_edge, delay));
        done = 1'b1;
      end else begin
        check(asked <= start_edge + delay + 2,
              $sformatf("%s: txw_valid still low %0d clk_tx cycles after the restart, delay %0d",
                        label, asked - start_edge, delay));
        if (asked > start_edge + delay + 2) done = 1'b1;
      end
    end
  endtask

  // A write whose storing clk_cfg edge lies between the bench's two clk_tx counts
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, output int first_edge);
    logic [1:0] response;
    int count;
    cfg_cycle();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    count = 0;
    do begin
      cfg_cycle();
      count++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && count < 100);
    first_edge = tx_edges;
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && count < 200) begin
      cfg_cycle();
      count++;
    end
    check(s_axi_bvalid === 1'b1 && s_axi_bresp === OKAY, $sformatf("timed write to %h failed", address));
    cfg_cycle();
    s_axi_bready = 1'b0;
  endtask

  // txw_valid after delay writes, channel enables and a transmit gap, with the partition's FIFO behind it
  task automatic test_window();
    int start_edge;
    int gap;
    int delays [2] = '{17, 8191};
    logic [31:0] data;

    start_top();
    release_all_channels();
    read_expect(ADDR_STATUS, 32'h0000000f, 32'hffffffff, OKAY, "STATUS with every channel disabled");

    foreach (delays[i]) begin
      write_expect(delay_address(1), delays[i], OKAY, "BULK_DELAY");
      timed_write(ADDR_CHAN_EN, 32'h2, start_edge);
      watch_window(1, start_edge, delays[i], $sformatf("enable at delay %0d", delays[i]));
      write_expect(partition_address(1, REG_STATUS), 32'h2, OKAY, "clear FIFO error");
      cfg_cycles(40);
      read_expect(partition_address(1, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running after the enable");

      // a disable in traffic stops the FIFO writer, which the partition reports
      write_expect(ADDR_CHAN_EN, 32'h0, OKAY, "disable");
      read_expect(ADDR_STATUS, 32'h0000000f, 32'hffffffff, OKAY, "txw_valid reads 0 while disabled");
      cfg_cycles(40);
      read_expect(partition_address(1, REG_STATUS), 32'h2, 32'h2, OKAY, "FIFO error after the disable");
      timed_write(ADDR_CHAN_EN, 32'h2, start_edge);
      watch_window(1, start_edge, delays[i], $sformatf("re-enable at delay %0d", delays[i]));
      write_expect(partition_address(1, REG_STATUS), 32'h2, OKAY, "clear FIFO error");
      cfg_cycles(20);
      read_expect(partition_address(1, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO restarted after the re-enable");
      write_expect(ADDR_CHAN_EN, 32'h0, OKAY, "disable");
    end

    // Every channel at delay 500. Its count ends among the last 16 of a block of
    // 256, where the counter's upper half takes a carry registered a cycle early.
    for (int n = 0; n < CHANNELS; n++) begin
      write_expect(delay_address(n), 500, OKAY, "BULK_DELAY");
      timed_write(ADDR_CHAN_EN, 32'(1 << n), start_edge);
      watch_window(n, start_edge, 500, $sformatf("channel %0d at delay 500", n));
      write_expect(ADDR_CHAN_EN, 32'h0, OKAY, "disable");
    end

    // a write of the value already held restarts the window too
    write_expect(delay_address(2), 300, OKAY, "BULK_DELAY");
    timed_write(ADDR_CHAN_EN, 32'h4, start_edge);
    watch_window(2, start_edge, 300, "enable at delay 300");
    timed_write(delay_address(2), 300, start_edge);
    watch_window(2, start_edge, 300, "same BULK_DELAY written again");

    // one low transmit cycle g hides the window in cycles g + 4 to g + 300
    read_expect(ADDR_STATUS, 32'h00000400, 32'h000004f0, OKAY, "STATUS before the gap");
    gap = tx_edges + 8;
    set_gap(2, gap, gap);
    cfg_cycles(20);
    read_expect(ADDR_STATUS, 32'h00000040, 32'h00000440, OKAY, "gap bit set, window invalid");
    watch_window(2, gap, 300, "transmit gap");
    write_expect(ADDR_STATUS, 32'h00000040, OKAY, "clear gap bit");
    read_expect(ADDR_STATUS, 32'h00000400, 32'h000004f0, OKAY, "gap bit cleared");
    for (int n = 0; n < CHANNELS; n++) check(soft_valid[n] === 1'b1, "soft_valid low during window tests");
  endtask

  // Starts the case on every channel with the comparison on
  task automatic start_traffic();
    logic [1:0] response;
    load_case("top");
    start_top();
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    enable_channels(4'hf);
    cfg_cycles(20);
    for (int n = 0; n < CHANNELS; n++) release_channel(n, 1'b1);
    for (int n = 0; n < CHANNELS; n++) begin
      compare_mode[n] = COMPARE_EXACT;
      valid_check[n] = 1'b1;
    end
  endtask

  // Counts clk_cfg cycles until a partition access is answered
  task automatic timed_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output int cycles);
    int count;
    cfg_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do cfg_cycle(); while (s_axi_arready !== 1'b1);
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    count = 0;
    while (s_axi_rvalid !== 1'b1 && count < 1000) begin
      cfg_cycle();
      count++;
    end
    cycles = count;
    data = s_axi_rdata;
    response = s_axi_rresp;
    check(s_axi_rvalid === 1'b1, $sformatf("no answer from %h in 1000 clk_cfg cycles", address));
    cfg_cycle();
    s_axi_rready = 1'b0;
  endtask

  // Each reset alone in traffic, named with +reset=; without it all six follow one another
  task automatic test_resets();
    string names [6] = '{"rst_tx_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"};
    if (reset_name == "") begin
      foreach (names[i]) run_reset(names[i]);
    end else begin
      run_reset(reset_name);
    end
  endtask

  task automatic run_reset(input string name);
    $display("reset %s", name);
    case (name)
      "rst_tx_n": test_reset_tx();
      "rst_cfg_n": test_reset_cfg();
      "rst_rx0_n": test_reset_channel(0);
      "rst_rx1_n": test_reset_channel(1);
      "rst_rx2_n": test_reset_channel(2);
      "rst_rx3_n": test_reset_channel(3);
      default: fail({"unknown reset ", name});
    endcase
  endtask

  // rst_rxN_n alone. The other channels stay bit exact, and channel N refuses
  // register accesses and drops soft_valid until the release. From the release
  // on it replays the case as after a joint reset.
  task automatic test_reset_channel(input int channel);
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] first_response;
    int cycles;
    int neighbour;

    neighbour = (channel + 1) % CHANNELS;
    start_traffic();
    repeat (600) @(posedge clk_tx);

    // registers moved off their reset values
    compare_mode[channel] = COMPARE_OFF;
    valid_check[channel] = 1'b0;
    write_expect(partition_address(channel, REG_RELEASE), 32'h0123, OKAY, "RELEASE before the channel reset");
    write_expect(partition_address(channel, REG_MU_CANC), 32'h5, OKAY, "MU_CANC before the channel reset");

    #($urandom_range(period_ps - 1, 1) * 1ps);
    rx_fall_edge[channel] = rx_edges[channel];
    rst_rx_n[channel] = 1'b0;
    repeat (4) @(posedge clk_rx[channel]);

    // during the reset
    read_expect(ADDR_STATUS, 32'h00000f0f & ~(32'd1 << channel), 32'h00000f0f, OKAY,
                "reg_ready and txw_valid during the channel reset");
    timed_read(partition_address(channel, REG_CTRL), data, response, cycles);
    check(response === SLVERR && data === 32'd0 && cycles < 20,
          $sformatf("read of channel %0d in reset: %b, %h after %0d cycles", channel, response, data, cycles));
    axi_write(partition_address(channel, REG_MU_MMA), 32'h9, 4'hf, response);
    check(response === SLVERR, $sformatf("write to channel %0d in reset answered %b", channel, response));
    read_expect(partition_address(neighbour, REG_CTRL), 32'h7, 32'hffffffff, OKAY, "other channel during the reset");
    check(rx_edges[channel] < rx_fall_edge[channel] + 150, "register accesses outlasted the channel reset");
    while (rx_edges[channel] < rx_fall_edge[channel] + 150) @(posedge clk_rx[channel]);

    // release with the case from its first sample, and a write in the first clk_cfg cycle after it
    release_channel(channel, 1'b1);
    rx_fall_edge[channel] = 1 << 30;
    axi_write(partition_address(channel, REG_MU_DD), 32'h9, 4'hf, first_response);
    $display("rst_rx%0d_n: the write in the first clk_cfg cycle after the release answered %b", channel,
             first_response);
    check(first_response === OKAY || first_response === SLVERR,
          $sformatf("write right after the channel reset answered %b", first_response));
    partition_read_retry(channel, REG_MU_DD, data, "first read after the channel reset");
    check(data === (first_response === OKAY ? 32'h9 : 32'(partition_reset_value(REG_MU_DD))),
          $sformatf("MU_DD reads %h after a write answered %b right after the channel reset", data, first_response));
    for (int register = 0; register <= 6; register++)
      if (register != REG_MU_DD)
        read_expect(partition_address(channel, 8'(register)), partition_reset_value(8'(register)), 32'hffffffff,
                    OKAY, "reset value after the channel reset");
    write_expect(partition_address(channel, REG_MU_DD), partition_reset_value(REG_MU_DD), OKAY, "MU_DD restored");
    compare_mode[channel] = COMPARE_EXACT;
    valid_check[channel] = 1'b1;
    repeat (600) @(posedge clk_tx);
    for (int n = 0; n < CHANNELS; n++)
      check(exact_errors[n] == 0 && exact_checked[n] > 0,
            $sformatf("channel %0d differs around rst_rx%0d_n (%0d of %0d)", n, channel, exact_errors[n], exact_checked[n]));
    read_expect(partition_address(channel, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running after the channel reset");
  endtask

  // rst_tx_n alone. The registers stay in reach, no transmit symbol is taken
  // before port cycle 0, and every window and FIFO starts again.
  task automatic test_reset_tx();
    int fall_edge;
    int release_edge;
    int store_edge;

    start_traffic();
    repeat (600) @(posedge clk_tx);
    for (int n = 0; n < CHANNELS; n++) compare_mode[n] = COMPARE_OFF;
    write_expect(ADDR_STATUS, 32'hf0, OKAY, "clear the gap bits of the start");
    read_expect(ADDR_STATUS, 32'h00000f0f, 32'h00000fff, OKAY, "STATUS before rst_tx_n");

    #($urandom_range(period_ps - 1, 1) * 1ps);
    fall_edge = tx_edges;
    rst_tx_n = 1'b0;

    // a low txs2_valid during the reset is not taken
    set_gap(2, fall_edge + 2, fall_edge + 280);
    read_expect(ADDR_ID, ID_VALUE, 32'hffffffff, OKAY, "ID during rst_tx_n");
    write_expect(delay_address(3), 200, OKAY, "BULK_DELAY during rst_tx_n");
    read_expect(delay_address(3), 200, 32'hffffffff, OKAY, "BULK_DELAY during rst_tx_n");
    read_expect(partition_address(2, REG_R_MMA), partition_reset_value(REG_R_MMA), 32'hffffffff, OKAY,
                "partition read during rst_tx_n");
    for (int n = 0; n < CHANNELS; n++)
      read_expect(partition_address(n, REG_STATUS), 32'h0, 32'h3, OKAY, "FIFO read side held by rst_tx_n");
    read_expect(ADDR_STATUS, 32'h0000000f, 32'h00000fff, OKAY, "STATUS during rst_tx_n");
    check(tx_edges < fall_edge + 300, "register accesses outlasted rst_tx_n");
    while (tx_edges < fall_edge + 300) @(posedge clk_tx);

    // txs0_valid low at the last edge before port cycle 0, txs1_valid low in port cycle 0
    #(period_ps * 1ps / 3);
    release_edge = tx_edges;
    set_gap(0, release_edge + 3, release_edge + 3);
    set_gap(1, release_edge + 4, release_edge + 4);
    rst_tx_n = 1'b1;

    // a write in the first clk_cfg cycle after the release
    timed_write(delay_address(2), 150, store_edge);
    read_expect(partition_address(3, REG_CTRL), 32'h7, 32'hffffffff, OKAY, "partition read right after rst_tx_n");
    watch_window(0, release_edge + 4, case_delay[0], "channel 0 window after rst_tx_n");
    watch_window(1, release_edge + 5, case_delay[1], "channel 1 window after rst_tx_n");
    watch_window(2, store_edge, 150, "channel 2 window after a write right after rst_tx_n");
    watch_window(3, release_edge + 4, 200, "channel 3 window after rst_tx_n");
    cfg_cycles(10);
    read_expect(ADDR_STATUS, 32'h00000f2f, 32'h00000fff, OKAY, "windows and the gap bit of port cycle 0 after rst_tx_n");
    write_expect(ADDR_STATUS, 32'h00000020, OKAY, "clear gap bit");
    read_expect(ADDR_STATUS, 32'h00000f0f, 32'h00000fff, OKAY, "gap bit cleared");
    for (int n = 0; n < CHANNELS; n++)
      read_expect(partition_address(n, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO started again after rst_tx_n, no error");
  endtask

  // rst_cfg_n alone. The AXI4-Lite port takes nothing during it, a write and a
  // read waiting at the release are served in that order, the top registers
  // return to their reset values and the partition registers keep theirs.
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_first;
    int write_edge;
    int cycles;

    start_traffic();
    repeat (600) @(posedge clk_tx);
    write_expect(partition_address(2, REG_MU_DD), 32'h9, OKAY, "MU_DD before rst_cfg_n");

    // a gap bit set before the reset; the window it stops ends the exact comparison
    for (int n = 0; n < CHANNELS; n++) compare_mode[n] = COMPARE_OFF;
    write_expect(ADDR_STATUS, 32'hf0, OKAY, "clear the gap bits of the start");
    set_gap(0, tx_edges + 4, tx_edges + 4);
    cfg_cycles(10);
    read_expect(ADDR_STATUS, 32'h00000010, 32'h000000f0, OKAY, "gap bit before rst_cfg_n");

    cfg_cycle();
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_cfg_n = 1'b0;
    cfg_cycle();
    s_axi_awaddr = ADDR_CHAN_EN;
    s_axi_wdata = 32'hf;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_CHAN_EN;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (40) begin
      cfg_cycle();
      check({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'd0,
            "AXI4-Lite ready or response valid high during rst_cfg_n");
    end
    #(period_ps * 1ps / 3);
    rst_cfg_n = 1'b1;
    axi_offer(ADDR_CHAN_EN, 32'hf, ADDR_CHAN_EN, 0, 0, 0, write_response, read_data, read_response, write_first,
              write_edge, cycles);
    check(write_first && write_response === OKAY && read_response === OKAY && read_data === 32'hf,
          $sformatf("write and read waiting at the end of rst_cfg_n: first %b, %b, %b, %h",
                    write_first, write_response, read_response, read_data));
    $display("rst_cfg_n: the write waiting at the release was taken after %0d clk_cfg cycles", cycles);
    check(cycles == 3, $sformatf("write waiting at the end of rst_cfg_n taken after %0d clk_cfg cycles", cycles));

    for (int n = 0; n < CHANNELS; n++)
      read_expect(delay_address(n), DELAY_RESET, 32'hffffffff, OKAY, "BULK_DELAY after rst_cfg_n");
    read_expect(ADDR_STATUS, 32'h0000000f, 32'h000000ff, OKAY, "gap bits after rst_cfg_n");
    partition_read_retry(2, REG_MU_DD, data, "partition register after rst_cfg_n");
    check(data === 32'h9, $sformatf("MU_DD of channel 2 reads %h after rst_cfg_n, wanted 9", data));

    // CHAN_EN was 0 during the reset, so every FIFO writer stopped
    for (int n = 0; n < CHANNELS; n++) begin
      read_expect(partition_address(n, REG_STATUS), 32'h2, 32'h2, OKAY, "FIFO error from the closed gate");
      write_expect(partition_address(n, REG_STATUS), 32'h2, OKAY, "clear FIFO error");
    end
    for (int n = 0; n < CHANNELS; n++)
      watch_window(n, write_edge, DELAY_RESET, "window after CHAN_EN written at the end of rst_cfg_n");
    for (int n = 0; n < CHANNELS; n++) begin
      read_expect(partition_address(n, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running after rst_cfg_n");
      check(soft_valid[n] === 1'b1, "soft_valid low after rst_cfg_n");
    end
  endtask

  // rst_cfg_n across a partition write, and a stopped clk_rx0 across reads
  task automatic test_handshake();
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    int full;
    logic [15:0] shadow [7];

    start_top();
    release_all_channels();
    for (int register = 0; register <= 6; register++) shadow[register] = partition_reset_value(8'(register));

    // rst_cfg_n at six clk_rx0 phases while a write to R_MMA is under way
    for (int i = 0; i < 6; i++) begin
      cfg_cycle();
      s_axi_awaddr = partition_address(0, REG_R_MMA);
      s_axi_wdata = 32'h100 + i;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      do cfg_cycle(); while (s_axi_awready !== 1'b1);
      cfg_cycle();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      @(posedge clk_rx[0]);
      repeat (i) @(posedge clk_rx[0]);
      #((i * period_ps / 6 + 3) * 1ps);
      rst_cfg_n = 1'b0;
      repeat (12) @(posedge clk_tx);
      #(period_ps * 1ps / 3);
      rst_cfg_n = 1'b1;
      cfg_cycles(4);
      for (int register = 0; register <= 6; register++) begin
        partition_read_retry(0, 8'(register), data, $sformatf("after rst_cfg_n %0d", i));
        if (register == REG_R_MMA) begin
          check(data === 32'(shadow[register]) || data === 32'h100 + i,
                $sformatf("R_MMA reads %h after rst_cfg_n %0d, wanted %h or %h", data, i, shadow[register], 32'h100 + i));
          shadow[register] = data[15:0];
        end else begin
          check(data === 32'(shadow[register]),
                $sformatf("register %0d reads %h after rst_cfg_n %0d, wanted %h", register, data, i, shadow[register]));
        end
      end
    end

    // a read times out while clk_rx0 is stopped, and its late acknowledge completes nothing
    write_expect(partition_address(0, REG_MU_DD), 32'h5, OKAY, "MU_DD");
    shadow[REG_MU_DD] = 16'h5;
    write_expect(partition_address(0, REG_R_MMA), 32'h2222, OKAY, "R_MMA");
    shadow[REG_R_MMA] = 16'h2222;
    cfg_cycle();
    s_axi_araddr = partition_address(0, REG_R_MMA);
    s_axi_arvalid = 1'b1;
    do cfg_cycle(); while (s_axi_arready !== 1'b1);
    rx_stopped[0] = 1'b1;
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cycles = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < 1000) begin
      cfg_cycle();
      cycles++;
    end
    check(s_axi_rresp === SLVERR && s_axi_rdata === 32'd0 && cycles >= 250 && cycles <= 270,
          $sformatf("read with clk_rx0 stopped: %b, %h after %0d clk_cfg cycles", s_axi_rresp, s_axi_rdata, cycles));
    cfg_cycle();
    s_axi_rready = 1'b0;
    timed_read(partition_address(0, REG_MU_DD), data, response, cycles);
    check(response === SLVERR && cycles < 20, $sformatf("second read while stopped: %b after %0d cycles", response, cycles));
    read_expect(partition_address(1, REG_CTRL), 32'h7, 32'hffffffff, OKAY, "channel 1 while clk_rx0 is stopped");
    rx_stopped[0] = 1'b0;
    cfg_cycles(30);
    partition_read_retry(0, REG_MU_DD, data, "first read after the late acknowledge");
    check(data === 32'h5, $sformatf("MU_DD reads %h after the late acknowledge, wanted 5", data));

    // clk_rx0 stopped at points near the end of a read. The read completes or
    // times out, the next access ends with SLVERR, and after the restart
    // nothing stale completes.
    timed_read(partition_address(0, REG_CTRL), data, response, full);
    for (int stop = full - 7; stop <= full; stop++) begin
      cfg_cycle();
      s_axi_araddr = partition_address(0, REG_CTRL);
      s_axi_arvalid = 1'b1;
      do cfg_cycle(); while (s_axi_arready !== 1'b1);
      cfg_cycle();
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      cycles = 0;
      while (s_axi_rvalid !== 1'b1 && cycles < 1000) begin
        if (cycles == stop) rx_stopped[0] = 1'b1;
        cfg_cycle();
        cycles++;
      end
      rx_stopped[0] = 1'b1;
      check((s_axi_rresp === OKAY && s_axi_rdata === 32'h7) || (s_axi_rresp === SLVERR && s_axi_rdata === 32'd0),
            $sformatf("read with clk_rx0 stopped after %0d cycles: %b, %h", stop, s_axi_rresp, s_axi_rdata));
      cfg_cycle();
      s_axi_rready = 1'b0;
      timed_read(partition_address(0, REG_MU_DD), data, response, cycles);
      check(response === SLVERR && data === 32'd0 && cycles <= 270,
            $sformatf("access after a stop at cycle %0d: %b after %0d clk_cfg cycles", stop, response, cycles));
      rx_stopped[0] = 1'b0;
      cfg_cycles(30);
      partition_read_retry(0, REG_MU_DD, data, "first read after the restart");
      check(data === 32'h5, $sformatf("MU_DD reads %h after a stop at cycle %0d, wanted 5", data, stop));
    end

    // a write times out the same way; it may land late but touches nothing else
    cfg_cycle();
    s_axi_awaddr = partition_address(0, REG_MU_MMA);
    s_axi_wdata = 32'h9;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do cfg_cycle(); while (s_axi_awready !== 1'b1);
    rx_stopped[0] = 1'b1;
    cfg_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do cfg_cycle(); while (s_axi_bvalid !== 1'b1);
    check(s_axi_bresp === SLVERR, "write with clk_rx0 stopped not answered SLVERR");
    cfg_cycle();
    s_axi_bready = 1'b0;
    rx_stopped[0] = 1'b0;
    cfg_cycles(30);
    for (int register = 0; register <= 6; register++) begin
      partition_read_retry(0, 8'(register), data, "after the timed-out write");
      if (register == REG_MU_MMA)
        check(data === 32'(shadow[register]) || data === 32'h9, $sformatf("MU_MMA reads %h after the timed-out write", data));
      else
        check(data === 32'(shadow[register]), $sformatf("register %0d reads %h after the timed-out write", register, data));
    end

    // reg_ready falling ends a pending access at once
    cfg_cycle();
    s_axi_araddr = partition_address(0, REG_CTRL);
    s_axi_arvalid = 1'b1;
    do cfg_cycle(); while (s_axi_arready !== 1'b1);
    rx_stopped[0] = 1'b1;
    cfg_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cfg_cycles(40);
    check(s_axi_rvalid === 1'b0, "read answered while clk_rx0 is stopped");
    rst_rx_n[0] = 1'b0;
    rx_stopped[0] = 1'b0;
    cycles = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < 100) begin
      cfg_cycle();
      cycles++;
    end
    check(s_axi_rvalid === 1'b1 && s_axi_rresp === SLVERR && cycles < 30,
          $sformatf("pending read when reg_ready fell: %b after %0d more cycles", s_axi_rresp, cycles));
    cfg_cycle();
    s_axi_rready = 1'b0;
    repeat (20) @(posedge clk_rx[0]);
    release_channel(0, 1'b0);
    partition_read_retry(0, REG_MU_DD, data, "after rst_rx0_n");
    check(data === 32'(partition_reset_value(REG_MU_DD)), $sformatf("MU_DD reads %h after rst_rx0_n", data));
  endtask

  // Requests that meet on one register

  // rst_rxN_n falling after a delay, so that it can meet an access in flight
  bit fall_pending = 1'b0;
  int fall_delay_ps;
  int fall_channel;

  initial forever begin
    wait (fall_pending);
    #(fall_delay_ps * 1ps);
    rx_fall_edge[fall_channel] = rx_edges[fall_channel];
    rst_rx_n[fall_channel] = 1'b0;
    fall_pending = 1'b0;
  end

  // A write and a read of one address, offered in the same clk_cfg cycle or
  // one cycle apart, are taken in the order offered, the write first on a tie.
  // A write whose data comes later than its address counts as offered with its data.
  task automatic test_same_address();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_first;
    int write_edge;
    int cycles;

    start_top();
    release_all_channels();

    // top register
    write_expect(delay_address(1), 100, OKAY, "BULK_DELAY");
    axi_offer(delay_address(1), 200, delay_address(1), 0, 0, 0, write_response, data, read_response, write_first,
              write_edge, cycles);
    check(write_first && write_response === OKAY && read_response === OKAY && data === 32'd200,
          $sformatf("BULK_DELAY, same cycle: write first %b, %b, %b, %0d", write_first, write_response,
                    read_response, data));
    axi_offer(delay_address(1), 300, delay_address(1), 1, 1, 0, write_response, data, read_response, write_first,
              write_edge, cycles);
    check(!write_first && read_response === OKAY && data === 32'd200,
          $sformatf("BULK_DELAY, read a cycle ahead: write first %b, read %0d", write_first, data));
    read_expect(delay_address(1), 300, 32'hffffffff, OKAY, "BULK_DELAY after the read taken first");
    axi_offer(delay_address(1), 400, delay_address(1), 0, 0, 1, write_response, data, read_response, write_first,
              write_edge, cycles);
    check(write_first && read_response === OKAY && data === 32'd400,
          $sformatf("BULK_DELAY, write a cycle ahead: write first %b, read %0d", write_first, data));
    axi_offer(delay_address(1), 500, delay_address(1), 0, 2, 0, write_response, data, read_response, write_first,
              write_edge, cycles);
    check(!write_first && read_response === OKAY && data === 32'd400,
          $sformatf("BULK_DELAY, data two cycles after the address: write first %b, read %0d", write_first, data));
    read_expect(delay_address(1), 500, 32'hffffffff, OKAY, "BULK_DELAY after its late data");

    // read-only register
    axi_offer(ADDR_ID, 32'h12345678, ADDR_ID, 0, 0, 0, write_response, data, read_response, write_first,
              write_edge, cycles);
    check(write_first && write_response === OKAY && read_response === OKAY && data === ID_VALUE,
          $sformatf("ID, same cycle: write first %b, %b, %h", write_first, write_response, data));

    // gap bit, write one to clear
    enable_channels(4'h1);
    cfg_cycles(10);
    set_gap(0, tx_edges + 4, tx_edges + 4);
    cfg_cycles(10);
    read_expect(ADDR_STATUS, 32'h00000010, 32'h000000f0, OKAY, "gap bit set");
    axi_offer(ADDR_STATUS, 32'h10, ADDR_STATUS, 0, 0, 0, write_response, data, read_response, write_first,
              write_edge, cycles);
    check(write_first && write_response === OKAY && data[7:4] === 4'd0,
          $sformatf("STATUS gap bit, same cycle: write first %b, %b, read %h", write_first, write_response, data));

    // partition register
    axi_offer(partition_address(2, REG_R_MMA), 32'h1111, partition_address(2, REG_R_MMA), 0, 0, 0, write_response,
              data, read_response, write_first, write_edge, cycles);
    check(write_first && write_response === OKAY && read_response === OKAY && data === 32'h1111,
          $sformatf("R_MMA, same cycle: write first %b, %b, %b, %h", write_first, write_response, read_response, data));
    axi_offer(partition_address(2, REG_R_MMA), 32'h2222, partition_address(2, REG_R_MMA), 1, 1, 0, write_response,
              data, read_response, write_first, write_edge, cycles);
    check(!write_first && read_response === OKAY && data === 32'h1111,
          $sformatf("R_MMA, read a cycle ahead: write first %b, read %h", write_first, data));
    read_expect(partition_address(2, REG_R_MMA), 32'h2222, 32'hffffffff, OKAY, "R_MMA after the read taken first");

    // partition FIFO error, write one to clear; the disable stops channel 0's FIFO writer
    cfg_cycles(30);
    enable_channels(4'h0);
    cfg_cycles(40);
    read_expect(partition_address(0, REG_STATUS), 32'h2, 32'h2, OKAY, "FIFO error after the disable");
    axi_offer(partition_address(0, REG_STATUS), 32'h2, partition_address(0, REG_STATUS), 0, 0, 0, write_response,
              data, read_response, write_first, write_edge, cycles);
    check(write_first && write_response === OKAY && read_response === OKAY && data[1] === 1'b0,
          $sformatf("partition STATUS, same cycle: write first %b, %b, read %h", write_first, write_response, data));
  endtask

  // Hardware updates against writes. UPDATES counts on through writes to it,
  // and once the grid search has ended the mode follows RELEASE and DD_START on
  // either side of the count.
  task automatic test_update_write();
    logic [31:0] count [3];
    int edge_seen [3];
    logic [1:0] response;
    int rate;

    start_top();
    release_all_channels();
    cfg_cycles(20);

    for (int i = 0; i < 3; i++) begin
      axi_read(partition_address(1, REG_UPDATES), count[i], response);
      edge_seen[i] = tx_edges;
      check(response === OKAY, "UPDATES read refused");
      if (i < 2) write_expect(partition_address(1, REG_UPDATES), i == 0 ? 32'h0 : 32'hffff, OKAY, "UPDATES write");
    end
    for (int i = 0; i < 2; i++) begin
      rate = (edge_seen[i + 1] - edge_seen[i]) / 4;
      check(count[i + 1] >= count[i] && int'(count[i + 1] - count[i]) >= rate - 4
            && int'(count[i + 1] - count[i]) <= rate + 4,
            $sformatf("UPDATES went from %0d to %0d across a write in %0d clk_tx cycles", count[i], count[i + 1],
                      edge_seen[i + 1] - edge_seen[i]));
    end

    // RELEASE and DD_START count from the end of the grid search, 1,536 updates.
    do begin
      cfg_cycles(200);
      axi_read(partition_address(1, REG_UPDATES), count[2], response);
      check(response === OKAY, "UPDATES read refused");
    end while (count[2] < 1600 && response === OKAY);
    write_expect(partition_address(1, REG_RELEASE), 32'h0, OKAY, "RELEASE below UPDATES");
    read_expect(partition_address(1, REG_STATUS), 32'h10, 32'h30, OKAY, "free mode with RELEASE below UPDATES");
    write_expect(partition_address(1, REG_DD_START), 32'h0, OKAY, "DD_START below UPDATES");
    read_expect(partition_address(1, REG_STATUS), 32'h20, 32'h30, OKAY, "tracking with DD_START below UPDATES");
    write_expect(partition_address(1, REG_STATUS), 32'hfffd, OKAY, "STATUS read-only bits");
    read_expect(partition_address(1, REG_STATUS), 32'h20, 32'h30, OKAY, "tracking after a write of the mode bits");
    write_expect(partition_address(1, REG_RELEASE), 32'hffff, OKAY, "RELEASE above UPDATES");
    read_expect(partition_address(1, REG_STATUS), 32'h00, 32'h30, OKAY, "slaved again with RELEASE above UPDATES");
    write_expect(partition_address(1, REG_DD_START), partition_reset_value(REG_DD_START), OKAY, "DD_START restored");
    write_expect(partition_address(1, REG_RELEASE), partition_reset_value(REG_RELEASE), OKAY, "RELEASE restored");
    read_expect(partition_address(1, REG_STATUS), 32'h00, 32'h30, OKAY, "slaved with the reset counts");
  endtask

  // A gap against the write that clears its bit. Each offset of the gap runs
  // twice, once with a read of STATUS and once with the clearing write in the
  // read's place. The write must leave the bit set exactly when the read did
  // not show the gap yet, and the offsets must span both answers.
  task automatic test_gap_clear();
    logic [31:0] data;
    logic [1:0] response;
    bit shown [12];
    bit kept [12];
    int base;
    int shown_count;

    start_top();
    release_all_channels();
    enable_channels(4'h4);
    cfg_cycles(20);
    write_expect(ADDR_STATUS, 32'hf0, OKAY, "clear gap bits");
    shown_count = 0;
    foreach (shown[offset]) begin
      for (int pass = 0; pass < 2; pass++) begin
        cfg_cycle();
        base = tx_edges;
        set_gap(2, base + 1 + offset, base + 1 + offset);
        if (pass == 0) begin
          axi_read(ADDR_STATUS, data, response);
          shown[offset] = data[6];
        end else begin
          axi_write(ADDR_STATUS, 32'h40, 4'hf, response);
          cfg_cycles(8);
          axi_read(ADDR_STATUS, data, response);
          kept[offset] = data[6];
        end
        check(response === OKAY, "STATUS access refused");
        cfg_cycles(8);
        write_expect(ADDR_STATUS, 32'h40, OKAY, "clear gap bit");
        read_expect(ADDR_STATUS, 32'h0, 32'h40, OKAY, "gap bit clear before the next offset");
      end
      check(kept[offset] == !shown[offset],
            $sformatf("gap %0d clk_tx cycles after the access began: read showed %b, clearing write left %b",
                      offset + 1, shown[offset], kept[offset]));
      if (offset > 0) check(shown[offset] <= shown[offset - 1], "read showed a later gap but not an earlier one");
      shown_count += shown[offset];
    end
    $display("gap_clear: the read showed the gap at %0d of %0d offsets", shown_count, $size(shown));
    check(shown_count > 0 && shown_count < $size(shown),
          $sformatf("gap offsets do not span the access (%0d of %0d shown)", shown_count, $size(shown)));
  endtask

  // A gap against the write that enables or disables its channel. The write
  // is stored at the second clk_cfg edge after the one at which its ready
  // outputs rose. A low port cycle taken at or after that edge of an enabling
  // write sets the bit, and one taken before it does not. With a disabling
  // write a low cycle taken two or more clk_tx edges before the storing edge
  // sets the bit, and one taken at the edge just before it may or may not.
  task automatic test_gap_enable();
    logic [31:0] data;
    logic [1:0] response;
    int base;
    int gap;
    int write_edge;
    int store;
    int set_count [2];

    start_top();
    release_all_channels();
    set_count = '{0, 0};
    for (int offset = 0; offset < 12; offset++) begin
      for (int pass = 0; pass < 2; pass++) begin
        write_expect(ADDR_CHAN_EN, pass == 0 ? 32'h0 : 32'h4, OKAY, "CHAN_EN before the gap");
        cfg_cycles(8);
        write_expect(ADDR_STATUS, 32'hf0, OKAY, "clear gap bits");
        cfg_cycle();
        base = tx_edges;
        gap = base + 1 + offset;
        set_gap(2, gap, gap);
        timed_write(ADDR_CHAN_EN, pass == 0 ? 32'h4 : 32'h0, write_edge);
        store = write_edge + 4;
        cfg_cycles(8);
        axi_read(ADDR_STATUS, data, response);
        check(response === OKAY, "STATUS read refused");
        set_count[pass] += data[6];
        if (pass == 0) begin
          check(data[6] === (gap >= store),
                $sformatf("low port cycle %0d clk_tx edges after an enabling write is stored: gap bit %b",
                          gap - store, data[6]));
        end else if (gap != store - 1) begin
          check(data[6] === (gap <= store - 2),
                $sformatf("low port cycle %0d clk_tx edges after a disabling write is stored: gap bit %b",
                          gap - store, data[6]));
        end
      end
    end
    $display("gap_enable: the bit was set at %0d of 12 offsets with the enable and %0d with the disable",
             set_count[0], set_count[1]);
    check(set_count[0] > 0 && set_count[0] < 12 && set_count[1] > 0 && set_count[1] < 12,
          $sformatf("gap offsets do not span the enable and disable (%0d and %0d of 12 set)", set_count[0],
                    set_count[1]));
  endtask

  // A FIFO error against the write that clears STATUS.fifo_error, on each
  // channel in turn. Its clk_rx stops long enough for the writer to fill the
  // FIFO, and the error is flagged a few cycles after the clock returns. The
  // return is moved one clk_rx cycle at a time across a partition access
  // offered at a fixed time, which is a read of STATUS in one pass and the
  // clearing write in the other. The write must leave the bit set exactly when
  // the read did not show the error yet, and the offsets must span both
  // answers.
  task automatic test_error_clear();
    localparam int STOP = 30;
    logic [31:0] data;
    logic [1:0] response;
    bit shown [12];
    bit kept [12];
    int base;
    int shown_count;

    start_top();
    release_all_channels();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      enable_channels(4'(1 << channel));
      cfg_cycles(40);
      write_expect(partition_address(channel, REG_STATUS), 32'h2, OKAY, "clear FIFO error");
      read_expect(partition_address(channel, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running");
      shown_count = 0;
      foreach (shown[offset]) begin
        for (int pass = 0; pass < 2; pass++) begin
          cfg_cycle();
          base = tx_edges;
          rx_resume_edge[channel] = base + STOP + offset;
          cfg_cycles((STOP - 6) / 2 - 1);
          if (pass == 0) begin
            axi_read(partition_address(channel, REG_STATUS), data, response);
            shown[offset] = data[1];
          end else begin
            axi_write(partition_address(channel, REG_STATUS), 32'h2, 4'hf, response);
            cfg_cycles(10);
            axi_read(partition_address(channel, REG_STATUS), data, response);
            kept[offset] = data[1];
          end
          check(response === OKAY, $sformatf("channel %0d STATUS access answered %b", channel, response));
          wait_fifo_started(channel);
          write_expect(partition_address(channel, REG_STATUS), 32'h2, OKAY, "clear FIFO error");
          read_expect(partition_address(channel, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running before the next offset");
        end
        check(kept[offset] == !shown[offset],
              $sformatf("clk_rx%0d back %0d cycles later: read showed %b, clearing write left %b", channel, offset,
                        shown[offset], kept[offset]));
        if (offset > 0) check(shown[offset] <= shown[offset - 1], "read showed an earlier error but not a later one");
        shown_count += shown[offset];
      end
      $display("error_clear: channel %0d showed the error at %0d of %0d offsets", channel, shown_count,
               $size(shown));
      check(shown_count > 0 && shown_count < $size(shown),
            $sformatf("channel %0d: clock returns do not span the access (%0d of %0d shown)", channel, shown_count,
                      $size(shown)));
    end
  endtask

  task automatic wait_fifo_started(input int channel);
    logic [31:0] data;
    logic [1:0] response;
    int tries;
    tries = 0;
    do begin
      cfg_cycles(10);
      axi_read(partition_address(channel, REG_STATUS), data, response);
      tries++;
    end while (!(response === OKAY && data[0] === 1'b1) && tries < 10);
    check(response === OKAY && data[0] === 1'b1, $sformatf("FIFO of channel %0d did not start again", channel));
  endtask

  // A partition access against a channel reset. rst_rx3_n falls at steps of
  // 2.6 clk_tx cycles across a write and across a read of MU_DD. Each access
  // ends within 40 clk_cfg cycles, a write with OKAY or SLVERR and a read with
  // the old value and OKAY or with 0 and SLVERR. After the release MU_DD holds
  // its reset value either way.
  task automatic test_access_reset();
    logic [31:0] data;
    logic [1:0] response;
    int asked;
    int okay_count [2];

    start_top();
    release_all_channels();
    okay_count = '{0, 0};
    for (int step = 0; step < 14; step++) begin
      for (int pass = 0; pass < 2; pass++) begin
        write_expect(partition_address(3, REG_MU_DD), 32'h9, OKAY, "MU_DD before the reset");
        cfg_cycle();
        fall_channel = 3;
        fall_delay_ps = step * (period_ps * 13 / 5);
        fall_pending = 1'b1;
        asked = tx_edges;
        if (pass == 0) begin
          axi_write(partition_address(3, REG_MU_DD), 32'ha, 4'hf, response);
          check(response === OKAY || response === SLVERR,
                $sformatf("write with rst_rx3_n falling %0d ps after it was offered answered %b", fall_delay_ps,
                          response));
        end else begin
          axi_read(partition_address(3, REG_MU_DD), data, response);
          check((response === OKAY && data === 32'h9) || (response === SLVERR && data === 32'h0),
                $sformatf("read with rst_rx3_n falling %0d ps after it was offered gave %h, %b", fall_delay_ps,
                          data, response));
        end
        check(tx_edges - asked <= 80, $sformatf("access against the reset took %0d clk_tx cycles", tx_edges - asked));
        okay_count[pass] += response === OKAY;
        wait (!fall_pending);
        while (rx_edges[3] < rx_fall_edge[3] + 20) @(posedge clk_rx[3]);
        release_channel(3, 1'b0);
        rx_fall_edge[3] = 1 << 30;
        partition_read_retry(3, REG_MU_DD, data, "first read after the reset");
        check(data === 32'(partition_reset_value(REG_MU_DD)),
              $sformatf("MU_DD reads %h after a reset %0d ps into access %0d (0 write, 1 read)", data,
                        fall_delay_ps, pass));
      end
    end
    $display("access_reset: %0d writes and %0d reads of 14 answered OKAY", okay_count[0], okay_count[1]);
    check(okay_count[0] > 0 && okay_count[0] < 14 && okay_count[1] > 0 && okay_count[1] < 14,
          $sformatf("resets do not span the accesses (%0d and %0d of 14 answered OKAY)", okay_count[0],
                    okay_count[1]));
  endtask

  // A joint reset in service while a register bridge holds a write set up. The
  // write to channel N is accepted, and every reset falls half a clk_tx cycle
  // after the third clk_cfg edge from the handshake, when the bridge has the
  // write set up but reg_req is still low. clk_cfg then stops without another
  // edge. In a second pass the resets fall one clk_tx cycle later, so that a
  // last clk_cfg edge raises reg_req as the partitions enter their reset. The
  // resets are released in the start-up order, and the first accesses must
  // find the partition registers at their reset values, because the write was
  // accepted before the reset and may not land after it.
  task automatic test_joint_reset();
    logic [7:0] targets [CHANNELS] = '{REG_CTRL, REG_MU_MMA, REG_R_MMA, REG_DD_START};
    logic [31:0] data;

    start_top();
    release_all_channels();
    for (int step = 0; step < 2 * CHANNELS; step++) begin
      int n;
      n = step % CHANNELS;
      cfg_cycle();
      s_axi_awaddr = partition_address(n, targets[n]);
      s_axi_wdata = 32'h5a50 + step;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      do cfg_cycle(); while (s_axi_awready !== 1'b1);
      cfg_cycle();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      cfg_cycles(2);
      if (step >= CHANNELS) begin
        @(posedge clk_tx);
        @(negedge clk_tx);
      end

      phase_check = 1'b0;
      rst_tx_n = 1'b0;
      rst_cfg_n = 1'b0;
      for (int m = 0; m < CHANNELS; m++) begin
        rx_fall_edge[m] = rx_edges[m];
        rst_rx_n[m] = 1'b0;
      end
      repeat (16) @(posedge clk_tx);
      #(period_ps * 1ps / 3);
      rst_tx_n = 1'b1;
      for (int m = 0; m < CHANNELS; m++) begin
        rx_fall_edge[m] = 1 << 30;
        rst_rx_n[m] = 1'b1;
      end
      repeat (12) @(posedge clk_tx);
      #(period_ps * 1ps / 3);
      rst_cfg_n = 1'b1;
      repeat (4) @(posedge clk_tx);
      #1ps;
      phase_check = 1'b1;
      cfg_cycles(4);

      for (int register = 0; register <= 6; register++) begin
        partition_read_retry(n, 8'(register), data, "first read after the joint reset");
        check(data === 32'(partition_reset_value(8'(register))),
              $sformatf("channel %0d register %0d reads %h after a joint reset with a write set up, wanted %h", n,
                        register, data, partition_reset_value(8'(register))));
      end
      for (int m = 0; m < CHANNELS; m++)
        if (m != n) read_expect(partition_address(m, REG_CTRL), 32'h7, 32'hffffffff, OKAY, "other channel after the joint reset");
    end
  endtask

  // Twin channels. Channels 0 and 1 run channel 0's part of the top case,
  // and channels 2 and 3 channel 3's part. Channels 1 and 3 get the ADC words,
  // transmit symbols and register writes of their twin exactly LAG clk_tx
  // cycles later, so their soft outputs must repeat those of the twin bit for
  // bit. LAG is a whole number of history frames, so the clk_cfg
  // phase and the history slots meet both twins alike. The writes set the
  // largest butterfly step, which keeps the taps moving, then move the
  // canceller step and switch the canceller off and on again. The model does
  // not follow register writes in traffic, but the twin must.
  localparam int LAG = 200;
  localparam int TWIN_SPACING = 100;

  // waits for clk_tx edge number target, failing when it has passed
  task automatic wait_tx_edge(input int target, input string label);
    check(tx_edges < target, $sformatf("%s: clk_tx edge %0d already passed (%0d)", label, target, tx_edges));
    while (tx_edges < target) @(posedge clk_tx);
    #1ps;
  endtask

  task automatic twin_write(input int start, input int at, input logic [7:0] register, input logic [15:0] value);
    logic [1:0] response;
    for (int copy = 0; copy < 2; copy++) begin
      for (int pair = 0; pair < 2; pair++) begin
        wait_tx_edge(start + at + copy * LAG + pair * TWIN_SPACING,
                     $sformatf("twin write of %h to register %h", value, register));
        axi_write(partition_address(2 * pair + copy, register), {16'd0, value}, 4'hf, response);
        check(response === OKAY, $sformatf("channel %0d: write of %h to register %h answered %b", 2 * pair + copy,
                                           value, register, response));
      end
    end
  endtask

  task automatic release_twin(input int channel);
    wait (clk_rx[channel] === 1'b0);
    wait (clk_rx[channel] === 1'b1);
    #(release_delay(channel) * 1ps);
    rx_zero[channel] = rx_edges[channel] + ADC_EDGE;
    rst_rx_n[channel] = 1'b1;
    compare_mode[channel] = COMPARE_TWIN;
    valid_check[channel] = 1'b1;
  endtask

  task automatic test_twins();
    int start;
    logic [1:0] response;

    load_case("top");
    for (int i = 0; i < case_symbols; i++) begin
      adc_mem[MAX_SYMBOLS + i] = adc_mem[i];
      adc_mem[2 * MAX_SYMBOLS + i] = adc_mem[3 * MAX_SYMBOLS + i];
      txs_mem[MAX_SYMBOLS + i] = txs_mem[i];
      txs_mem[2 * MAX_SYMBOLS + i] = txs_mem[3 * MAX_SYMBOLS + i];
    end
    case_delay[1] = case_delay[0];
    case_delay[2] = case_delay[3];
    start_top();
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    enable_channels(4'hf);
    cfg_cycles(20);

    // each channel released as in release_channel, its twin LAG cycles later
    for (int n = 0; n < CHANNELS; n++) begin
      streams_on[n] = 1'b0;
      txs_hold[n] = 1'b1;
    end
    repeat (2) @(posedge clk_tx);
    start = (tx_edges / 8 + 2) * 8;
    for (int n = 0; n < CHANNELS; n++) begin
      txs_zero[n] = start + (n % 2) * LAG + 4;
      streams_on[n] = 1'b1;
    end
    for (int copy = 0; copy < 2; copy++) begin
      wait_tx_edge(start + copy * LAG, "twin release");
      fork
        release_twin(copy);
        release_twin(copy + 2);
      join
    end

    twin_write(start, 300, REG_MU_MMA, 16'd0);
    twin_write(start, 700, REG_MU_CANC, 16'd0);
    twin_write(start, 1100, REG_MU_CANC, 16'd5);
    twin_write(start, 1500, REG_CTRL, 16'h5);
    twin_write(start, 1900, REG_CTRL, 16'h7);
    twin_write(start, 2300, REG_MU_MMA, 16'd3);

    wait_tx_edge(start + LAG + case_symbols + SOFT_LATENCY + 40, "end of the twin case");
    for (int n = 1; n < CHANNELS; n += 2)
      check(exact_checked[n] == case_symbols && exact_errors[n] == 0,
            $sformatf("channel %0d: %0d of %0d soft symbols compared with its twin, %0d differ", n, exact_checked[n],
                      case_symbols, exact_errors[n]));
  endtask

  // rst_rx0_n alone while CHAN_EN[0] is 0. Channel 0's gate is closed first,
  // so its FIFO reader underflows, and 100 cycles later its reset comes. Channel
  // 1 runs channel 0's part of the case DISABLED_LAG cycles later as its twin,
  // but its reset starts with its gate still open, so its FIFO writer takes the
  // reset whatever the gate does. After each release the reader must stay idle
  // with no error until CHAN_EN opens the gate, and the FIFO then starts as
  // after any reset, so channel 1 repeats channel 0's soft outputs bit for bit
  // throughout.
  localparam int DISABLED_LAG = 400;
  localparam int DISABLED_OPEN = 700;

  task automatic test_disabled_reset();
    int start;
    int hold;
    logic [31:0] data;
    logic [1:0] response;

    load_case("top");
    for (int i = 0; i < case_symbols; i++) begin
      adc_mem[MAX_SYMBOLS + i] = adc_mem[i];
      txs_mem[MAX_SYMBOLS + i] = txs_mem[i];
    end
    case_delay[1] = case_delay[0];
    start_top();
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    enable_channels(4'hf);
    cfg_cycles(20);
    for (int n = 0; n < CHANNELS; n++) release_channel(n, 1'b1);
    for (int n = 2; n < CHANNELS; n++) begin
      compare_mode[n] = COMPARE_EXACT;
      valid_check[n] = 1'b1;
    end
    repeat (300) @(posedge clk_tx);

    // Channel 0 disabled, then reset for 8 to 16 clk_rx0 cycles. Its gate
    // closes about 16 writes into a turn of the FIFO's 32 pointer values, so a
    // write pointer that outlived the reset would leave the reader a fill to
    // start on.
    start = txs_zero[0] + ((tx_edges - txs_zero[0]) / 32 + 2) * 32 + 6;
    hold = $urandom_range(15, 9);
    wait_tx_edge(start, "channel 0 disabled");
    enable_channels(4'he);
    wait_tx_edge(start + 100, "channel 0 reset");
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rx_fall_edge[0] = rx_edges[0];
    rst_rx_n[0] = 1'b0;
    wait_tx_edge(start + 100 + hold, "channel 0 release");
    streams_on[0] = 1'b0;
    txs_hold[0] = 1'b1;
    txs_zero[0] = start + 100 + hold + 4;
    streams_on[0] = 1'b1;
    release_twin(0);
    rx_fall_edge[0] = 1 << 30;

    // channel 1 reset with its gate open, then disabled
    rx_fall_edge[1] = rx_edges[1];
    rst_rx_n[1] = 1'b0;
    do axi_read(ADDR_STATUS, data, response); while (data[0] !== 1'b1 && tx_edges < start + 300);
    read_expect(partition_address(0, REG_STATUS), 32'h0, 32'h3, OKAY, "first STATUS after the reset of disabled channel 0");
    enable_channels(4'hc);
    wait_tx_edge(start + DISABLED_LAG + 100 + hold, "channel 1 release");
    streams_on[1] = 1'b0;
    txs_hold[1] = 1'b1;
    txs_zero[1] = start + DISABLED_LAG + 100 + hold + 4;
    streams_on[1] = 1'b1;
    release_twin(1);
    rx_fall_edge[1] = 1 << 30;
    do axi_read(ADDR_STATUS, data, response); while (data[1] !== 1'b1 && tx_edges < start + DISABLED_LAG + 300);
    read_expect(partition_address(1, REG_STATUS), 32'h0, 32'h3, OKAY, "first STATUS after the reset of channel 1");
    read_expect(partition_address(0, REG_STATUS), 32'h0, 32'h3, OKAY, "disabled channel 0 still idle");

    // both gates opened at the same point of their case
    wait_tx_edge(start + DISABLED_OPEN, "channel 0 enabled");
    enable_channels(4'hd);
    wait_tx_edge(start + DISABLED_LAG + DISABLED_OPEN, "channel 1 enabled");
    enable_channels(4'hf);
    wait_fifo_started(0);
    wait_fifo_started(1);

    wait_tx_edge(start + DISABLED_LAG + 100 + hold + case_symbols + SOFT_LATENCY + 40, "end of the case");
    check(exact_checked[1] == case_symbols && exact_errors[1] == 0,
          $sformatf("channel 1: %0d of %0d soft symbols compared with channel 0, %0d differ", exact_checked[1],
                    case_symbols, exact_errors[1]));
    for (int n = 2; n < CHANNELS; n++)
      check(exact_errors[n] == 0 && exact_checked[n] > 0,
            $sformatf("channel %0d differs around the reset of disabled channel 0", n));
    for (int n = 0; n < 2; n++)
      read_expect(partition_address(n, REG_STATUS), 32'h1, 32'h3, OKAY, "FIFO running after the gate opened");
  endtask

  // Case start and end for the restore and tap-limit cases

  task automatic start_case_channels();
    logic [1:0] response;
    start_top();
    for (int n = 0; n < CHANNELS; n++) begin
      axi_write(delay_address(n), case_delay[n], 4'hf, response);
      check(response === OKAY, "BULK_DELAY write refused");
    end
    enable_channels(4'hf);
    cfg_cycles(20);
    for (int n = 0; n < CHANNELS; n++) release_channel(n, 1'b1);
    for (int n = 0; n < CHANNELS; n++) begin
      compare_mode[n] = COMPARE_EXACT;
      valid_check[n] = 1'b1;
    end
  endtask

  task automatic finish_case_channels(input logic [31:0] status, input string label);
    repeat (case_symbols + SOFT_LATENCY + 40 - (tx_edges - txs_zero[0])) @(posedge clk_tx);
    for (int n = 0; n < CHANNELS; n++) begin
      check(exact_checked[n] == case_symbols,
            $sformatf("channel %0d: %0d of %0d soft symbols compared", n, exact_checked[n], case_symbols));
      read_expect(partition_address(n, REG_STATUS), status, 32'h33, OKAY, label);
    end
  endtask

  // Every channel of the restore case ends the sample grid search by bringing
  // back grid 1 with output 1's taps from the end of its trial.
  task automatic test_restore();
    load_case("top_restore");
    for (int n = 0; n < CHANNELS; n++)
      check(param($sformatf("chan%0d_restores", n)) == 1,
            $sformatf("case top_restore: channel %0d has %0d restores, wanted 1", n,
                      param($sformatf("chan%0d_restores", n))));
    start_case_channels();
    finish_case_channels(32'h01, "slaved with the FIFO running");
  endtask

  // The tap-limit case runs with registers off their reset values, which are
  // written while its ADC input is still silent. A read of UPDATES after the
  // writes shows that they landed before the first candidate that sees a
  // nonzero sample, so the model's soft symbols apply from symbol 0.
  task automatic write_case_settings(input int channel);
    string keys [7] = '{"ctrl", "mu_mma", "mu_dd", "mu_canc", "r_mma", "release", "dd_start"};
    logic [7:0] registers [7] = '{REG_CTRL, REG_MU_MMA, REG_MU_DD, REG_MU_CANC, REG_R_MMA, REG_RELEASE,
                                  REG_DD_START};
    for (int i = 0; i < 7; i++)
      if (param(keys[i]) != int'(partition_reset_value(registers[i])))
        write_expect(partition_address(channel, registers[i]), param(keys[i]), OKAY, keys[i]);
  endtask

  task automatic test_tap_limits();
    logic [31:0] data;
    logic [1:0] response;
    load_case("top_limits", 1'b0, 1'b1);
    for (int n = 0; n < CHANNELS; n++)
      check(param($sformatf("chan%0d_upper_limits", n)) > 0,
            $sformatf("case top_limits: no tap of channel %0d reaches its upper limit", n));
    start_case_channels();
    for (int n = 0; n < CHANNELS; n++) write_case_settings(n);
    for (int n = 0; n < CHANNELS; n++) begin
      axi_read(partition_address(n, REG_UPDATES), data, response);
      $display("channel %0d: UPDATES %0d after the register writes", n, data);
      check(response === OKAY && 4 * int'(data) + 8 < param("silent"),
            $sformatf("channel %0d: UPDATES %0d after the register writes, past the %0d silent symbols", n,
                      data, param("silent")));
    end
    finish_case_channels(32'h01, "slaved with the FIFO running");
  endtask

  task automatic run_test(input string name);
    current_test = name;
    $display("test %s", name);
    case (name)
      "workload": test_workload();
      "registers": test_registers();
      "window": test_window();
      "resets": test_resets();
      "handshake": test_handshake();
      "long_delay": test_long_delay();
      "tracking": test_tracking();
      "same_address": test_same_address();
      "update_write": test_update_write();
      "gap_clear": test_gap_clear();
      "gap_enable": test_gap_enable();
      "error_clear": test_error_clear();
      "access_reset": test_access_reset();
      "twins": test_twins();
      "restore": test_restore();
      "tap_limits": test_tap_limits();
      "disabled_reset": test_disabled_reset();
      "joint_reset": test_joint_reset();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Bench settings

  // Resets start high and fall after time 0, so that their asynchronous assertion is an event
  initial begin
    #1ps;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int n = 0; n < CHANNELS; n++) rst_rx_n[n] = 1'b0;
    s_axi_awaddr = 16'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 16'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 36'd0;
    for (int n = 0; n < CHANNELS; n++) begin
      txs_sym[n] = 8'd0;
      txs_valid[n] = 1'b1;
      adc_x_i[n] = 12'd0;
      adc_x_q[n] = 12'd0;
      adc_y_i[n] = 12'd0;
      adc_y_q[n] = 12'd0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("reset=%s", reset_name)) reset_name = "";
    current_test = test_name;
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases/";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.66667;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    half_ps = int'($floor(period_ns * 500.0 + 0.5));
    period_ps = 2 * half_ps;

    // the four ADC clocks sit at different phases of clk_tx
    rx_phase_ps[0] = period_ps / 4;
    rx_phase_ps[1] = period_ps / 2 + 37;
    rx_phase_ps[2] = 11;
    rx_phase_ps[3] = period_ps - 23;
    watchdog_us = 200;
    clocks_running = 1'b1;

    // A run may name several tests, separated by commas, which follow one another
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    finish_bench();
  end

endmodule
