// Register file on the AXI clock: configuration, status, interrupts, counter and aon access.
module esw_registers (
  input  logic        clock,
  input  logic        reset_n,
  // REGISTER BUS
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [11:0] bus_address,
  input  logic [31:0] bus_write_data,
  input  logic        bus_write_enable,
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,
  output logic [1:0]  bus_response,
  output logic        irq,
  // CORE CONFIGURATION AND STATUS
  output logic [7:0]  rx_enable,
  output logic [7:0]  tx_enable,
  output logic [7:0]  default_high,
  output logic        learn_enable,
  output logic        aging_enable,
  output logic [15:0] aging_period,
  output logic        table_command_toggle,
  output logic [47:0] table_mac,
  output logic [2:0]  table_port,
  output logic        table_static,
  output logic        table_valid,
  input  logic        table_done_toggle,
  input  logic        clearing,
  input  logic [7:0]  free_cells,
  input  logic [7:0]  free_descriptors,
  input  logic        core_reset_n,
  output logic [4:0]  read_index,
  input  logic [31:0] read_value,
  // AON BRIDGE
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [3:0]  bridge_select,
  output logic [7:0]  bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [14:0] bridge_read_data,
  input  logic        aon_in_reset,
  input  logic [6:0]  sleep_fail_set,
  input  logic [6:0]  sleep_entered_set,
  input  logic [7:0]  wake_set
);

  localparam logic [31:0] ID_VALUE = 32'h4553_5701;
  localparam logic [31:0] PORT_ENABLE_RESET = 32'h0000_FFFF;
  localparam logic [31:0] LEARN_CONTROL_RESET = 32'h9C40_0003;
  localparam logic [31:0] IRQ_BITS = 32'h00FF_7F7F;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // CORE RESET STATUS
  logic core_reset_seen;
  logic core_in_reset;

  esw_sync core_reset_status_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (core_reset_n),
    .q       (core_reset_seen)
  );

  assign core_in_reset = !core_reset_seen;

  // ADDRESS DECODE
  logic [9:0] word_address;
  logic       select_id;
  logic       select_status;
  logic       select_irq_status;
  logic       select_irq_enable;
  logic       select_port_enable;
  logic       select_port_priority;
  logic       select_learn_control;
  logic       select_mac_low;
  logic       select_mac_high;
  logic       select_table_command;
  logic       select_counter;
  logic       select_aon;
  logic       select_axi;
  logic       write_now;

  assign word_address = bus_address[11:2];
  assign select_id = word_address == 10'h000;
  assign select_status = word_address == 10'h001;
  assign select_irq_status = word_address == 10'h002;
  assign select_irq_enable = word_address == 10'h003;
  assign select_port_enable = word_address == 10'h004;
  assign select_port_priority = word_address == 10'h005;
  assign select_learn_control = word_address == 10'h006;
  assign select_mac_low = word_address == 10'h008;
  assign select_mac_high = word_address == 10'h009;
  assign select_table_command = word_address == 10'h00A;
  assign select_counter = word_address[9:5] == 5'b00010;
  assign select_aon = word_address == 10'h080 || word_address == 10'h081 || word_address[9:3] == 7'h11;
  assign select_axi = select_id || select_status || select_irq_status || select_irq_enable || select_port_enable
                   || select_port_priority || select_learn_control || select_mac_low || select_mac_high;
  assign write_now = bus_request && bus_write && bus_write_enable;

  // AXI-DOMAIN REGISTERS
  logic [31:0] port_enable;
  logic [7:0]  port_priority;
  logic [31:0] learn_control;
  logic [31:0] mac_low;
  logic [25:0] mac_high;
  logic [31:0] irq_status;
  logic [31:0] irq_enable;
  logic [31:0] irq_set;
  logic [31:0] irq_clear;
  logic        irq_test;

  assign irq_set = {8'd0, wake_set, 1'b0, sleep_entered_set, 1'b0, sleep_fail_set};
  assign irq_clear = write_now && select_irq_status ? bus_write_data & IRQ_BITS : '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_enable <= PORT_ENABLE_RESET;
      port_priority <= '0;
      learn_control <= LEARN_CONTROL_RESET;
      mac_low <= '0;
      mac_high <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq_test <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_now && select_port_enable) begin
        port_enable <= {16'd0, bus_write_data[15:0]};
      end
      if (write_now && select_port_priority) begin
        port_priority <= bus_write_data[7:0];
      end
      if (write_now && select_learn_control) begin
        learn_control <= {bus_write_data[31:16], 14'd0, bus_write_data[1:0]};
      end
      if (write_now && select_mac_low) begin
        mac_low <= bus_write_data;
      end
      if (write_now && select_mac_high) begin
        mac_high <= {bus_write_data[25:24], 5'd0, bus_write_data[18:0]};
      end
      if (write_now && select_irq_enable) begin
        irq_enable <= bus_write_data & IRQ_BITS;
        irq_test <= bus_write_data[31];
      end

      // A hardware event and a write-1-to-clear of the same bit in one cycle leave the bit set.
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable) || irq_test;
    end
  end

  assign rx_enable = port_enable[7:0];
  assign tx_enable = port_enable[15:8];
  assign default_high = port_priority;
  assign learn_enable = learn_control[0];
  assign aging_enable = learn_control[1];
  assign aging_period = learn_control[31:16];
  assign table_mac = {mac_high[15:0], mac_low};
  assign table_port = mac_high[18:16];
  assign table_static = mac_high[24];
  assign table_valid = mac_high[25];

  // TABLE COMMAND
  // The toggle is reset with the core domain, as the lookup's copy is. An axi reset alone would otherwise
  // flip it and the lookup would take that for a command.
  logic table_busy;

  assign table_busy = table_command_toggle != table_done_toggle;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_command_toggle <= 1'b0;
    end else if (write_now && select_table_command && bus_write_data[0] && !core_in_reset && !table_busy) begin
      table_command_toggle <= !table_command_toggle;
    end
  end

  // READ DATA
  logic [31:0] status_value;
  logic [31:0] axi_read_value;

  assign status_value = {8'd0, core_in_reset ? 8'd0 : free_descriptors, core_in_reset ? 8'd0 : free_cells,
                         4'd0, table_busy, clearing, aon_in_reset, core_in_reset};

  always_comb begin
    axi_read_value = '0;
    if (select_id) begin
      axi_read_value = ID_VALUE;
    end
    if (select_status) begin
      axi_read_value = status_value;
    end
    if (select_irq_status) begin
      axi_read_value = irq_status;
    end
    if (select_irq_enable) begin
      axi_read_value = {irq_test, irq_enable[30:0]};
    end
    if (select_port_enable) begin
      axi_read_value = port_enable;
    end
    if (select_port_priority) begin
      axi_read_value = {24'd0, port_priority};
    end
    if (select_learn_control) begin
      axi_read_value = learn_control;
    end
    if (select_mac_low) begin
      axi_read_value = mac_low;
    end
    if (select_mac_high) begin
      axi_read_value = {6'd0, mac_high};
    end
  end

  // ACCESS SEQUENCE
  // A counter read sets read_index and takes read_value two cycles later: one core cycle to select the
  // counter and one to add its pending carry.
  typedef enum logic [1:0] {
    IDLE,
    COUNTER_SELECT,
    COUNTER_SUM,
    BRIDGE_WAIT
  } state_t;

  state_t state;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      bus_acknowledge <= 1'b0;
      bus_read_data <= '0;
      bus_response <= OKAY;
      read_index <= '0;
      bridge_request <= 1'b0;
      bridge_write <= 1'b0;
      bridge_select <= '0;
      bridge_write_data <= '0;
    end else begin
      bus_acknowledge <= 1'b0;
      bridge_request <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_request) begin
            if (select_axi) begin
              bus_acknowledge <= 1'b1;
              bus_read_data <= bus_write ? '0 : axi_read_value;
              bus_response <= OKAY;
            end else if ((select_table_command || select_counter) && core_in_reset) begin
              bus_acknowledge <= 1'b1;
              bus_read_data <= '0;
              bus_response <= SLVERR;
            end else if (select_table_command) begin
              bus_acknowledge <= 1'b1;
              bus_read_data <= bus_write ? '0 : {31'd0, table_busy};
              bus_response <= OKAY;
            end else if (select_counter && bus_write) begin
              bus_acknowledge <= 1'b1;
              bus_read_data <= '0;
              bus_response <= OKAY;
            end else if (select_counter) begin
              read_index <= word_address[4:0];
              state <= COUNTER_SELECT;
            end else if (select_aon) begin
              bridge_request <= 1'b1;
              bridge_write <= bus_write && bus_write_enable;
              bridge_select <= word_address[3:0];
              bridge_write_data <= bus_write_data[7:0];
              state <= BRIDGE_WAIT;
            end else begin
              bus_acknowledge <= 1'b1;
              bus_read_data <= '0;
              bus_response <= DECERR;
            end
          end
        end
        COUNTER_SELECT: begin
          state <= COUNTER_SUM;
        end
        COUNTER_SUM: begin
          bus_acknowledge <= 1'b1;
          bus_read_data <= core_in_reset ? '0 : read_value;
          bus_response <= core_in_reset ? SLVERR : OKAY;
          state <= IDLE;
        end
        BRIDGE_WAIT: begin
          if (bridge_acknowledge) begin
            bus_acknowledge <= 1'b1;
            bus_read_data <= bus_write ? '0 : {17'd0, bridge_read_data};
            bus_response <= bridge_error ? SLVERR : OKAY;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
