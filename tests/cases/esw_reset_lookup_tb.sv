// Core resets that cut a frame's lookup, and the frames sent after them.
module esw_reset_lookup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esw_pkg::*;
  import esw_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PORT_ENABLE = 12'h010;
  localparam logic [11:0] TABLE_MAC_LOW = 12'h020;
  localparam logic [11:0] TABLE_MAC_HIGH = 12'h024;
  localparam logic [11:0] TABLE_COMMAND = 12'h028;
  localparam logic [11:0] COUNTER_BASE = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] ID_VALUE = 32'h4553_5701;

  localparam int RX_FRAMES = 0;
  localparam int RX_DISCARDS = 1;
  localparam int TX_FRAMES = 2;
  localparam int TX_DROPS = 3;

  localparam realtime US = 1000.0;
  localparam int SHORT_FRAME = 60;
  localparam int MAC_SOURCE = 2;
  localparam int HOST_TARGET = 1;           // station of the host's frames
  localparam int MAC_TARGET = 3;            // station of MAC 2's frames
  localparam int LAST_OFFSET = 8;
  localparam int RESET_CYCLES = 4;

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
  wire  [13:0] rmii_rxd;
  wire  [6:0]  rmii_crs_dv;
  wire  [6:0]  rmii_rx_er;
  wire  [13:0] rmii_txd;
  wire  [6:0]  rmii_tx_en;
  wire  [6:0]  phy_sleep_req;
  wire  [6:0]  phy_sleep_abort;
  wire  [6:0]  phy_wake_fwd;
  logic [6:0]  phy_lps_rx = '0;
  logic [6:0]  phy_sleep = '0;
  logic [6:0]  phy_wake = '0;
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
  for (genvar p = 0; p < MACS; p++) begin : mac
    esw_rmii_phy #(.PORT(p)) phy (
      .rmii_ref   (rmii_ref),
      .rmii_rst_n (rmii_rst_n),
      .rxd        (rmii_rxd[2*p +: 2]),
      .crs_dv     (rmii_crs_dv[p]),
      .rx_er      (rmii_rx_er[p]),
      .txd        (rmii_txd[2*p +: 2]),
      .tx_en      (rmii_tx_en[p])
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

  // INGRESS MONITOR
  // Counts, for each port, the core edges on which the ingress takes a frame's second 64-bit word, the one that
  // completes the header and starts the lookup. Host words taken at the pins are counted as well, for the log.
  int words[PORTS];
  int second_words[PORTS];
  int host_words;
  realtime host_header_time;
  realtime second_word_time[PORTS];

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (dut.rx_valid[p] === 1'b1 && dut.rx_ready[p] === 1'b1) begin
        words[p] = dut.rx_word[p].first ? 1 : words[p] + 1;
        if (words[p] == 2) begin
          second_words[p]++;
          second_word_time[p] = $realtime;
        end
      end
    end
    if (host_rx_valid === 1'b1 && host_rx_ready === 1'b1) begin
      host_words = host_rx_first ? 1 : host_words + 1;
      if (host_words == 4) begin
        host_header_time = $realtime;
      end
    end
  end

  // SETTINGS
  int seed = 1;
  esw_model board;
  logic [47:0] station[PORTS];
  int unsigned counters_before[32];
  int case_failures;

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

  static task automatic read_counters(output int unsigned values[32]);
    logic [31:0] data;
    for (int i = 0; i < 32; i++) begin
      reg_read(COUNTER_BASE + 12'(4 * i), data);
      values[i] = data;
    end
  endtask

  static task automatic table_write(logic [47:0] mac, int port);
    logic [31:0] data;
    int polls;
    reg_write(TABLE_MAC_LOW, mac[31:0]);
    reg_write(TABLE_MAC_HIGH, {6'h0, 1'b1, 1'b1, 5'h0, 3'(port), mac[47:32]});
    reg_write(TABLE_COMMAND, 32'h1);
    polls = 0;
    do begin
      reg_read(TABLE_COMMAND, data);
      polls++;
    end while (data[0] && polls < 50);
    if (data[0]) begin
      fail("TABLE_COMMAND stays busy");
    end
    board.set_entry(mac, port, 1, 1, 0.0);
  endtask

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
    reg_write(PORT_ENABLE, 32'h0000_FFFF);
    board.rx_enable = 8'hFF;
    board.tx_enable = 8'hFF;
    write_stations();
  endtask

  // Static entries are lost on a core reset, so they are written again after each one.
  static task automatic write_stations();
    for (int p = 0; p < PORTS; p++) begin
      table_write(station[p], p);
    end
  endtask

  // FRAMES

  static function automatic esw_frame send(int source, int target);
    esw_frame frame;
    frame = board.new_frame(source, station[target], station[source], SHORT_FRAME);
    if (source == HOST_PORT) begin
      board.host_queue.push_back(frame);
    end else begin
      board.mac_queue[source].push(frame);
    end
    return frame;
  endfunction

  // CASES AND PHASES

  static function automatic void case_begin(string name);
    note($sformatf("case %s", name));
    case_failures = esw_log::failures;
  endfunction

  static function automatic void case_end(string name);
    if (esw_log::failures == case_failures) begin
      $display("TEST PASS %s", name);
    end else begin
      $display("TEST FAIL %s: %0d checks failed", name, esw_log::failures - case_failures);
    end
  endfunction

  static task automatic phase_start(string name);
    note($sformatf("phase %s", name));
    board.phase_begin(name, 0);
    read_counters(counters_before);
  endtask

  // Waits until the host is done and the outputs have been quiet for 20 us, then for the idle STATUS.
  static task automatic drain(string name);
    realtime deadline;
    logic [31:0] status;
    bit quiet;
    deadline = $realtime + 200.0 * US;
    quiet = 0;
    while (!quiet) begin
      #(2.0 * US);
      quiet = board.idle() && rmii_tx_en == 0 && !host_tx_valid &&
              ($realtime - board.last_delivery > 20.0 * US ||
               (board.all_required_delivered() && $realtime - board.last_delivery > 4.0 * US));
      if (!quiet && $realtime > deadline) begin
        fail($sformatf("%s: traffic still running after 200 us", name));
        return;
      end
    end
    for (int i = 0; i < 5; i++) begin
      reg_read(STATUS, status);
      if (status[15:8] == 8'(CELLS) && status[23:16] == 8'(DESCRIPTORS)) begin
        return;
      end
      #(2.0 * US);
    end
    fail($sformatf("%s: STATUS shows %0d free cells and %0d free descriptors after draining, expected %0d and %0d",
                   name, status[15:8], status[23:16], CELLS, DESCRIPTORS));
  endtask

  // Every counter moves as the model expects, refusals at a sleeping PHY included.
  static task automatic check_counters(string name);
    int rx_frames[PORTS];
    int rx_discards_low[PORTS];
    int rx_discards_high[PORTS];
    int tx_frames[PORTS];
    int tx_drops_low[PORTS];
    int tx_drops_high[PORTS];
    int unsigned after[32];
    int unsigned delta[32];
    read_counters(after);
    foreach (delta[i]) begin
      delta[i] = after[i] - counters_before[i];
    end
    board.expected_counters(rx_frames, rx_discards_low, rx_discards_high, tx_frames, tx_drops_low, tx_drops_high);
    for (int p = 0; p < PORTS; p++) begin
      if (delta[4*p + RX_FRAMES] != rx_frames[p]) begin
        fail($sformatf("%s: RX_FRAMES of port %0d rose by %0d, expected %0d", name, p, delta[4*p + RX_FRAMES],
                       rx_frames[p]));
      end
      if (delta[4*p + RX_DISCARDS] < rx_discards_low[p] || delta[4*p + RX_DISCARDS] > rx_discards_high[p]) begin
        fail($sformatf("%s: RX_DISCARDS of port %0d rose by %0d, expected %0d", name, p, delta[4*p + RX_DISCARDS],
                       rx_discards_low[p]));
      end
      if (delta[4*p + TX_FRAMES] != tx_frames[p]) begin
        fail($sformatf("%s: TX_FRAMES of port %0d rose by %0d, expected %0d", name, p, delta[4*p + TX_FRAMES],
                       tx_frames[p]));
      end
      if (delta[4*p + TX_DROPS] != tx_drops_low[p]) begin
        fail($sformatf("%s: TX_DROPS of port %0d rose by %0d, expected %0d", name, p, delta[4*p + TX_DROPS],
                       tx_drops_low[p]));
      end
    end
  endtask

  // Each frame leaves each of its targets exactly once, and nowhere else.
  static function automatic void check_once(string name);
    foreach (board.phase_frames[i]) begin
      esw_frame frame;
      frame = board.phase_frames[i];
      for (int port = 0; port < PORTS; port++) begin
        int copies;
        int expected;
        copies = 0;
        foreach (board.delivery_log[port].items[k]) begin
          if (board.delivery_log[port].items[k] == frame.id) begin
            copies++;
          end
        end
        expected = frame.required[port] ? 1 : 0;
        if (copies != expected) begin
          fail($sformatf("%s: %s left port %0d %0d times, expected %0d", name, frame.describe(), port, copies,
                         expected));
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (board.unknown_count[port] != 0) begin
        fail($sformatf("%s: port %0d sent %0d frames that it did not owe (duplicates or damaged)", name, port,
                       board.unknown_count[port]));
      end
    end
  endfunction

  static task automatic phase_finish(string name);
    drain(name);
    board.phase_check_delivery();
    check_once(name);
    check_counters(name);
    note(board.phase_summary());
  endtask

  // A string from a conditional of two literals is padded to the longer one in Verilator.
  static function automatic string source_kind(int source);
    if (source == HOST_PORT) begin
      return "host";
    end
    return "MAC";
  endfunction

  // ============================================================================================================
  // CORE RESET DURING A LOOKUP
  // The pin falls offset cycles after the edge on which the ingress took the second word, half a cycle after an
  // edge, and rises 4 cycles later. The cut frame is lost. Once the table is cleared and the stations are written
  // again, a frame from the same source must reach its target.
  static task automatic cut_lookup(int source, int offset);
    string name;
    int seen;
    int cycles;
    logic [31:0] data;
    esw_frame frame;
    int target;
    target = (source == HOST_PORT) ? HOST_TARGET : MAC_TARGET;
    name = $sformatf("%s frame, core reset %0d cycles after its second word", source_kind(source), offset);
    board.phase_begin(name, 1);
    board.aborts_allowed = 1;
    seen = second_words[source];
    void'(send(source, target));
    cycles = 0;
    while (second_words[source] == seen && cycles < 10000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (second_words[source] == seen) begin
      fail($sformatf("%s: the ingress of port %0d never took the second word", name, source));
      return;
    end
    repeat (offset) @(negedge core_clk);
    core_rst_n = 1'b0;
    note(name);
    board.mark_lossy_in_flight();
    if (source == HOST_PORT && offset == 0) begin
      note($sformatf("%s: second word taken by the ingress %0d cycles after the fourth host word at the pins",
                     name, int'((second_word_time[source] - host_header_time) / core_period + 0.5)));
    end
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    board.clear_table();

    cycles = 0;
    do begin
      #(1.0 * US);
      reg_read(STATUS, data);
      cycles++;
    end while (data[2:0] != 3'b000 && cycles < 50);
    if (data[2:0] != 3'b000) begin
      fail($sformatf("%s: STATUS 0x%08x 50 us after the core reset", name, data));
    end
    write_stations();
    drain(name);
    board.aborts_allowed = 0;

    // The model may have learned the cut frame's SA before the static entries were written again, and learning
    // never changes a static entry, so that doubt is dropped.
    foreach (station[p]) begin
      board.table_entry[mac_hash(station[p])].alternate_valid = 0;
    end

    board.phase_begin({name, ", frame after"}, 0);
    frame = send(source, target);
    drain({name, ", frame after"});
    board.phase_check_delivery();
    check_once({name, ", frame after"});
    if (board.delivered_count[target] != 1) begin
      fail($sformatf("%s: %s left port %0d %0d times after the reset, expected once", name, frame.describe(), target,
                     board.delivered_count[target]));
    end
  endtask

  static task automatic test_sweep(int source);
    string name;
    name = $sformatf("core reset during the lookup of a %s frame", source_kind(source));
    case_begin(name);
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      cut_lookup(source, offset);
    end
    case_end(name);
  endtask

  // Both sources once more, with the counters of the phase.
  static task automatic test_after();
    string name;
    name = "frames after the resets";
    case_begin(name);
    phase_start(name);
    void'(send(HOST_PORT, HOST_TARGET));
    void'(send(MAC_SOURCE, MAC_TARGET));
    void'(send(HOST_PORT, MAC_SOURCE));
    void'(send(MAC_SOURCE, HOST_PORT));
    phase_finish(name);
    case_end(name);
  endtask

  endclass

  // ============================================================================================================
  // MAIN
  realtime watchdog_ns = 4.0e6;

  // One simulator goes on past $finish to the end of the step, so nothing may follow it on the passing branch.
  task automatic finish_bench();
    if (esw_log::failures == 0) begin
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
    logic [31:0] common;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    board = the_model();
    common = $urandom;
    for (int p = 0; p < PORTS; p++) begin
      station[p] = {8'(8'h30 + p), common, 8'h02};
    end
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
    bench::test_sweep(HOST_PORT);
    bench::test_sweep(MAC_SOURCE);
    bench::test_after();
    finish_bench();
  end

endmodule
