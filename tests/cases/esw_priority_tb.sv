// The two queues of a port: high before low, each frame once per target, and both queues usable after long traffic.
module esw_priority_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esw_pkg::*;
  import esw_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PORT_ENABLE = 12'h010;
  localparam logic [11:0] PORT_PRIORITY = 12'h014;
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
  localparam int SHORT_FRAME = 60;          // 64 bytes on a MAC line with the FCS
  localparam int HIGH_BURSTS = 6;           // long phase: bursts of high frames flooded by the host
  localparam int BURST_FRAMES = 9;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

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

  // SETTINGS
  int seed = 1;
  esw_model board;
  logic [47:0] station[PORTS];
  int unsigned counters_before[32];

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

  static task automatic set_port_priority(bit [7:0] value);
    reg_write(PORT_PRIORITY, {24'h0, value});
    board.port_priority = value;
  endtask

  // A static entry for each station, so every unicast frame has exactly one target.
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
    for (int p = 0; p < PORTS; p++) begin
      table_write(station[p], p);
    end
  endtask

  // FRAMES

  static function automatic esw_frame send(int source, int target, int length, int pcp = -1);
    esw_frame frame;
    frame = board.new_frame(source, station[target], station[source], length, pcp);
    if (source == HOST_PORT) begin
      board.host_queue.push_back(frame);
    end else begin
      board.mac_queue[source].push(frame);
    end
    return frame;
  endfunction

  static task automatic wait_ended(esw_frame frames[$]);
    foreach (frames[i]) begin
      while (frames[i].end_time < 0.0) begin
        #(1.0 * US);
      end
    end
  endtask

  static function automatic string frame_list_text(const ref int ids[$]);
    string text;
    text = "";
    foreach (ids[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", ids[i])};
    end
    return text;
  endfunction

  // PHASES

  static task automatic phase_start(string name);
    note($sformatf("phase %s", name));
    board.phase_begin(name, 0);
    read_counters(counters_before);
  endtask

  // Waits until every source is done and the outputs have been quiet for 20 us, then for the idle STATUS.
  static task automatic drain(string name);
    realtime deadline;
    logic [31:0] status;
    bit quiet;
    deadline = $realtime + 600.0 * US;
    quiet = 0;
    while (!quiet) begin
      #(2.0 * US);
      quiet = board.idle() && rmii_tx_en == 0 && !host_tx_valid &&
              ($realtime - board.last_delivery > 20.0 * US ||
               (board.all_required_delivered() && $realtime - board.last_delivery > 4.0 * US));
      if (!quiet && $realtime > deadline) begin
        fail($sformatf("%s: traffic still running after 600 us", name));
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
      if (delta[4*p + TX_DROPS] != 0) begin
        fail($sformatf("%s: TX_DROPS of port %0d rose by %0d, expected 0", name, p, delta[4*p + TX_DROPS]));
      end
    end
  endtask

  static task automatic phase_finish(string name);
    drain(name);
    board.phase_check_delivery();
    check_once(name);
    check_counters(name);
    note(board.phase_summary());
  endtask

  // The port's deliveries are the frames of first in that order, then those of high in any order, then those of
  // low in any order. Order within one source and queue is checked as frames arrive.
  static function automatic void check_queue_order(string name, int port, esw_frame first[$], esw_frame high[$],
                                                   esw_frame low[$]);
    int log_ids[$];
    int position;
    log_ids = board.delivery_log[port].items;
    position = 0;
    foreach (first[i]) begin
      if (position >= log_ids.size() || log_ids[position] != first[i].id) begin
        fail($sformatf("%s: port %0d sent frames %s, expected %s to come first", name, port,
                       frame_list_text(log_ids), first[i].describe()));
        return;
      end
      position++;
    end
    for (int i = 0; i < high.size(); i++) begin
      bit found;
      found = 0;
      foreach (high[k]) begin
        if (position < log_ids.size() && log_ids[position] == high[k].id) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: port %0d sent frames %s, place %0d should hold one of its %0d high-queue frames", name,
                       port, frame_list_text(log_ids), position, high.size()));
        return;
      end
      position++;
    end
    if (log_ids.size() != first.size() + high.size() + low.size()) begin
      fail($sformatf("%s: port %0d sent %0d frames, expected %0d", name, port, log_ids.size(),
                     first.size() + high.size() + low.size()));
    end
  endfunction

  // ============================================================================================================
  // STALLED HOST OUTPUT
  // Low frames wait at the stalled host output, then high frames from four sources join them. At most the frame
  // that egress had already put up at the port may leave before the high queue.
  static task automatic test_stalled_host();
    esw_frame low[$];
    esw_frame high[$];
    esw_frame first[$];
    esw_frame rest[$];
    esw_frame earliest;

    phase_start("stalled host output");
    set_port_priority(8'h08);
    host.tx_stall = 1;

    for (int i = 0; i < 3; i++) begin
      low.push_back(send(1, HOST_PORT, SHORT_FRAME + 8 * i));
    end
    #(10.0 * US);
    for (int i = 0; i < 2; i++) begin
      low.push_back(send(4, HOST_PORT, SHORT_FRAME + 4 * i, 3));
    end
    wait_ended(low);
    #(3.0 * US);

    earliest = low[0];
    foreach (low[i]) begin
      if (low[i].end_time < earliest.end_time) begin
        earliest = low[i];
      end
    end
    foreach (low[i]) begin
      if (host_tx_valid && low[i] == earliest) begin
        first.push_back(low[i]);
      end else begin
        rest.push_back(low[i]);
      end
    end
    note($sformatf("stalled host output: %0d low frame put up at the port before the high ones", first.size()));

    for (int i = 0; i < 3; i++) begin
      high.push_back(send(2, HOST_PORT, SHORT_FRAME + 8 * i, 5));
    end
    for (int i = 0; i < 2; i++) begin
      high.push_back(send(3, HOST_PORT, SHORT_FRAME + 12 * i));
    end
    high.push_back(send(5, HOST_PORT, SHORT_FRAME, 4));
    high.push_back(send(6, HOST_PORT, SHORT_FRAME + 20, 7));
    wait_ended(high);
    #(3.0 * US);

    host.tx_stall = 0;
    phase_finish("stalled host output");
    check_queue_order("stalled host output", HOST_PORT, first, high, rest);
    set_port_priority(8'h00);
  endtask

  // ============================================================================================================
  // BUSY MAC OUTPUT
  // The host sends four low and then three high frames to MAC 0 at its full rate. The line takes the first low
  // frame at once and carries it for 6.7 us, long after the others are queued.
  static task automatic test_busy_mac();
    esw_frame low[$];
    esw_frame high[$];
    esw_frame first[$];

    phase_start("busy MAC output");
    for (int i = 0; i < 4; i++) begin
      low.push_back(send(HOST_PORT, 0, SHORT_FRAME + 4 * i, (i == 3) ? 2 : -1));
    end
    for (int i = 0; i < 3; i++) begin
      high.push_back(send(HOST_PORT, 0, SHORT_FRAME + 4 * i, 6));
    end
    first.push_back(low.pop_front());
    phase_finish("busy MAC output");
    check_queue_order("busy MAC output", 0, first, high, low);
  endtask

  // ============================================================================================================
  // LONG HIGH TRAFFIC, THEN LOW
  // Every output carries a long run of high frames and then low ones. The host floods high frames to the MACs in
  // bursts that each line sends in about 60 us, while every MAC sends high frames to the host, by tag or by
  // PORT_PRIORITY. No queue comes near a limit, so every frame must be admitted, the low ones too.
  static task automatic wait_delivered(string name);
    realtime deadline;
    deadline = $realtime + 300.0 * US;
    while (!board.idle() || !board.all_required_delivered()) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: frames still owed after 300 us", name));
        return;
      end
      #(1.0 * US);
    end
  endtask

  static task automatic test_long_high();
    esw_frame host_high[$];
    esw_frame host_low[$];
    esw_frame mac_high[$];
    esw_frame mac_low[$];
    esw_frame none[$];
    esw_frame frame;
    int count;

    phase_start("long high traffic");
    set_port_priority(8'h08);
    count = 0;
    for (int burst = 0; burst < HIGH_BURSTS; burst++) begin
      for (int i = 0; i < BURST_FRAMES; i++) begin
        frame = board.new_frame(HOST_PORT, BROADCAST, station[HOST_PORT], SHORT_FRAME + 4 * (i % 3), 4 + count % 4);
        board.host_queue.push_back(frame);
        mac_high.push_back(frame);
        count++;
      end
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < MACS; p++) begin
          host_high.push_back(send(p, HOST_PORT, SHORT_FRAME + 4 * round, (p == 3) ? -1 : 4 + (p + burst) % 4));
        end
      end
      wait_delivered("long high traffic");
    end

    set_port_priority(8'h00);
    for (int i = 0; i < 2; i++) begin
      frame = board.new_frame(HOST_PORT, BROADCAST, station[HOST_PORT], SHORT_FRAME, (i == 0) ? -1 : 3);
      board.host_queue.push_back(frame);
      mac_low.push_back(frame);
    end
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < MACS; p++) begin
        host_low.push_back(send(p, HOST_PORT, SHORT_FRAME + 8 * round, (round == 0) ? -1 : (p + round) % 4));
      end
    end
    phase_finish("long high traffic");
    check_queue_order("long high traffic", HOST_PORT, none, host_high, host_low);
    for (int p = 0; p < MACS; p++) begin
      check_queue_order("long high traffic", p, none, mac_high, mac_low);
    end
  endtask

  endclass

  // ============================================================================================================
  // MAIN
  realtime watchdog_ns = 2.0e6;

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
    logic [31:0] common;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    board = the_model();
    common = $urandom;

    // stations differ in their last byte only, so each has its own table entry
    for (int p = 0; p < PORTS; p++) begin
      station[p] = {8'(8'h10 + p), common, 8'h02};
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
    bench::test_stalled_host();
    bench::test_busy_mac();
    bench::test_long_high();
    finish_bench();
  end

endmodule
