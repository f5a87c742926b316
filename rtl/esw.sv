// Eight-port Ethernet switch with TC10 sleep and wake control.
module esw
  import esw_pkg::*;
#(
  parameter int MAC_FIFO_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rmii_ref,
  input  logic        aon_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        rmii_rst_n,
  input  logic        aon_rst_n,

  input  logic [13:0] rmii_rxd,
  input  logic [6:0]  rmii_crs_dv,
  input  logic [6:0]  rmii_rx_er,
  output logic [13:0] rmii_txd,
  output logic [6:0]  rmii_tx_en,

  output logic [6:0]  phy_sleep_req,
  output logic [6:0]  phy_sleep_abort,
  output logic [6:0]  phy_wake_fwd,
  input  logic [6:0]  phy_lps_rx,
  input  logic [6:0]  phy_sleep,
  input  logic [6:0]  phy_wake,
  input  logic        wake_in,
  output logic        wake_out,

  input  logic        host_rx_valid,
  input  logic        host_rx_first,
  input  logic        host_rx_last,
  input  logic [31:0] host_rx_data,
  input  logic [3:0]  host_rx_keep,
  output logic        host_rx_ready,
  output logic        host_tx_valid,
  output logic        host_tx_first,
  output logic        host_tx_last,
  output logic [31:0] host_tx_data,
  output logic [3:0]  host_tx_keep,
  input  logic        host_tx_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS
  logic core_clock;
  logic axi_clock;
  logic rmii_clock;
  logic aon_clock;

  esw_clock_mux u_core_clock_mux (.clock_functional(core_clk), .clock_test(scan_clk), .test_mode(test_mode), .clock_out(core_clock));
  esw_clock_mux u_axi_clock_mux  (.clock_functional(axi_clk),  .clock_test(scan_clk), .test_mode(test_mode), .clock_out(axi_clock));
  esw_clock_mux u_rmii_clock_mux (.clock_functional(rmii_ref), .clock_test(scan_clk), .test_mode(test_mode), .clock_out(rmii_clock));
  esw_clock_mux u_aon_clock_mux  (.clock_functional(aon_clk),  .clock_test(scan_clk), .test_mode(test_mode), .clock_out(aon_clock));

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;
  logic rmii_reset_n;
  logic aon_reset_n;

  esw_reset_sync u_core_reset_sync (.clock(core_clock), .raw_reset_n(core_rst_n), .test_mode(test_mode), .reset_n(core_reset_n));
  esw_reset_sync u_axi_reset_sync  (.clock(axi_clock),  .raw_reset_n(axi_rst_n),  .test_mode(test_mode), .reset_n(axi_reset_n));
  esw_reset_sync u_rmii_reset_sync (.clock(rmii_clock), .raw_reset_n(rmii_rst_n), .test_mode(test_mode), .reset_n(rmii_reset_n));
  esw_reset_sync u_aon_reset_sync  (.clock(aon_clock),  .raw_reset_n(aon_rst_n),  .test_mode(test_mode), .reset_n(aon_reset_n));

  // TEST
  // The chains are stitched in the layout, which rewires these outputs.
  assign scan_out = '0;

  // RECEIVE AND TRANSMIT STREAMS
  logic        [PORTS-1:0] rx_valid;
  frame_word_t [PORTS-1:0] rx_word;
  logic        [PORTS-1:0] rx_ready;
  logic        [PORTS-1:0] rx_hold;
  logic        [PORTS-1:0] tx_valid;
  frame_word_t [PORTS-1:0] tx_word;
  logic        [PORTS-1:0] tx_ready;
  logic        [PORTS-1:0] tx_hold;

  // MACS
  for (genvar port = 0; port < MACS; port++) begin : gen_mac
    logic        line_rx_valid;
    frame_word_t line_rx_word;
    logic        line_rx_ready;
    logic        line_rx_hold;
    logic        line_tx_valid;
    frame_word_t line_tx_word;
    logic        line_tx_ready;
    logic        line_tx_hold;

    esw_rmii_rx u_rx (
      .clock       (rmii_clock),
      .reset_n     (rmii_reset_n),
      .rxd         (rmii_rxd[2*port+:2]),
      .crs_dv      (rmii_crs_dv[port]),
      .rx_er       (rmii_rx_er[port]),
      .write_valid (line_rx_valid),
      .write_word  (line_rx_word),
      .write_ready (line_rx_ready),
      .write_hold  (line_rx_hold)
    );

    esw_async_fifo #(.WIDTH(WORD_BITS), .DEPTH(MAC_FIFO_DEPTH)) u_rx_fifo (
      .scan_en       (scan_en),
      .write_clock   (rmii_clock),
      .write_reset_n (rmii_reset_n),
      .write_valid   (line_rx_valid),
      .write_data    (line_rx_word),
      .write_ready   (line_rx_ready),
      .write_hold    (line_rx_hold),
      .read_clock    (core_clock),
      .read_reset_n  (core_reset_n),
      .read_valid    (rx_valid[port]),
      .read_data     (rx_word[port]),
      .read_ready    (rx_ready[port]),
      .read_hold     (rx_hold[port])
    );

    esw_async_fifo #(.WIDTH(WORD_BITS), .DEPTH(MAC_FIFO_DEPTH)) u_tx_fifo (
      .scan_en       (scan_en),
      .write_clock   (core_clock),
      .write_reset_n (core_reset_n),
      .write_valid   (tx_valid[port]),
      .write_data    (tx_word[port]),
      .write_ready   (tx_ready[port]),
      .write_hold    (tx_hold[port]),
      .read_clock    (rmii_clock),
      .read_reset_n  (rmii_reset_n),
      .read_valid    (line_tx_valid),
      .read_data     (line_tx_word),
      .read_ready    (line_tx_ready),
      .read_hold     (line_tx_hold)
    );

    esw_rmii_tx u_tx (
      .clock      (rmii_clock),
      .reset_n    (rmii_reset_n),
      .read_valid (line_tx_valid),
      .read_word  (line_tx_word),
      .read_ready (line_tx_ready),
      .read_hold  (line_tx_hold),
      .txd        (rmii_txd[2*port+:2]),
      .tx_en      (rmii_tx_en[port])
    );
  end

  // HOST PORT
  esw_host_port u_host_port (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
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
    .host_tx_ready (host_tx_ready),
    .rx_valid      (rx_valid[HOST_PORT]),
    .rx_word       (rx_word[HOST_PORT]),
    .rx_ready      (rx_ready[HOST_PORT]),
    .tx_valid      (tx_valid[HOST_PORT]),
    .tx_word       (tx_word[HOST_PORT]),
    .tx_ready      (tx_ready[HOST_PORT])
  );

  assign rx_hold[HOST_PORT] = 1'b0;
  assign tx_hold[HOST_PORT] = 1'b0;

  // CONFIGURATION FROM THE REGISTER FILE
  logic [PORTS-1:0] rx_enable;
  logic [PORTS-1:0] tx_enable;
  logic [PORTS-1:0] default_high;
  logic             learn_enable;
  logic             aging_enable;
  logic [15:0]      aging_period;
  logic             table_command_toggle;
  logic [47:0]      table_mac;
  logic [2:0]       table_port;
  logic             table_static;
  logic             table_valid;
  logic             table_done_toggle;
  logic             table_clearing;
  logic [7:0]       free_cells;
  logic [7:0]       free_descriptors;
  logic [4:0]       counter_index;
  logic [31:0]      counter_value;

  // INGRESS
  logic [PORTS-1:0]                 write_request;
  logic [PORTS-1:0][ADDR_BITS-1:0]  write_address;
  logic [PORTS-1:0][63:0]           write_data;
  logic [PORTS-1:0]                 write_grant;
  logic [PORTS-1:0]                 alloc_request;
  logic [PORTS-1:0]                 alloc_grant;
  logic [CELL_BITS-1:0]             alloc_cell;
  logic [PORTS-1:0]                 lookup_request;
  logic [PORTS-1:0]                 lookup_grant;
  logic [PORTS-1:0][47:0]           lookup_da;
  logic [PORTS-1:0][47:0]           lookup_sa;
  logic [PORTS-1:0]                 lookup_high;
  logic [PORTS-1:0]                 admit_valid;
  logic [PORTS-1:0]                 admit_ok;
  logic [PORTS-1:0]                 cell_join;
  logic [PORTS-1:0]                 link_request;
  logic [PORTS-1:0]                 link_grant;
  logic [PORTS-1:0][CELL_BITS-1:0]  link_cell;
  logic [PORTS-1:0][CELL_BITS-1:0]  link_next;
  logic [PORTS-1:0]                 end_request;
  logic [PORTS-1:0]                 end_grant;
  logic [PORTS-1:0]                 end_commit;
  logic [PORTS-1:0][10:0]           end_bytes;
  logic [PORTS-1:0][CELL_BITS-1:0]  end_first_cell;
  logic [PORTS-1:0][4:0]            end_cells;
  logic [PORTS-1:0]                 learn_request;
  logic [PORTS-1:0]                 learn_grant;
  logic [PORTS-1:0][47:0]           learn_sa;
  logic [PORTS-1:0]                 count_rx_frame;
  logic [PORTS-1:0]                 count_rx_discard;

  for (genvar port = 0; port < PORTS; port++) begin : gen_ingress
    esw_ingress #(.PORT(port)) u_ingress (
      .clock            (core_clock),
      .reset_n          (core_reset_n),
      .rx_valid         (rx_valid[port]),
      .rx_word          (rx_word[port]),
      .rx_ready         (rx_ready[port]),
      .rx_hold          (rx_hold[port]),
      .rx_enable        (rx_enable[port]),
      .write_request    (write_request[port]),
      .write_address    (write_address[port]),
      .write_data       (write_data[port]),
      .write_grant      (write_grant[port]),
      .alloc_request    (alloc_request[port]),
      .alloc_grant      (alloc_grant[port]),
      .alloc_cell       (alloc_cell),
      .lookup_request   (lookup_request[port]),
      .lookup_grant     (lookup_grant[port]),
      .lookup_da        (lookup_da[port]),
      .lookup_sa        (lookup_sa[port]),
      .lookup_high      (lookup_high[port]),
      .admit_valid      (admit_valid[port]),
      .admit_ok         (admit_ok[port]),
      .cell_join        (cell_join[port]),
      .link_request     (link_request[port]),
      .link_grant       (link_grant[port]),
      .link_cell        (link_cell[port]),
      .link_next        (link_next[port]),
      .end_request      (end_request[port]),
      .end_grant        (end_grant[port]),
      .end_commit       (end_commit[port]),
      .end_bytes        (end_bytes[port]),
      .end_first_cell   (end_first_cell[port]),
      .end_cells        (end_cells[port]),
      .learn_request    (learn_request[port]),
      .learn_grant      (learn_grant[port]),
      .learn_sa         (learn_sa[port]),
      .count_rx_frame   (count_rx_frame[port]),
      .count_rx_discard (count_rx_discard[port]),
      .scan_en          (scan_en)
    );
  end

  // SHARED BUFFER
  logic                 buffer_write_enable;
  logic [ADDR_BITS-1:0] buffer_write_address;
  logic [63:0]          buffer_write_data;
  logic                 buffer_read_enable;
  logic [ADDR_BITS-1:0] buffer_read_address;
  logic [63:0]          buffer_read_data;

  esw_write_arbiter u_write_arbiter (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .request       (write_request),
    .address       (write_address),
    .data          (write_data),
    .grant         (write_grant),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  esw_buffer u_buffer (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // LOOKUP
  logic       result_valid;
  logic [2:0] result_port;
  logic [7:0] result_mask;
  logic       result_high;

  esw_lookup u_lookup (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .test_mode            (test_mode),
    .lookup_request       (lookup_request),
    .lookup_grant         (lookup_grant),
    .lookup_da            (lookup_da),
    .lookup_sa            (lookup_sa),
    .lookup_high          (lookup_high),
    .result_valid         (result_valid),
    .result_port          (result_port),
    .result_mask          (result_mask),
    .result_high          (result_high),
    .learn_request        (learn_request),
    .learn_grant          (learn_grant),
    .learn_sa             (learn_sa),
    .learn_enable         (learn_enable),
    .aging_enable         (aging_enable),
    .aging_period         (aging_period),
    .tx_enable            (tx_enable),
    .default_high         (default_high),
    .table_command_toggle (table_command_toggle),
    .table_mac            (table_mac),
    .table_port           (table_port),
    .table_static         (table_static),
    .table_valid          (table_valid),
    .table_done_toggle    (table_done_toggle),
    .clearing             (table_clearing)
  );

  // QUEUE MANAGER
  logic [MACS-1:0]                  phy_asleep;
  logic [PORTS-1:0]                 dequeue_request;
  logic [PORTS-1:0]                 dequeue_valid;
  logic [CELL_BITS-1:0]             dequeue_first_cell;
  logic [10:0]                      dequeue_bytes;
  logic [PORTS-1:0]                 link_read_request;
  logic [PORTS-1:0][CELL_BITS-1:0]  link_read_cell;
  logic [PORTS-1:0]                 link_read_grant;
  logic [PORTS-1:0]                 link_read_valid;
  logic [CELL_BITS-1:0]             link_read_next;
  logic [PORTS-1:0]                 release_request;
  logic [PORTS-1:0]                 release_grant;
  logic [PORTS-1:0][CELL_BITS-1:0]  release_first_cell;
  logic [PORTS-1:0][4:0]            release_cells;
  logic [PORTS-1:0]                 queue_busy;
  logic [PORTS-1:0]                 enqueue_event;
  logic [PORTS-1:0]                 count_tx_drop;
  logic [PORTS-1:0]                 count_tx_frame;

  esw_queue_manager u_queue_manager (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .alloc_request      (alloc_request),
    .alloc_grant        (alloc_grant),
    .alloc_cell         (alloc_cell),
    .cell_join          (cell_join),
    .link_request       (link_request),
    .link_grant         (link_grant),
    .link_cell          (link_cell),
    .link_next          (link_next),
    .end_request        (end_request),
    .end_grant          (end_grant),
    .end_commit         (end_commit),
    .end_bytes          (end_bytes),
    .end_first_cell     (end_first_cell),
    .end_cells          (end_cells),
    .result_valid       (result_valid),
    .result_port        (result_port),
    .result_mask        (result_mask),
    .result_high        (result_high),
    .admit_valid        (admit_valid),
    .admit_ok           (admit_ok),
    .phy_asleep         (phy_asleep),
    .dequeue_request    (dequeue_request),
    .dequeue_valid      (dequeue_valid),
    .dequeue_first_cell (dequeue_first_cell),
    .dequeue_bytes      (dequeue_bytes),
    .link_read_request  (link_read_request),
    .link_read_cell     (link_read_cell),
    .link_read_grant    (link_read_grant),
    .link_read_valid    (link_read_valid),
    .link_read_next     (link_read_next),
    .release_request    (release_request),
    .release_grant      (release_grant),
    .release_first_cell (release_first_cell),
    .release_cells      (release_cells),
    .queue_busy         (queue_busy),
    .enqueue_event      (enqueue_event),
    .count_tx_drop      (count_tx_drop),
    .free_cells         (free_cells),
    .free_descriptors   (free_descriptors),
    .scan_en            (scan_en)
  );

  // EGRESS
  logic [PORTS-1:0]                read_request;
  logic [PORTS-1:0][ADDR_BITS-1:0] read_address;
  logic [PORTS-1:0]                read_grant;
  logic [PORTS-1:0]                read_data_valid;

  esw_read_arbiter u_read_arbiter (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .request         (read_request),
    .address         (read_address),
    .grant           (read_grant),
    .read_enable     (buffer_read_enable),
    .read_address    (buffer_read_address),
    .read_data_valid (read_data_valid)
  );

  for (genvar port = 0; port < PORTS; port++) begin : gen_egress
    esw_egress #(.PORT(port)) u_egress (
      .clock              (core_clock),
      .reset_n            (core_reset_n),
      .dequeue_request    (dequeue_request[port]),
      .dequeue_valid      (dequeue_valid[port]),
      .dequeue_first_cell (dequeue_first_cell),
      .dequeue_bytes      (dequeue_bytes),
      .link_read_request  (link_read_request[port]),
      .link_read_cell     (link_read_cell[port]),
      .link_read_grant    (link_read_grant[port]),
      .link_read_valid    (link_read_valid[port]),
      .link_read_next     (link_read_next),
      .read_request       (read_request[port]),
      .read_address       (read_address[port]),
      .read_grant         (read_grant[port]),
      .read_data_valid    (read_data_valid[port]),
      .read_data          (buffer_read_data),
      .release_request    (release_request[port]),
      .release_grant      (release_grant[port]),
      .release_first_cell (release_first_cell[port]),
      .release_cells      (release_cells[port]),
      .tx_valid           (tx_valid[port]),
      .tx_word            (tx_word[port]),
      .tx_ready           (tx_ready[port]),
      .tx_hold            (tx_hold[port]),
      .count_tx_frame     (count_tx_frame[port])
    );
  end

  // COUNTERS
  esw_counters u_counters (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .count_rx_frame   (count_rx_frame),
    .count_rx_discard (count_rx_discard),
    .count_tx_frame   (count_tx_frame),
    .count_tx_drop    (count_tx_drop),
    .read_index       (counter_index),
    .read_value       (counter_value),
    .scan_en          (scan_en)
  );

  // SLEEP AND WAKE
  logic [MACS-1:0]      pending;
  logic [MACS-1:0]      sleep_command;
  logic [PORTS-1:0]     long_filter;
  logic [7:0][7:0]      wake_map;
  logic [MACS-1:0]      requesting;
  logic [MACS-1:0]      sleeping;
  logic [MACS-1:0]      sleep_fail_event;
  logic [MACS-1:0]      sleep_entered_event;
  logic [7:0]           wake_event;

  esw_queue_status u_queue_status (
    .core_clock    (core_clock),
    .core_reset_n  (core_reset_n),
    .queue_busy    (queue_busy[MACS-1:0]),
    .enqueue_event (enqueue_event[MACS-1:0]),
    .aon_clock     (aon_clock),
    .aon_reset_n   (aon_reset_n),
    .pending       (pending)
  );

  esw_sleep_wake u_sleep_wake (
    .clock            (aon_clock),
    .reset_n          (aon_reset_n),
    .phy_sleep_req    (phy_sleep_req),
    .phy_sleep_abort  (phy_sleep_abort),
    .phy_wake_fwd     (phy_wake_fwd),
    .phy_lps_rx       (phy_lps_rx),
    .phy_sleep        (phy_sleep),
    .phy_wake         (phy_wake),
    .wake_in          (wake_in),
    .wake_out         (wake_out),
    .pending          (pending),
    .sleep_command    (sleep_command),
    .long_filter      (long_filter),
    .wake_map         (wake_map),
    .requesting       (requesting),
    .sleeping         (sleeping),
    .sleep_fail_event    (sleep_fail_event),
    .sleep_entered_event (sleep_entered_event),
    .wake_event          (wake_event)
  );

  // Admission follows the supervisors' SLEEP state rather than the phy_sleep pins, which a PHY may raise outside a
  // request window or during an aon reset.
  esw_sync #(.WIDTH(MACS)) u_phy_sleep_sync (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (sleeping),
    .q       (phy_asleep)
  );

  // REGISTER ACCESS
  logic        bus_request;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_write_enable;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic [1:0]  bus_response;
  logic        bridge_request;
  logic        bridge_write;
  logic [3:0]  bridge_select;
  logic [7:0]  bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [14:0] bridge_read_data;
  logic        aon_in_reset;
  logic [6:0]  sleep_fail_set;
  logic [6:0]  sleep_entered_set;
  logic [7:0]  wake_set;

  esw_axi_slave u_axi_slave (
    .clock            (axi_clock),
    .reset_n          (axi_reset_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_write_enable (bus_write_enable),
    .bus_acknowledge  (bus_acknowledge),
    .bus_read_data    (bus_read_data),
    .bus_response     (bus_response)
  );

  esw_registers u_registers (
    .clock                (axi_clock),
    .reset_n              (axi_reset_n),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_write_enable     (bus_write_enable),
    .bus_acknowledge      (bus_acknowledge),
    .bus_read_data        (bus_read_data),
    .bus_response         (bus_response),
    .irq                  (irq),
    .rx_enable            (rx_enable),
    .tx_enable            (tx_enable),
    .default_high         (default_high),
    .learn_enable         (learn_enable),
    .aging_enable         (aging_enable),
    .aging_period         (aging_period),
    .table_command_toggle (table_command_toggle),
    .table_mac            (table_mac),
    .table_port           (table_port),
    .table_static         (table_static),
    .table_valid          (table_valid),
    .table_done_toggle    (table_done_toggle),
    .clearing             (table_clearing),
    .free_cells           (free_cells),
    .free_descriptors     (free_descriptors),
    .core_reset_n         (core_reset_n),
    .read_index           (counter_index),
    .read_value           (counter_value),
    .bridge_request       (bridge_request),
    .bridge_write         (bridge_write),
    .bridge_select        (bridge_select),
    .bridge_write_data    (bridge_write_data),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_error         (bridge_error),
    .bridge_read_data     (bridge_read_data),
    .aon_in_reset         (aon_in_reset),
    .sleep_fail_set       (sleep_fail_set),
    .sleep_entered_set    (sleep_entered_set),
    .wake_set             (wake_set)
  );

  esw_aon_bridge u_aon_bridge (
    .axi_clock           (axi_clock),
    .axi_reset_n         (axi_reset_n),
    .access_request      (bridge_request),
    .access_write        (bridge_write),
    .access_select       (bridge_select),
    .access_write_data   (bridge_write_data),
    .access_acknowledge  (bridge_acknowledge),
    .access_error        (bridge_error),
    .access_read_data    (bridge_read_data),
    .aon_in_reset        (aon_in_reset),
    .sleep_fail_set      (sleep_fail_set),
    .sleep_entered_set   (sleep_entered_set),
    .wake_set            (wake_set),
    .aon_clock           (aon_clock),
    .aon_reset_n         (aon_reset_n),
    .sleep_command       (sleep_command),
    .long_filter         (long_filter),
    .wake_map            (wake_map),
    .requesting          (requesting),
    .sleeping            (sleeping),
    .sleep_fail_event    (sleep_fail_event),
    .sleep_entered_event (sleep_entered_event),
    .wake_event          (wake_event)
  );

endmodule
