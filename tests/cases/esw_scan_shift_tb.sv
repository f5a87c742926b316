// Every scan chain of the stitched netlist shifts an alternating pattern and a walking one from scan_in to scan_out.
module esw_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 24;

  // CLOCKS
  // The domain clocks stay low: with test_mode high every domain clock mux passes scan_clk.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rmii_ref = 1'b0;
  logic aon_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #20.0 scan_clk = !scan_clk;

  // RESETS
  // In test_mode the reset synchronizers pass the raw ports, which stay released so that no register is held.
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic rmii_rst_n = 1'b1;
  logic aon_rst_n = 1'b1;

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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // CHAIN LENGTHS
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN FAIL: no +chain_inverted_%0d", chain);
      end
      if (length[chain] < 1) $fatal(1, "SCAN FAIL: chain %0d has no register", chain);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // PATTERN
  // Chain c sees an alternating pattern shifted by c, then zeros with a single one at cycle c of that part, so that
  // chains swapped or shorted together show as mismatches.
  function automatic bit pattern(int chain, int cycle, int half);
    if (cycle < half) return 1'((cycle + chain) % 2);
    return 1'(cycle - half == chain);
  endfunction

  // SHIFT AND CHECK
  // scan_in changes and scan_out is sampled at the falling edge, half a cycle away from the shifting edge.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int half;
    int cycles;
    #1;
    half = longest + MARGIN;
    cycles = 2 * half + longest;
    $display("SCAN shifting %0d cycles, longest chain %0d", cycles, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0 && source < 2 * half) begin
          logic expected;
          expected = pattern(chain, source, half) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < 2 * half ? pattern(chain, cycle, half) : 1'b0;
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN chain %2d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] != 2 * (longest + MARGIN)) failed++;
      end
      if (failed != 0) $error("SCAN FAIL: %0d of %0d chains did not shift", failed, CHAINS);
      else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
