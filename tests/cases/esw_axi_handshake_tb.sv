// A master reset after the edge that raised ready takes back its valids, and no register access follows.
module esw_axi_handshake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esw_pkg::*;
  import esw_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PORT_PRIORITY = 12'h014;
  localparam logic [11:0] TABLE_COMMAND = 12'h028;
  localparam logic [11:0] COUNTER_BASE = 12'h100;
  localparam logic [11:0] WAKE_MAP_BASE = 12'h220;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] ID_VALUE = 32'h4553_5701;

  localparam realtime US = 1000.0;
  localparam realtime SKEW = 1.0;           // drive after the edge, so the slave samples it at the next one
  localparam int RESPONSE_CYCLES = 8;       // axi and core registers
  localparam int TIMEOUT_CYCLES = 1000;     // aon registers answer within 10 us, 375 cycles at 37.5 MHz
  localparam int RESET_CYCLES = 6;
  localparam logic [11:0] KEPT_MAP = WAKE_MAP_BASE + 12'h008;      // the write offered, then taken back
  localparam logic [11:0] OTHER_MAP = WAKE_MAP_BASE + 12'h00C;     // on the bus once the master is in reset
  localparam logic [31:0] KEPT_VALUE = 32'h0000_0011;
  localparam logic [31:0] OTHER_VALUE = 32'h0000_0022;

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
  // The bench is the AXI master itself, because the master model keeps its valids up through an axi reset.
  logic [13:0] rmii_rxd = '0;
  logic [6:0]  rmii_crs_dv = '0;
  logic [6:0]  rmii_rx_er = '0;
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
  logic        host_rx_valid = 1'b0;
  logic        host_rx_first = 1'b0;
  logic        host_rx_last = 1'b0;
  logic [31:0] host_rx_data = '0;
  logic [3:0]  host_rx_keep = '0;
  wire         host_rx_ready;
  wire         host_tx_valid;
  wire         host_tx_first;
  wire         host_tx_last;
  wire  [31:0] host_tx_data;
  wire  [3:0]  host_tx_keep;
  logic        host_tx_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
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

  // HANDSHAKE AND ACCESS MONITOR
  // The slave's register-access strobe is watched inside the design. Every access needs a transfer taken on an
  // edge with valid and ready both high, and every response an access that no reset cut. The pin reset drops
  // whatever is in flight.
  int write_transfers;
  int read_transfers;
  int write_accesses;
  int read_accesses;
  int write_responses;
  int read_responses;
  bit address_taken;
  bit data_taken;
  bit monitor_on;
  int reset_cycles;

  always @(posedge axi_clk) begin
    if (monitor_on) begin
      if (dut.bus_request === 1'b1) begin
        if (dut.bus_write === 1'b1) begin
          write_accesses++;
          if (write_accesses > write_transfers) begin
            fail($sformatf("register write to 0x%03x issued without a write handshake", dut.bus_address));
          end
        end else begin
          read_accesses++;
          if (read_accesses > read_transfers) begin
            fail($sformatf("register read of 0x%03x issued without a read handshake", dut.bus_address));
          end
        end
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_responses++;
        if (write_responses > write_accesses) begin
          fail("write response without a register write");
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_responses++;
        if (read_responses > read_accesses) begin
          fail("read response without a register read");
        end
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_taken = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_taken = 1;
      end
      if (address_taken && data_taken) begin
        write_transfers++;
        address_taken = 0;
        data_taken = 0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_transfers++;
      end
      if (!axi_rst_n) begin
        write_transfers = write_responses;
        write_accesses = write_responses;
        read_transfers = read_responses;
        read_accesses = read_responses;
        address_taken = 0;
        data_taken = 0;
      end
      if (reset_cycles >= 3 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        fail("AXI channel ready in axi reset");
      end
      if (reset_cycles >= 3 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("AXI response valid in axi reset");
      end
    end
    reset_cycles <= axi_rst_n ? 0 : reset_cycles + 1;
  end

  // SETTINGS
  int seed = 1;
  int case_failures;

  // REGISTER ACCESS
  // Each access is put up just after an edge. Its cycles count the edges from the first that sees the valids to
  // the one that takes the response.

  task automatic write_timed(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                             output int cycles);
    bit address_done;
    bit data_done;
    @(posedge axi_clk);
    #(SKEW);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    response = 2'bxx;
    cycles = 0;
    forever begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1;
      end
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        if (!(address_done && data_done)) begin
          fail($sformatf("AXI write to 0x%03x: response before the write was taken", address));
        end
        break;
      end
      if (cycles >= TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to 0x%03x: no response after %0d cycles", address, cycles));
        break;
      end
      #(SKEW);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    #(SKEW);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_timed(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output int cycles);
    bit address_done;
    @(posedge axi_clk);
    #(SKEW);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 0;
    data = 'x;
    response = 2'bxx;
    cycles = 0;
    forever begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (!address_done) begin
          fail($sformatf("AXI read of 0x%03x: data before the address was taken", address));
        end
        break;
      end
      if (cycles >= TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of 0x%03x: no data after %0d cycles", address, cycles));
        break;
      end
      #(SKEW);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
    #(SKEW);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int limit = TIMEOUT_CYCLES);
    logic [1:0] response;
    int cycles;
    write_timed(address, data, response, cycles);
    if (response !== OKAY) begin
      fail($sformatf("AXI write 0x%08x to 0x%03x: response %b, expected OKAY", data, address, response));
    end
    if (cycles > limit) begin
      fail($sformatf("AXI write to 0x%03x: answered after %0d axi_clk cycles, expected at most %0d", address, cycles,
                     limit));
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, int limit = TIMEOUT_CYCLES);
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    read_timed(address, data, response, cycles);
    if (response !== OKAY) begin
      fail($sformatf("AXI read of 0x%03x: response %b, expected OKAY", address, response));
    end
    if (data !== expected) begin
      fail($sformatf("AXI read of 0x%03x: 0x%08x, expected 0x%08x", address, data, expected));
    end
    if (cycles > limit) begin
      fail($sformatf("AXI read of 0x%03x: answered after %0d axi_clk cycles, expected at most %0d", address, cycles,
                     limit));
    end
  endtask

  // CASES

  function automatic void case_begin(string name);
    note($sformatf("case %s", name));
    case_failures = esw_log::failures;
  endfunction

  function automatic void case_end(string name);
    if (esw_log::failures == case_failures) begin
      $display("TEST PASS %s", name);
    end else begin
      $display("TEST FAIL %s: %0d checks failed", name, esw_log::failures - case_failures);
    end
  endfunction

  task automatic wait_ready_domains();
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    int polls;
    polls = 0;
    do begin
      read_timed(STATUS, data, response, cycles);
      polls++;
    end while (data[2:0] !== 3'b000 && polls < 200);
    if (data[2:0] !== 3'b000) begin
      fail($sformatf("STATUS 0x%08x: a domain is still in reset or the table still clears", data));
    end
  endtask

  // ============================================================================================================
  // ORDINARY ACCESSES
  // With no reset, a write and a read of an axi register and reads of core registers answer within 8 cycles.
  task automatic test_ordinary(string name, logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    case_begin(name);
    reg_write(PORT_PRIORITY, value, RESPONSE_CYCLES);
    reg_check(PORT_PRIORITY, value, RESPONSE_CYCLES);
    reg_check(ID, ID_VALUE, RESPONSE_CYCLES);
    reg_check(TABLE_COMMAND, 32'h0, RESPONSE_CYCLES);
    write_timed(PORT_PRIORITY, 32'h0, response, cycles);
    note($sformatf("%s: a write answered in %0d axi_clk cycles", name, cycles));
    read_timed(COUNTER_BASE, data, response, cycles);
    if (response !== OKAY || cycles > RESPONSE_CYCLES) begin
      fail($sformatf("%s: counter read answered %b after %0d axi_clk cycles, expected OKAY within %0d", name,
                     response, cycles, RESPONSE_CYCLES));
    end
    note($sformatf("%s: a core register read answered in %0d axi_clk cycles", name, cycles));
    case_end(name);
  endtask

  // A string from a conditional of two literals is padded to the longer one in Verilator.
  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // ============================================================================================================
  // ACCESS CUT BY AN AXI RESET
  // Edge n sees the valids and the slave raises ready. After delay the pin falls, and the master, reset by the
  // same pin, drops its valids and drives another address and data, so edge n+1 takes nothing. Two wake maps,
  // which an axi reset keeps, show any write that was made.
  task automatic cut_access(bit write, realtime delay, logic [31:0] offered, logic [31:0] other);
    string name;
    int edges;
    bit taken;
    int responses;
    name = $sformatf("%s taken back %0.1f ns after the edge that raised ready", access_kind(write), delay);
    responses = write ? write_responses : read_responses;
    @(posedge axi_clk);
    #(SKEW);
    if (write) begin
      s_axi_awaddr = KEPT_MAP;
      s_axi_wdata = offered;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = KEPT_MAP;
      s_axi_arvalid = 1'b1;
    end

    edges = 0;
    taken = 0;
    forever begin
      @(posedge axi_clk);
      edges++;
      if (write) begin
        taken = (s_axi_awready === 1'b1 || s_axi_wready === 1'b1);
      end else begin
        taken = s_axi_arready === 1'b1;
      end
      #(delay);
      if (taken || edges >= 20) begin
        break;
      end
      if (write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready === 1'b1) begin
        break;
      end
    end
    if (taken) begin
      fail($sformatf("%s: the slave took the access at edge %0d, so it can't be taken back", name, edges));
    end else if (edges >= 20) begin
      fail($sformatf("%s: ready never rose", name));
    end

    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = OTHER_MAP;
    s_axi_wdata = other;
    s_axi_araddr = WAKE_MAP_BASE;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #(SKEW);
    axi_rst_n = 1'b1;

    // The first access comes in the first cycle after the reset and is held until taken.
    reg_check(KEPT_MAP, KEPT_VALUE);
    reg_check(OTHER_MAP, OTHER_VALUE);
    if ((write ? write_responses : read_responses) != responses + 2 * (write ? 0 : 1)) begin
      fail($sformatf("%s: %0d responses after the reset, expected only those of the two checks", name,
                     (write ? write_responses : read_responses) - responses));
    end
  endtask

  // ============================================================================================================
  // MAIN
  realtime watchdog_ns = 1.0e6;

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
    realtime delays[3];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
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
    monitor_on = 1;

    wait_ready_domains();
    test_ordinary("ordinary accesses", 32'h0000_00A5);

    case_begin("write cut by an axi reset");
    reg_write(KEPT_MAP, KEPT_VALUE);
    reg_write(OTHER_MAP, OTHER_VALUE);
    // early, mid-cycle and late between edges n and n+1, at either grade
    delays = '{SKEW, core_period, 2.0 * core_period - 1.5};
    foreach (delays[i]) begin
      cut_access(1, delays[i], 32'h0000_005A + i, 32'h0000_0066 + i);
    end
    case_end("write cut by an axi reset");

    case_begin("read cut by an axi reset");
    foreach (delays[i]) begin
      cut_access(0, delays[i], 32'h0, 32'h0000_0077 + i);
    end
    case_end("read cut by an axi reset");

    test_ordinary("ordinary accesses after the resets", 32'h0000_005C);
    finish_bench();
  end

endmodule
