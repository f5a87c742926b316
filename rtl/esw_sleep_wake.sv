// Sleep supervisors, wake filters and wake forwarding on the always-on clock.
module esw_sleep_wake (
  input  logic            clock,
  input  logic            reset_n,
  output logic [6:0]      phy_sleep_req,
  output logic [6:0]      phy_sleep_abort,
  output logic [6:0]      phy_wake_fwd,
  input  logic [6:0]      phy_lps_rx,
  input  logic [6:0]      phy_sleep,
  input  logic [6:0]      phy_wake,
  input  logic            wake_in,
  output logic            wake_out,
  input  logic [6:0]      pending,
  input  logic [6:0]      sleep_command,
  input  logic [7:0]      long_filter,
  input  logic [7:0][7:0] wake_map,           // [source][target], target 7 is wake_out
  output logic [6:0]      requesting,
  output logic [6:0]      sleeping,
  output logic [6:0]      sleep_fail_event,
  output logic [6:0]      sleep_entered_event,
  output logic [7:0]      wake_event
);

  // SLEEP SUPERVISORS
  for (genvar i = 0; i < 7; i++) begin : supervisor
    esw_sleep_supervisor u_supervisor (
      .clock               (clock),
      .reset_n             (reset_n),
      .phy_lps_rx          (phy_lps_rx[i]),
      .phy_sleep           (phy_sleep[i]),
      .pending             (pending[i]),
      .sleep_command       (sleep_command[i]),
      .phy_sleep_req       (phy_sleep_req[i]),
      .phy_sleep_abort     (phy_sleep_abort[i]),
      .requesting          (requesting[i]),
      .sleeping            (sleeping[i]),
      .sleep_fail_event    (sleep_fail_event[i]),
      .sleep_entered_event (sleep_entered_event[i])
    );
  end

  // WAKE FILTERS
  logic [7:0] wake_source;

  assign wake_source = {wake_in, phy_wake};

  for (genvar s = 0; s < 8; s++) begin : filter
    esw_wake_filter u_filter (
      .clock       (clock),
      .reset_n     (reset_n),
      .wake        (wake_source[s]),
      .long_filter (long_filter[s]),
      .accepted    (wake_event[s])
    );
  end

  // FORWARDING
  logic [7:0] trigger;
  logic [7:0] forward;

  always_comb begin
    trigger = '0;
    for (int s = 0; s < 8; s++) begin
      if (wake_event[s]) begin
        trigger = trigger | wake_map[s];
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : pulse
    esw_wake_pulse u_pulse (
      .clock   (clock),
      .reset_n (reset_n),
      .trigger (trigger[t]),
      .pulse   (forward[t])
    );
  end

  assign phy_wake_fwd = forward[6:0];
  assign wake_out = forward[7];

endmodule
