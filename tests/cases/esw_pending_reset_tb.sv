// Pending flags across a core reset. Host broadcasts queue for every MAC and abort the request windows opened while
// they wait; the core reset then falls with frames still queued, and windows opened during the reset must not be
// aborted (interface, *Reset of one domain alone*, core_rst_n: "No frame is pending for any port, so windows are not
// aborted"). After the reset a frame queued in an open request window aborts it again.
module esw_pending_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esw_pkg::*;
  import esw_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] COUNTER_BASE = 12'h100;
  localparam logic [11:0] SLEEP_REQUEST = 12'h200;
  localparam int TX_DROPS = 3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] ID_VALUE = 32'h4553_5701;

  localparam realtime US = 1000.0;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam int QUEUED_FRAMES = 3;         // per MAC: one on the line at the reset, the others in its queue
  localparam int QUEUED_BYTES = 1000;       // 16 cells and about 81 us on the line each
  localparam real ANSWER_US = 20.0;         // the PHYs' sleep answer to a request opened in the reset

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rmii_ref = 1'b0;
  logic aon_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rmii_rst_n = 1'b0;
  logic aon_rst_n = 1'b0;

  real core_period = 13.333;

  // PINS
  logic [13:0] rmii_rxd = '0;
  logic [6:0]  rmii_crs_dv = '0;
  logic [6:0]  rmii_rx_er = '0;
  wire  [13:0] rmii_txd;
  wire  [6:0]  rmii_tx_en;
  wire  [6:0]  phy_sleep_req;
  wire  [6:0]  phy_sleep_abort;
  wire  [6:0]  phy_wake_fwd;
  logic [6:0]  phy_lps_rx = '0;
  wire  [6:0]  phy_sleep;
  logic [6:0]  phy_wake = '0;
  logic [6:0]  phy_wake_up = '0;
  logic        wake_in = 1'b0;
  wire         wake_out;
  wire         host_rx_valid;
  wire         host_rx_first;
  wire         host_rx_last;
  wire  [31:0] host_rx_data;
  wire  [3:0]  host_rx_keep;
  wire         host_rx_ready;
  wire         host_tx_valid;
  wire         host_tx_first;
  wire         host_tx_last;
  wire  [31:0] host_tx_data;
  wire  [3:0]  host_tx_keep;
  wire         host_tx_ready;
  wire         s_axi_awvalid;
  wire         s_axi_awready;
  wire  [11:0] s_axi_awaddr;
  wire         s_axi_wvalid;
  wire         s_axi_wready;
  wire  [31:0] s_axi_wdata;
  wire  [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  wire         s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arvalid;
  wire         s_axi_arready;
  wire  [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  wire         s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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

  // BUS FUNCTIONAL MODELS
  // The MAC lines only transmit here.
  for (genvar p = 0; p < MACS; p++) begin : mac
    esw_phy_sideband #(.PORT(p)) sideband (
      .aon_clk       (aon_clk),
      .phy_sleep_req (phy_sleep_req[p]),
      .wake_up       (phy_wake_up[p]),
      .phy_sleep     (phy_sleep[p])
    );
  end

  esw_host_bfm host (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_rx_valid (host_rx_valid),
    .host_rx_first (host_rx_first),
    .host_rx_last  (host_rx_last),
    .host_rx_data  (host_rx_data),
    .host_rx_keep  (host_rx_keep),
    .host_rx_ready (host_rx_ready),
    .host_tx_valid (host_tx_valid),
    .host_tx_first (host_tx_first),
    .host_tx_last  (host_tx_last),
    .host_tx_data  (host_tx_data),
    .host_tx_keep  (host_tx_keep),
    .host_tx_ready (host_tx_ready)
  );

  esw_axi_master axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CLOCK GENERATION
  // axi_clk toggles in the same step as each rising core_clk edge, so both rise together.
  initial begin
    realtime half;
    #1;
    half = core_period / 2.0;
    forever begin
      #(half);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(half);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #10.0;
      rmii_ref = 1'b1;
      #10.0;
      rmii_ref = 1'b0;
    end
  end

  initial begin
    #271.0;
    forever begin
      #500.0;
      aon_clk = !aon_clk;
    end
  end

  initial begin
    #7.7;
    forever begin
      #20.0;
      scan_clk = !scan_clk;
    end
  end

  // SIDEBAND MONITOR
  // The time of the last rise of each PHY's request and abort outputs, -1 before the first.
  realtime request_rise[MACS] = '{default: -1.0};
  realtime abort_rise[MACS] = '{default: -1.0};
  realtime abort_fall[MACS] = '{default: -1.0};

  for (genvar p = 0; p < MACS; p++) begin : sideband_monitor
    always @(posedge phy_sleep_req[p]) request_rise[p] = $realtime;
    always @(posedge phy_sleep_abort[p]) abort_rise[p] = $realtime;
    always @(negedge phy_sleep_abort[p]) abort_fall[p] = $realtime;
  end

  // MAC TRANSMIT MONITOR
  // Hands whole frames with a good FCS to the model. Anything else on the line is a cut frame.
  localparam int PREAMBLE_DIBITS = 32;

  int rmii_reset_cycles;
  bit rmii_reset_acted;         // the lines are undefined until the first rmii reset has acted

  always @(posedge rmii_ref) begin
    rmii_reset_cycles <= rmii_rst_n ? 0 : rmii_reset_cycles + 1;
    if (rmii_reset_cycles >= 3) begin
      rmii_reset_acted <= 1;
    end
  end

  for (genvar p = 0; p < MACS; p++) begin : line
    logic [1:0] dibits[$];
    logic       tx_en_before = 1'b0;

    function automatic void frame_done();
      byte_queue_t bytes;
      logic [31:0] received;
      esw_model board;
      bit whole;
      board = the_model();
      whole = dibits.size() >= PREAMBLE_DIBITS + 4 * 64 && (dibits.size() % 4) == 0 &&
              dibits[PREAMBLE_DIBITS - 1] == 2'b11;
      for (int i = 0; i < PREAMBLE_DIBITS - 1 && whole; i++) begin
        whole = dibits[i] == 2'b01;
      end
      if (!whole) begin
        board.aborted(p, dibits.size() / 4);
        return;
      end
      for (int i = PREAMBLE_DIBITS; i < dibits.size(); i += 4) begin
        bytes.push_back({dibits[i+3], dibits[i+2], dibits[i+1], dibits[i]});
      end
      received = {bytes[bytes.size()-1], bytes[bytes.size()-2], bytes[bytes.size()-3], bytes[bytes.size()-4]};
      repeat (4) void'(bytes.pop_back());
      if (crc32(bytes, bytes.size()) != received) begin
        board.aborted(p, bytes.size());
        return;
      end
      board.delivered(p, bytes);
    endfunction

    always @(posedge rmii_ref) begin
      if (!rmii_reset_acted) begin
        dibits.delete();
      end else if (rmii_tx_en[p]) begin
        dibits.push_back(rmii_txd[2*p +: 2]);
      end else begin
        if (rmii_txd[2*p +: 2] != 2'b00) begin
          fail($sformatf("MAC %0d: txd %b with tx_en low", p, rmii_txd[2*p +: 2]));
        end
        if (dibits.size() != 0) begin
          frame_done();
          dibits.delete();
        end
      end
      tx_en_before <= rmii_tx_en[p];
    end
  end

  // SETTINGS
  int seed = 1;
  esw_model board;
  logic [47:0] host_station;

  class bench;

  // REGISTER ACCESS

  static task automatic axi_access(esw_axi_request request);
    axi.requests.push_back(request);
    axi.issued++;
    request.ticket = axi.issued;
    wait (axi.completed >= request.ticket);
  endtask

  static task automatic reg_write(logic [11:0] address, logic [31:0] data);
    esw_axi_request request;
    request = new();
    request.write = 1;
    request.address = address;
    request.data = data;
    axi_access(request);
    if (request.response !== OKAY) begin
      fail($sformatf("AXI write 0x%08x to 0x%03x: response %b, expected OKAY", data, address, request.response));
    end
  endtask

  static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    esw_axi_request request;
    request = new();
    request.write = 0;
    request.address = address;
    axi_access(request);
    data = request.read_data;
    if (request.response !== OKAY) begin
      fail($sformatf("AXI read of 0x%03x: response %b, expected OKAY", address, request.response));
    end
  endtask

  static task automatic reg_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, data, value,
                     mask));
    end
  endtask

  // Every port is enabled by reset, so a host broadcast has the seven MACs as its targets.
  static task automatic configure();
    logic [31:0] data;
    int polls;
    reg_read(ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x, expected 0x%08x", data, ID_VALUE));
    end
    polls = 0;
    do begin
      reg_read(STATUS, data);
      polls++;
    end while (data[2:0] != 3'b000 && polls < 100);
    if (data[2:0] != 3'b000) begin
      fail($sformatf("STATUS 0x%08x: a domain is still in reset or the table still clears", data));
    end
  endtask

  static function automatic void send(int length);
    esw_frame frame;
    frame = board.new_frame(HOST_PORT, BROADCAST, host_station, length);
    board.host_queue.push_back(frame);
  endfunction

  // Opens a request window on every PHY and returns the time of the write.
  static task automatic request_all(output realtime written);
    written = $realtime;
    reg_write(SLEEP_REQUEST, 32'h0000_007F);
  endtask

  // Each PHY's window, opened at the given time, is aborted within 12 us with a 100 us pulse, or never.
  static task automatic expect_aborts(realtime written, bit aborted, string name);
    for (int p = 0; p < MACS; p++) begin
      if (request_rise[p] < written) begin
        fail($sformatf("%s: no phy_sleep_req[%0d] after SLEEP_REQUEST", name, p));
      end
      if (aborted && (abort_rise[p] < written || abort_rise[p] > written + 12.0 * US)) begin
        fail($sformatf("%s: no phy_sleep_abort[%0d] within 12 us of SLEEP_REQUEST", name, p));
      end else if (aborted && abort_fall[p] > abort_rise[p] &&
                   (abort_fall[p] - abort_rise[p] < 98.5 * US || abort_fall[p] - abort_rise[p] > 101.5 * US)) begin
        fail($sformatf("%s: phy_sleep_abort[%0d] pulse of %0.2f us, expected 100 us", name, p,
                       (abort_fall[p] - abort_rise[p]) / US));
      end else if (!aborted && abort_rise[p] >= written) begin
        fail($sformatf("%s: phy_sleep_abort[%0d] rose %0.1f us after SLEEP_REQUEST", name, p,
                       (abort_rise[p] - written) / US));
      end
    end
  endtask

  static task automatic wait_us(real time_us);
    #(time_us * US);
  endtask

  // ============================================================================================================
  // FRAMES QUEUED WHEN THE CORE RESET FALLS
  static task automatic queued_then_reset();
    string name;
    realtime written;
    logic [31:0] data;
    name = "frames queued, then a core reset";
    board.phase_begin(name, 1);
    board.aborts_allowed = 1;
    for (int k = 0; k < QUEUED_FRAMES; k++) begin
      send(QUEUED_BYTES);
    end
    wait_us(10.0);
    request_all(written);
    wait_us(12.0);
    expect_aborts(written, 1, "frames queued before the core reset");
    for (int p = 0; p < MACS; p++) begin
      reg_read(COUNTER_BASE + 12'(16 * p + 4 * TX_DROPS), data);
      if (data != 0) begin
        fail($sformatf("%s: %0d frames for MAC %0d were refused, none expected", name, data, p));
      end
    end

    // The reset falls while every MAC sends its first frame and the others wait in its queue.
    @(posedge core_clk);
    #3.0;
    for (int p = 0; p < MACS; p++) begin
      if (!rmii_tx_en[p] || board.delivered_count[p] != 0) begin
        fail($sformatf("%s: MAC %0d is not sending its first frame (tx_en %b, %0d frames sent)", name, p,
                       rmii_tx_en[p], board.delivered_count[p]));
      end
    end
    core_rst_n = 1'b0;
    board.mark_lossy_in_flight();
    note("core reset with frames queued for every MAC");

    // The aborts end and the supervisors return to IDLE within the reset; new windows are then answered.
    wait_us(80.0);
    for (int p = 0; p < MACS; p++) begin
      while (abort_fall[p] < written && $realtime < written + 120.0 * US) begin
        wait_us(1.0);
      end
    end
    expect_aborts(written, 1, "frames queued before the core reset");
    wait_us(5.0);
    foreach (sleep_answer_ns[p]) begin
      sleep_answer_ns[p] = ANSWER_US * US;
    end
    request_all(written);
    wait_us(ANSWER_US + 20.0);
    expect_aborts(written, 0, "request windows opened in the core reset");
    reg_check(SLEEP_REQUEST, 32'h0000_7F00, 32'h0000_7F7F, "every PHY sleeping, requested in the core reset");
    phy_wake_up = 7'h7F;
    wait_us(6.0);
    phy_wake_up = 7'h00;
    foreach (sleep_answer_ns[p]) begin
      sleep_answer_ns[p] = -1.0;
    end
    reg_check(SLEEP_REQUEST, 32'h0, 32'h0000_7F7F, "every PHY awake in the core reset");
    reg_write(IRQ_STATUS, 32'h00FF_7F7F);

    @(posedge core_clk);
    #3.0;
    core_rst_n = 1'b1;
    board.clear_table();
    note(board.phase_summary());
  endtask

  // A frame queued in an open request window after the reset aborts it: the flags work again.
  static task automatic after_reset();
    string name;
    realtime written;
    name = "a frame in a request window after the core reset";
    board.phase_begin(name, 0);
    board.aborts_allowed = 0;
    wait_us(5.0);
    request_all(written);
    wait_us(8.0);
    for (int p = 0; p < MACS; p++) begin
      if (request_rise[p] < written || abort_rise[p] >= written) begin
        fail($sformatf("%s: the request window of PHY %0d is not open", name, p));
      end
    end
    written = $realtime;
    send(60);
    wait_us(12.0);
    for (int p = 0; p < MACS; p++) begin
      if (abort_rise[p] < written) begin
        fail($sformatf("%s: no phy_sleep_abort[%0d] within 12 us of the frame", name, p));
      end
    end
    note(board.phase_summary());
  endtask

  endclass

  // ============================================================================================================
  // MAIN
  realtime watchdog_ns = 1.0e6;

  // One simulator goes on past $finish to the end of the step, so nothing may follow it on the passing branch.
  task automatic finish_bench();
    if (esw_log::failures == 0) begin
      $display("TEST PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d checks failed", esw_log::failures);
      $display("BENCH FAIL");
      foreach (esw_log::text[i]) begin
        $error("%s", esw_log::text[i]);
      end
      $fatal(1, "TEST FAIL");
    end
  endtask

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: still running at %0.0f us", $realtime / US));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    board = the_model();
    host_station = {8'h17, 32'($urandom), 8'h02};
    $display("seed %0d, core_clk period %0.3f ns", seed, core_period);

    // power-up: every reset held while each domain's clock makes a few edges
    #(5.0 * US);
    @(posedge aon_clk);
    #100.0;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rmii_rst_n = 1'b1;
    aon_rst_n = 1'b1;
    #(10.0 * US);

    bench::configure();
    bench::queued_then_reset();
    bench::after_reset();
    finish_bench();
  end

endmodule
