// Register accesses and events between the AXI clock and the always-on clock.
module esw_aon_bridge (
  // AXI SIDE
  input  logic            axi_clock,
  input  logic            axi_reset_n,
  input  logic            access_request,      // one-cycle pulse
  input  logic            access_write,
  input  logic [3:0]      access_select,       // 0 SLEEP_REQUEST, 1 WAKE_FILTER_LONG, 8 + s WAKE_MAP s
  input  logic [7:0]      access_write_data,
  output logic            access_acknowledge,  // one-cycle pulse
  output logic            access_error,
  output logic [14:0]     access_read_data,
  output logic            aon_in_reset,
  output logic [6:0]      sleep_fail_set,      // one-cycle pulses
  output logic [6:0]      sleep_entered_set,
  output logic [7:0]      wake_set,
  // AON SIDE
  input  logic            aon_clock,
  input  logic            aon_reset_n,
  output logic [6:0]      sleep_command,
  output logic [7:0]      long_filter,
  output logic [7:0][7:0] wake_map,
  input  logic [6:0]      requesting,
  input  logic [6:0]      sleeping,
  input  logic [6:0]      sleep_fail_event,
  input  logic [6:0]      sleep_entered_event,
  input  logic [7:0]      wake_event
);

  localparam logic [7:0] WAKE_MAP_RESET = 8'h80;
  localparam int EVENTS = 22;

  // Handshake lines between the two sides.
  logic              link_reset_request;    // axi
  logic              link_reset_ack;        // aon
  logic              op_request;            // axi
  logic              op_acknowledge;        // aon
  logic              op_write;              // axi, held while op_request
  logic [3:0]        op_select;             // axi, held while op_request
  logic [7:0]        op_data;               // axi, held while op_request
  logic [14:0]       op_read_data;          // aon, held while op_acknowledge
  logic              event_request;         // aon
  logic              event_acknowledge;     // axi
  logic [EVENTS-1:0] event_data;            // aon, held while event_request

  // AXI SIDE: SYNCHRONIZERS
  logic link_ack_seen;
  logic op_ack_seen;
  logic event_request_seen;
  logic aon_reset_seen;

  esw_sync #(.WIDTH(3)) axi_handshake_sync (
    .clock   (axi_clock),
    .reset_n (axi_reset_n),
    .d       ({link_reset_ack, op_acknowledge, event_request}),
    .q       ({link_ack_seen, op_ack_seen, event_request_seen})
  );

  // Starts at "out of reset" so that an access in the first cycles after an axi reset is held, not refused.
  esw_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) aon_reset_status_sync (
    .clock   (axi_clock),
    .reset_n (axi_reset_n),
    .d       (aon_reset_n),
    .q       (aon_reset_seen)
  );

  assign aon_in_reset = !aon_reset_seen;

  // AXI SIDE: LINK AFTER RESET
  // The request resets to 1 and stays until the aon side answers, so even a reset far shorter than an aon
  // cycle clears the aon half of every handshake before an access is let through.
  typedef enum logic [1:0] {
    LINK_REQUEST,
    LINK_RELEASE,
    LINK_UP
  } link_state_t;

  link_state_t link_state;
  logic        link_up;

  assign link_up = link_state == LINK_UP;

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      link_state <= LINK_REQUEST;
      link_reset_request <= 1'b1;
    end else begin
      case (link_state)
        LINK_REQUEST: begin
          if (link_ack_seen) begin
            link_reset_request <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        LINK_RELEASE: begin
          if (!link_ack_seen) begin
            link_state <= LINK_UP;
          end
        end
        default: begin
          link_state <= LINK_UP;
        end
      endcase
    end
  end

  // AXI SIDE: ACCESSES
  logic op_pending;

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      op_pending <= 1'b0;
      op_request <= 1'b0;
      op_write <= 1'b0;
      op_select <= '0;
      op_data <= '0;
      access_acknowledge <= 1'b0;
      access_error <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_acknowledge <= 1'b0;
      if (access_request) begin
        op_pending <= 1'b1;
        op_write <= access_write;
        op_select <= access_select;
        op_data <= access_write_data;
      end else if (op_pending) begin
        if (aon_in_reset) begin
          access_acknowledge <= 1'b1;
          access_error <= 1'b1;
          access_read_data <= '0;
          op_request <= 1'b0;
          op_pending <= 1'b0;
        end else if (!op_request && link_up && !op_ack_seen) begin
          op_request <= 1'b1;
        end else if (op_request && op_ack_seen) begin
          access_acknowledge <= 1'b1;
          access_error <= 1'b0;
          access_read_data <= op_read_data;
          op_request <= 1'b0;
          op_pending <= 1'b0;
        end
      end
    end
  end

  // AXI SIDE: EVENTS
  logic event_take;

  assign event_take = link_up && event_request_seen && !event_acknowledge;

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      event_acknowledge <= 1'b0;
      sleep_fail_set <= '0;
      sleep_entered_set <= '0;
      wake_set <= '0;
    end else begin
      event_acknowledge <= link_up && event_request_seen;
      sleep_fail_set <= event_take ? event_data[6:0] : '0;
      sleep_entered_set <= event_take ? event_data[13:7] : '0;
      wake_set <= event_take ? event_data[21:14] : '0;
    end
  end

  // AON SIDE: SYNCHRONIZERS
  logic link_reset_seen;
  logic op_request_seen;
  logic event_ack_seen;

  esw_sync #(.WIDTH(3)) aon_handshake_sync (
    .clock   (aon_clock),
    .reset_n (aon_reset_n),
    .d       ({link_reset_request, op_request, event_acknowledge}),
    .q       ({link_reset_seen, op_request_seen, event_ack_seen})
  );

  // AON SIDE: REGISTERS
  logic op_start;

  assign op_start = !link_reset_seen && op_request_seen && !op_acknowledge;

  always_ff @(posedge aon_clock or negedge aon_reset_n) begin
    if (!aon_reset_n) begin
      link_reset_ack <= 1'b0;
      op_acknowledge <= 1'b0;
      op_read_data <= '0;
      sleep_command <= '0;
      long_filter <= '0;
      for (int s = 0; s < 8; s++) begin
        wake_map[s] <= WAKE_MAP_RESET;
      end
    end else begin
      link_reset_ack <= link_reset_seen;
      op_acknowledge <= !link_reset_seen && op_request_seen;
      sleep_command <= '0;
      if (op_start) begin
        if (op_write) begin
          if (op_select[3]) begin
            wake_map[op_select[2:0]] <= op_data;
          end else if (op_select[0]) begin
            long_filter <= op_data;
          end else begin
            sleep_command <= op_data[6:0];
          end
        end
        if (op_select[3]) begin
          op_read_data <= {7'd0, wake_map[op_select[2:0]]};
        end else if (op_select[0]) begin
          op_read_data <= {7'd0, long_filter};
        end else begin
          op_read_data <= {sleeping, 1'b0, requesting};
        end
      end
    end
  end

  // AON SIDE: EVENTS
  logic [EVENTS-1:0] new_events;
  logic [EVENTS-1:0] event_pending;

  assign new_events = {wake_event, sleep_entered_event, sleep_fail_event};

  // Events seen while the axi side is in reset or relinking are dropped, as IRQ_STATUS is being cleared.
  always_ff @(posedge aon_clock or negedge aon_reset_n) begin
    if (!aon_reset_n) begin
      event_request <= 1'b0;
      event_data <= '0;
      event_pending <= '0;
    end else begin
      if (link_reset_seen) begin
        event_request <= 1'b0;
        event_pending <= '0;
      end else if (!event_request && !event_ack_seen && event_pending != '0) begin
        event_request <= 1'b1;
        event_data <= event_pending;
        event_pending <= new_events;
      end else begin
        event_pending <= event_pending | new_events;
        if (event_request && event_ack_seen) begin
          event_request <= 1'b0;
        end
      end
    end
  end

endmodule
