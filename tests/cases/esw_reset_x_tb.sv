// Control outputs of esw are known once every domain reset has been applied with its clock running.
module esw_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rmii_ref = 1'b0;
  logic aon_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #6.6665 core_clk = !core_clk;
  always #10.0 rmii_ref = !rmii_ref;
  always #500.0 aon_clk = !aon_clk;
  always #20.0 scan_clk = !scan_clk;

  // axi_clk is core_clk divided by two, rising edges aligned
  always @(posedge core_clk) axi_clk <= !axi_clk;

  // RESETS
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rmii_rst_n = 1'b0;
  logic aon_rst_n = 1'b0;

  // INPUTS
  logic [13:0] rmii_rxd = '0;
  logic [6:0]  rmii_crs_dv = '0;
  logic [6:0]  rmii_rx_er = '0;
  logic [6:0]  phy_lps_rx = '0;
  logic [6:0]  phy_sleep = '0;
  logic [6:0]  phy_wake = '0;
  logic        wake_in = 1'b0;
  logic        host_rx_valid = 1'b0;
  logic        host_rx_first = 1'b0;
  logic        host_rx_last = 1'b0;
  logic [31:0] host_rx_data = '0;
  logic [3:0]  host_rx_keep = '0;
  logic        host_tx_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // OUTPUTS
  wire  [13:0] rmii_txd;
  wire  [6:0]  rmii_tx_en;
  wire  [6:0]  phy_sleep_req;
  wire  [6:0]  phy_sleep_abort;
  wire  [6:0]  phy_wake_fwd;
  wire         wake_out;
  wire         host_rx_ready;
  wire         host_tx_valid;
  wire         host_tx_first;
  wire         host_tx_last;
  wire  [31:0] host_tx_data;
  wire  [3:0]  host_tx_keep;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;
  wire  [15:0] scan_out;

  // DESIGN
  esw dut (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .rmii_ref        (rmii_ref),
    .aon_clk         (aon_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .rmii_rst_n      (rmii_rst_n),
    .aon_rst_n       (aon_rst_n),
    .rmii_rxd        (rmii_rxd),
    .rmii_crs_dv     (rmii_crs_dv),
    .rmii_rx_er      (rmii_rx_er),
    .rmii_txd        (rmii_txd),
    .rmii_tx_en      (rmii_tx_en),
    .phy_sleep_req   (phy_sleep_req),
    .phy_sleep_abort (phy_sleep_abort),
    .phy_wake_fwd    (phy_wake_fwd),
    .phy_lps_rx      (phy_lps_rx),
    .phy_sleep       (phy_sleep),
    .phy_wake        (phy_wake),
    .wake_in         (wake_in),
    .wake_out        (wake_out),
    .host_rx_valid   (host_rx_valid),
    .host_rx_first   (host_rx_first),
    .host_rx_last    (host_rx_last),
    .host_rx_data    (host_rx_data),
    .host_rx_keep    (host_rx_keep),
    .host_rx_ready   (host_rx_ready),
    .host_tx_valid   (host_tx_valid),
    .host_tx_first   (host_tx_first),
    .host_tx_last    (host_tx_last),
    .host_tx_data    (host_tx_data),
    .host_tx_keep    (host_tx_keep),
    .host_tx_ready   (host_tx_ready),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROL_BITS = 57;

  wire [CONTROL_BITS-1:0] control = {
    host_rx_ready, host_tx_valid, host_tx_first, host_tx_last,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, irq,
    rmii_tx_en, rmii_txd, phy_sleep_req, phy_sleep_abort, phy_wake_fwd, wake_out
  };

  string control_names [CONTROL_BITS];
  initial begin
    automatic int bit_index = CONTROL_BITS - 1;
    control_names[bit_index--] = "host_rx_ready";
    control_names[bit_index--] = "host_tx_valid";
    control_names[bit_index--] = "host_tx_first";
    control_names[bit_index--] = "host_tx_last";
    control_names[bit_index--] = "s_axi_awready";
    control_names[bit_index--] = "s_axi_wready";
    control_names[bit_index--] = "s_axi_bvalid";
    control_names[bit_index--] = "s_axi_bresp[1]";
    control_names[bit_index--] = "s_axi_bresp[0]";
    control_names[bit_index--] = "s_axi_arready";
    control_names[bit_index--] = "s_axi_rvalid";
    control_names[bit_index--] = "s_axi_rresp[1]";
    control_names[bit_index--] = "s_axi_rresp[0]";
    control_names[bit_index--] = "irq";
    for (int port = 6; port >= 0; port--) control_names[bit_index--] = $sformatf("rmii_tx_en[%0d]", port);
    for (int line = 13; line >= 0; line--) control_names[bit_index--] = $sformatf("rmii_txd[%0d]", line);
    for (int port = 6; port >= 0; port--) control_names[bit_index--] = $sformatf("phy_sleep_req[%0d]", port);
    for (int port = 6; port >= 0; port--) control_names[bit_index--] = $sformatf("phy_sleep_abort[%0d]", port);
    for (int port = 6; port >= 0; port--) control_names[bit_index--] = $sformatf("phy_wake_fwd[%0d]", port);
    control_names[bit_index--] = "wake_out";
    if (bit_index != -1) $fatal(1, "XCHECK FAIL: %0d control bits left unnamed", bit_index + 1);
  end

  // CHECK
  // Sampled at every falling edge of core_clk, from the point where the slowest reset synchronizer (aon_clk) has
  // passed the asserted reset, through the releases, to the end.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  bit [CONTROL_BITS-1:0] reported = '0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        unknown_samples++;
        for (int index = 0; index < CONTROL_BITS; index++) begin
          if ($isunknown(control[index]) && !reported[index]) begin
            reported[index] = 1'b1;
            $display("XCHECK %t: %s is %b", $realtime, control_names[index], control[index]);
          end
        end
      end
    end
  end

  // SEQUENCE
  // The design's assertions are held off until every reset synchronizer has passed the asserted reset, because
  // until then their disable condition is itself unknown.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff;
    repeat (4) @(posedge aon_clk);
    $asserton;
    checking = 1'b1;
    repeat (2) @(posedge aon_clk);

    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge axi_clk) axi_rst_n = 1'b1;
    @(negedge rmii_ref) rmii_rst_n = 1'b1;
    @(negedge aon_clk) aon_rst_n = 1'b1;

    // The lookup clears its table in 256 core cycles after reset.
    repeat (6) @(posedge aon_clk);

    if (unknown_samples != 0) begin
      $error("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknown_samples, samples);
    end else if (samples == 0) begin
      $error("XCHECK FAIL: nothing was sampled");
    end else begin
      $display("XCHECK PASS: %0d samples, every control output known", samples);
    end
    $finish;
  end

endmodule
