// A core reset cuts a frame to MAC 0, then core_clk stops a few edges after the reset ends while rmii_ref runs.
module esw_clock_stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esw_pkg::*;
  import esw_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PORT_ENABLE = 12'h010;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] ID_VALUE = 32'h4553_5701;

  localparam realtime US = 1000.0;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam int FRAME_BYTES = 200;
  localparam int RESET_CYCLES = 20;
  localparam realtime STOP_NS = 4000.0;     // long enough for the cut frame's end, its gap and any stale frame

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
  int  core_edges_left = -1;    // rising edges before core_clk and axi_clk stop; -1 runs them freely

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
  // The MAC lines only transmit here. Their monitor below takes a frame cut in its preamble as a fragment, which
  // the PHY model of the top-level testbench refuses.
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
  // axi_clk toggles in the same step as each rising core_clk edge, so both rise together and stop together. A
  // stopped clock keeps its grid, so it restarts in phase.
  initial begin
    realtime half;
    #1;
    half = core_period / 2.0;
    forever begin
      #(half);
      if (core_edges_left != 0) begin
        core_clk = 1'b1;
        axi_clk = !axi_clk;
        if (core_edges_left > 0) begin
          core_edges_left--;
        end
      end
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

  // MAC TRANSMIT MONITOR
  // Counts the frames that each MAC starts while the bench watches, and hands whole frames with a good FCS to the
  // model. Anything else on the line is a cut frame.
  localparam int PREAMBLE_DIBITS = 32;

  bit watching;
  int starts[MACS];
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
        if (!tx_en_before && watching) begin
          starts[p]++;
        end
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

  // Every port receives, and only MAC 0 transmits, so a flooded host frame has that one target.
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
    reg_write(PORT_ENABLE, 32'h0000_01FF);
    board.rx_enable = 8'hFF;
    board.tx_enable = 8'h01;
  endtask

  static function automatic esw_frame send(int length);
    esw_frame frame;
    frame = board.new_frame(HOST_PORT, BROADCAST, host_station, length);
    board.host_queue.push_back(frame);
    return frame;
  endfunction

  // Waits until the host is done and MAC 0 has been quiet for 4 us.
  static task automatic drain(string name);
    realtime deadline;
    realtime quiet_since;
    deadline = $realtime + 200.0 * US;
    quiet_since = $realtime;
    while ($realtime - quiet_since < 4.0 * US) begin
      #(0.5 * US);
      if (!board.idle() || rmii_tx_en != 0) begin
        quiet_since = $realtime;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: traffic still running after 200 us", name));
        return;
      end
    end
  endtask

  // ============================================================================================================
  // CUT FRAME, THEN CLOCK STOP
  // The pin falls some core cycles after MAC 0 starts a frame from the host, so the transmit FIFO holds the head
  // of a frame that will never be completed. The reset ends on a falling edge, core_clk then makes a given number
  // of rising edges and stops for 4 us. The cut frame ends with its bad FCS, and nothing more may start.
  static task automatic cut_and_stop(int offset, int edges);
    string name;
    realtime deadline;
    name = $sformatf("reset %0d cycles into a frame, stop after %0d edges", offset, edges);
    board.phase_begin(name, 1);
    board.aborts_allowed = 1;
    void'(send(FRAME_BYTES));

    deadline = $realtime + 50.0 * US;
    while (!rmii_tx_en[0] && $realtime < deadline) begin
      @(posedge rmii_ref);
    end
    if (!rmii_tx_en[0]) begin
      fail($sformatf("%s: MAC 0 did not start the frame from the host", name));
      return;
    end

    repeat (offset) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    foreach (starts[p]) begin
      starts[p] = 0;
    end
    watching = 1;
    board.mark_lossy_in_flight();
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_edges_left = edges;
    core_rst_n = 1'b1;
    wait (core_edges_left == 0);
    #(STOP_NS);
    watching = 0;
    core_edges_left = -1;
    board.clear_table();

    foreach (starts[p]) begin
      if (starts[p] != 0) begin
        fail($sformatf("%s: MAC %0d started %0d frames with no frame queued", name, p, starts[p]));
      end
    end
    if (host_tx_valid) begin
      fail($sformatf("%s: host_tx_valid high with no frame queued", name));
    end
    drain(name);
  endtask

  // Frames queued after the last stop leave MAC 0 whole, each once.
  static task automatic check_after(string name);
    board.phase_begin(name, 0);
    board.aborts_allowed = 0;
    for (int i = 0; i < 3; i++) begin
      void'(send(FRAME_BYTES + 12 * i));
    end
    drain(name);
    board.phase_check_delivery();
    for (int p = 0; p < PORTS; p++) begin
      if (board.unknown_count[p] != 0) begin
        fail($sformatf("%s: port %0d sent %0d frames that it did not owe", name, p, board.unknown_count[p]));
      end
    end
    if (board.delivered_count[0] != 3) begin
      fail($sformatf("%s: MAC 0 sent %0d frames, expected 3", name, board.delivered_count[0]));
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
    int first_edges = 3;
    int last_edges = 7;
    int offsets = 6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("first_edges=%d", first_edges));
    void'($value$plusargs("last_edges=%d", last_edges));
    void'($value$plusargs("offsets=%d", offsets));
    void'($urandom(seed));
    board = the_model();
    host_station = {8'h17, 32'($urandom), 8'h02};
    $display("seed %0d, core_clk period %0.3f ns, stops after %0d to %0d edges, %0d offsets", seed, core_period,
             first_edges, last_edges, offsets);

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
    for (int edges = first_edges; edges <= last_edges; edges++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        bench::cut_and_stop(offset, edges);
      end
    end
    bench::check_after("frames after the stops");
    finish_bench();
  end

endmodule
