// Altair-EQ top level: four channel partitions, transmit histories, register interface and clk_cfg
module eq_top (
  input  logic        clk_rx0,
  input  logic        rst_rx0_n,
  input  logic [11:0] adc0_x_i,
  input  logic [11:0] adc0_x_q,
  input  logic [11:0] adc0_y_i,
  input  logic [11:0] adc0_y_q,
  output logic [5:0]  soft0_x_i,
  output logic [5:0]  soft0_x_q,
  output logic [5:0]  soft0_y_i,
  output logic [5:0]  soft0_y_q,
  output logic        soft0_valid,

  input  logic        clk_rx1,
  input  logic        rst_rx1_n,
  input  logic [11:0] adc1_x_i,
  input  logic [11:0] adc1_x_q,
  input  logic [11:0] adc1_y_i,
  input  logic [11:0] adc1_y_q,
  output logic [5:0]  soft1_x_i,
  output logic [5:0]  soft1_x_q,
  output logic [5:0]  soft1_y_i,
  output logic [5:0]  soft1_y_q,
  output logic        soft1_valid,

  input  logic        clk_rx2,
  input  logic        rst_rx2_n,
  input  logic [11:0] adc2_x_i,
  input  logic [11:0] adc2_x_q,
  input  logic [11:0] adc2_y_i,
  input  logic [11:0] adc2_y_q,
  output logic [5:0]  soft2_x_i,
  output logic [5:0]  soft2_x_q,
  output logic [5:0]  soft2_y_i,
  output logic [5:0]  soft2_y_q,
  output logic        soft2_valid,

  input  logic        clk_rx3,
  input  logic        rst_rx3_n,
  input  logic [11:0] adc3_x_i,
  input  logic [11:0] adc3_x_q,
  input  logic [11:0] adc3_y_i,
  input  logic [11:0] adc3_y_q,
  output logic [5:0]  soft3_x_i,
  output logic [5:0]  soft3_x_q,
  output logic [5:0]  soft3_y_i,
  output logic [5:0]  soft3_y_q,
  output logic        soft3_valid,

  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        rst_cfg_n,
  input  logic [7:0]  txs0_sym,
  input  logic        txs0_valid,
  input  logic [7:0]  txs1_sym,
  input  logic        txs1_valid,
  input  logic [7:0]  txs2_sym,
  input  logic        txs2_valid,
  input  logic [7:0]  txs3_sym,
  input  logic        txs3_valid,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_phase,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in[35:32] feed the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // Clock roots
  logic       clk_tx_root;
  logic [3:0] clk_rx_port;
  logic [3:0] clk_rx_root;

  clock_mux u_tx_clock_mux (
    .functional_clk (clk_tx),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_tx_root)
  );

  assign clk_rx_port = {clk_rx3, clk_rx2, clk_rx1, clk_rx0};

  for (genvar n = 0; n < 4; n++) begin : g_rx_root
    clock_mux u_rx_clock_mux (
      .functional_clk (clk_rx_port[n]),
      .scan_clk       (scan_clk),
      .scan_mode      (scan_mode),
      .clk_out        (clk_rx_root[n])
    );
  end

  // Configuration clock
  logic divided_clk;
  logic clk_cfg;
  logic cfg_stop_hold;

  clock_div2 u_clock_div2 (
    .clk         (clk_tx_root),
    .rst_tx_n    (rst_tx_n),
    .rst_cfg_n   (rst_cfg_n),
    .divided_clk (divided_clk),
    .phase       (cfg_phase),
    .stop_hold   (cfg_stop_hold)
  );

  clock_mux u_cfg_clock_mux (
    .functional_clk (divided_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_cfg)
  );

  // Resets
  logic tx_reset;
  logic cfg_sync_reset;
  logic cfg_reset;

  reset_sync u_tx_reset_sync (
    .clk     (clk_tx_root),
    .reset_n (rst_tx_n),
    .reset   (tx_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk     (clk_cfg),
    .reset_n (rst_cfg_n),
    .reset   (cfg_sync_reset)
  );

  // A joint reset can stop clk_cfg before its reset_sync has taken a step, so
  // the divider holds the domain in reset across the stop.
  assign cfg_reset = cfg_sync_reset | cfg_stop_hold;

  // Register interface
  logic             access;
  logic             access_write;
  logic [15:0]      access_address;
  logic [31:0]      access_wdata;
  logic             access_full_strobe;
  logic             access_done;
  logic             access_error;
  logic [31:0]      access_read_data;
  logic [3:0]       bridge_access;
  logic             bridge_write;
  logic [7:0]       bridge_address;
  logic [15:0]      bridge_wdata;
  logic [3:0]       bridge_done;
  logic [3:0]       bridge_error;
  logic [3:0][15:0] bridge_read_data;
  logic [3:0]       channel_ready;
  logic [3:0]       chan_en;
  logic [3:0][12:0] bulk_delay;
  logic [3:0]       restart;
  logic [3:0]       gap;
  logic [3:0]       window_valid;

  axi_lite_slave u_axi_lite_slave (
    .clk                (clk_cfg),
    .reset              (cfg_reset),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_full_strobe (access_full_strobe),
    .done               (access_done),
    .error              (access_error),
    .read_data          (access_read_data)
  );

  top_regs u_top_regs (
    .clk                (clk_cfg),
    .reset              (cfg_reset),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_full_strobe (access_full_strobe),
    .done               (access_done),
    .error              (access_error),
    .read_data          (access_read_data),
    .bridge_access      (bridge_access),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_wdata       (bridge_wdata),
    .bridge_done        (bridge_done),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .channel_ready      (channel_ready),
    .chan_en            (chan_en),
    .bulk_delay         (bulk_delay),
    .restart            (restart),
    .gap                (gap),
    .window_valid       (window_valid)
  );

  // Transmit symbol ports
  logic [3:0][7:0] txs_sym_port;
  logic [3:0]      txs_valid_port;
  logic [3:0][7:0] txs_sym;
  logic [3:0]      txs_valid;
  logic            port_live;
  logic [3:0]      gap_now;
  logic [3:0]      gap_before;

  assign txs_sym_port = {txs3_sym, txs2_sym, txs1_sym, txs0_sym};
  assign txs_valid_port = {txs3_valid, txs2_valid, txs1_valid, txs0_valid};

  always_ff @(posedge clk_tx_root) begin
    txs_sym <= txs_sym_port;
  end

  always_ff @(posedge clk_tx_root) begin
    if (tx_reset) begin
      txs_valid <= 4'd0;
      port_live <= 1'b0;
    end else begin
      txs_valid <= txs_valid_port;
      port_live <= 1'b1;
    end
  end

  // A gap is held for two clk_tx cycles so that clk_cfg, at half the rate,
  // always sees it.
  always_ff @(posedge clk_tx_root) begin
    if (tx_reset) begin
      gap_now <= 4'd0;
      gap_before <= 4'd0;
    end else begin
      gap_now <= chan_en & ~txs_valid & {4{port_live}};
      gap_before <= gap_now;
    end
  end

  assign gap = gap_now | gap_before;

  // Channel slices: clk_tx gate, history, register bridge and clk_rx port registers
  logic [3:0]       clk_tx_channel;
  logic [3:0][7:0]  txw_sym;
  logic [3:0]       txw_valid;
  logic [3:0]       reg_req;
  logic [3:0]       reg_write;
  logic [3:0][7:0]  reg_addr;
  logic [3:0][15:0] reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0]       reg_ready;
  logic [3:0][15:0] reg_rdata;

  assign window_valid = txw_valid;

  // The channel gates follow CHAN_EN one clk_tx cycle late, so that a history
  // sees its channel disabled and drops txw_valid before its clock stops.
  logic [3:0] gate_enable;

  always_ff @(posedge clk_tx_root) begin
    if (tx_reset) begin
      gate_enable <= 4'd0;
    end else begin
      gate_enable <= chan_en;
    end
  end

  // Channel resets on clk_tx. A channel reset opens a closed gate for two
  // clk_tx edges, the first of which sets the partition's FIFO write-side
  // reset_sync and the second resets the writer. That reset_sync then holds
  // the writer in reset until the gate opens again, so an unused channel held
  // in reset keeps its clk_tx stopped.
  logic [3:0] rst_rx_port_n;
  logic [3:0] channel_reset;
  logic [3:0] channel_reset_before;
  logic [3:0] channel_reset_taken;
  logic [3:0] reset_opening;

  assign rst_rx_port_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};

  always_ff @(posedge clk_tx_root) begin
    channel_reset_before <= channel_reset;
    channel_reset_taken <= channel_reset_before;
  end

  assign reset_opening = channel_reset & ~channel_reset_taken;

  for (genvar n = 0; n < 4; n++) begin : g_channel
    reset_sync u_channel_reset_sync (
      .clk     (clk_tx_root),
      .reset_n (rst_rx_port_n[n]),
      .reset   (channel_reset[n])
    );

    clock_gate u_tx_gate (
      .clk         (clk_tx_root),
      .enable      (gate_enable[n] | tx_reset | reset_opening[n]),
      .test_enable (scan_en),
      .gated_clk   (clk_tx_channel[n])
    );

    tx_history u_tx_history (
      .clk        (clk_tx_channel[n]),
      .reset      (tx_reset),
      .enable     (chan_en[n]),
      .restart    (restart[n]),
      .bulk_delay (bulk_delay[n]),
      .port_sym   (txs_sym[n]),
      .port_valid (txs_valid[n]),
      .txw_sym    (txw_sym[n]),
      .txw_valid  (txw_valid[n])
    );

    reg_bridge u_reg_bridge (
      .clk            (clk_cfg),
      .reset          (cfg_reset),
      .access         (bridge_access[n]),
      .access_write   (bridge_write),
      .access_address (bridge_address),
      .access_wdata   (bridge_wdata),
      .done           (bridge_done[n]),
      .error          (bridge_error[n]),
      .read_data      (bridge_read_data[n]),
      .ready          (channel_ready[n]),
      .reg_req        (reg_req[n]),
      .reg_write      (reg_write[n]),
      .reg_addr       (reg_addr[n]),
      .reg_wdata      (reg_wdata[n]),
      .reg_ack        (reg_ack[n]),
      .reg_ready      (reg_ready[n]),
      .reg_rdata      (reg_rdata[n])
    );
  end

  // ADC and soft-symbol port registers, no reset
  logic [3:0][11:0] adc_x_i_port;
  logic [3:0][11:0] adc_x_q_port;
  logic [3:0][11:0] adc_y_i_port;
  logic [3:0][11:0] adc_y_q_port;
  logic [3:0][11:0] adc_x_i;
  logic [3:0][11:0] adc_x_q;
  logic [3:0][11:0] adc_y_i;
  logic [3:0][11:0] adc_y_q;
  logic [3:0][5:0]  soft_x_i_channel;
  logic [3:0][5:0]  soft_x_q_channel;
  logic [3:0][5:0]  soft_y_i_channel;
  logic [3:0][5:0]  soft_y_q_channel;
  logic [3:0]       soft_valid_channel;
  logic [3:0][5:0]  soft_x_i;
  logic [3:0][5:0]  soft_x_q;
  logic [3:0][5:0]  soft_y_i;
  logic [3:0][5:0]  soft_y_q;
  logic [3:0]       soft_valid;

  assign adc_x_i_port = {adc3_x_i, adc2_x_i, adc1_x_i, adc0_x_i};
  assign adc_x_q_port = {adc3_x_q, adc2_x_q, adc1_x_q, adc0_x_q};
  assign adc_y_i_port = {adc3_y_i, adc2_y_i, adc1_y_i, adc0_y_i};
  assign adc_y_q_port = {adc3_y_q, adc2_y_q, adc1_y_q, adc0_y_q};

  for (genvar n = 0; n < 4; n++) begin : g_rx_ports
    always_ff @(posedge clk_rx_root[n]) begin
      adc_x_i[n] <= adc_x_i_port[n];
      adc_x_q[n] <= adc_x_q_port[n];
      adc_y_i[n] <= adc_y_i_port[n];
      adc_y_q[n] <= adc_y_q_port[n];
      soft_x_i[n] <= soft_x_i_channel[n];
      soft_x_q[n] <= soft_x_q_channel[n];
      soft_y_i[n] <= soft_y_i_channel[n];
      soft_y_q[n] <= soft_y_q_channel[n];
      soft_valid[n] <= soft_valid_channel[n];
    end
  end

  assign soft0_x_i = soft_x_i[0];
  assign soft0_x_q = soft_x_q[0];
  assign soft0_y_i = soft_y_i[0];
  assign soft0_y_q = soft_y_q[0];
  assign soft0_valid = soft_valid[0];

  assign soft1_x_i = soft_x_i[1];
  assign soft1_x_q = soft_x_q[1];
  assign soft1_y_i = soft_y_i[1];
  assign soft1_y_q = soft_y_q[1];
  assign soft1_valid = soft_valid[1];

  assign soft2_x_i = soft_x_i[2];
  assign soft2_x_q = soft_x_q[2];
  assign soft2_y_i = soft_y_i[2];
  assign soft2_y_q = soft_y_q[2];
  assign soft2_valid = soft_valid[2];

  assign soft3_x_i = soft_x_i[3];
  assign soft3_x_q = soft_x_q[3];
  assign soft3_y_i = soft_y_i[3];
  assign soft3_y_q = soft_y_q[3];
  assign soft3_valid = soft_valid[3];

  // Partitions
  eq_channel u_chan0 (
    .clk_rx     (clk_rx_root[0]),
    .rst_rx_n   (rst_rx0_n),
    .adc_x_i    (adc_x_i[0]),
    .adc_x_q    (adc_x_q[0]),
    .adc_y_i    (adc_y_i[0]),
    .adc_y_q    (adc_y_q[0]),
    .soft_x_i   (soft_x_i_channel[0]),
    .soft_x_q   (soft_x_q_channel[0]),
    .soft_y_i   (soft_y_i_channel[0]),
    .soft_y_q   (soft_y_q_channel[0]),
    .soft_valid (soft_valid_channel[0]),
    .clk_tx     (clk_tx_channel[0]),
    .rst_tx_n   (rst_tx_n),
    .txw_sym    (txw_sym[0]),
    .txw_valid  (txw_valid[0]),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write[0]),
    .reg_addr   (reg_addr[0]),
    .reg_wdata  (reg_wdata[0]),
    .reg_ack    (reg_ack[0]),
    .reg_ready  (reg_ready[0]),
    .reg_rdata  (reg_rdata[0]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  eq_channel u_chan1 (
    .clk_rx     (clk_rx_root[1]),
    .rst_rx_n   (rst_rx1_n),
    .adc_x_i    (adc_x_i[1]),
    .adc_x_q    (adc_x_q[1]),
    .adc_y_i    (adc_y_i[1]),
    .adc_y_q    (adc_y_q[1]),
    .soft_x_i   (soft_x_i_channel[1]),
    .soft_x_q   (soft_x_q_channel[1]),
    .soft_y_i   (soft_y_i_channel[1]),
    .soft_y_q   (soft_y_q_channel[1]),
    .soft_valid (soft_valid_channel[1]),
    .clk_tx     (clk_tx_channel[1]),
    .rst_tx_n   (rst_tx_n),
    .txw_sym    (txw_sym[1]),
    .txw_valid  (txw_valid[1]),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write[1]),
    .reg_addr   (reg_addr[1]),
    .reg_wdata  (reg_wdata[1]),
    .reg_ack    (reg_ack[1]),
    .reg_ready  (reg_ready[1]),
    .reg_rdata  (reg_rdata[1]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  eq_channel u_chan2 (
    .clk_rx     (clk_rx_root[2]),
    .rst_rx_n   (rst_rx2_n),
    .adc_x_i    (adc_x_i[2]),
    .adc_x_q    (adc_x_q[2]),
    .adc_y_i    (adc_y_i[2]),
    .adc_y_q    (adc_y_q[2]),
    .soft_x_i   (soft_x_i_channel[2]),
    .soft_x_q   (soft_x_q_channel[2]),
    .soft_y_i   (soft_y_i_channel[2]),
    .soft_y_q   (soft_y_q_channel[2]),
    .soft_valid (soft_valid_channel[2]),
    .clk_tx     (clk_tx_channel[2]),
    .rst_tx_n   (rst_tx_n),
    .txw_sym    (txw_sym[2]),
    .txw_valid  (txw_valid[2]),
    .reg_req    (reg_req[2]),
    .reg_write  (reg_write[2]),
    .reg_addr   (reg_addr[2]),
    .reg_wdata  (reg_wdata[2]),
    .reg_ack    (reg_ack[2]),
    .reg_ready  (reg_ready[2]),
    .reg_rdata  (reg_rdata[2]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  eq_channel u_chan3 (
    .clk_rx     (clk_rx_root[3]),
    .rst_rx_n   (rst_rx3_n),
    .adc_x_i    (adc_x_i[3]),
    .adc_x_q    (adc_x_q[3]),
    .adc_y_i    (adc_y_i[3]),
    .adc_y_q    (adc_y_q[3]),
    .soft_x_i   (soft_x_i_channel[3]),
    .soft_x_q   (soft_x_q_channel[3]),
    .soft_y_i   (soft_y_i_channel[3]),
    .soft_y_q   (soft_y_q_channel[3]),
    .soft_valid (soft_valid_channel[3]),
    .clk_tx     (clk_tx_channel[3]),
    .rst_tx_n   (rst_tx_n),
    .txw_sym    (txw_sym[3]),
    .txw_valid  (txw_valid[3]),
    .reg_req    (reg_req[3]),
    .reg_write  (reg_write[3]),
    .reg_addr   (reg_addr[3]),
    .reg_wdata  (reg_wdata[3]),
    .reg_ack    (reg_ack[3]),
    .reg_ready  (reg_ready[3]),
    .reg_rdata  (reg_rdata[3]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
