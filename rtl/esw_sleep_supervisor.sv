// Sleep handshake supervisor for one PHY, on the always-on clock.
module esw_sleep_supervisor (
  input  logic clock,
  input  logic reset_n,
  input  logic phy_lps_rx,
  input  logic phy_sleep,
  input  logic pending,
  input  logic sleep_command,
  output logic phy_sleep_req,
  output logic phy_sleep_abort,
  output logic requesting,
  output logic sleeping,
  output logic sleep_fail_event,
  output logic sleep_entered_event
);

  localparam int ACK_CYCLES = 8000;
  localparam int REQUEST_CYCLES = 16000;
  localparam int ABORT_CYCLES = 100;

  typedef enum logic [2:0] {
    IDLE,
    ACK,
    REQUEST,
    SLEEP,
    ABORT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [13:0] timer;           // cycles left in the window, minus one
  logic [13:0] timer_next;
  logic        fail_next;
  logic        entered_next;

  // PIN SYNCHRONIZERS
  logic lps_synced;
  logic sleep_synced;
  logic lps_previous;
  logic lps_rise;

  esw_sync #(.WIDTH(2)) line_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       ({phy_lps_rx, phy_sleep}),
    .q       ({lps_synced, sleep_synced})
  );

  assign lps_rise = lps_synced && !lps_previous;

  // STATE TRANSITIONS
  // Pending frames are checked before window expiry and before the PHY's sleep report, so an abort wins.
  always_comb begin
    state_next = state;
    timer_next = timer == '0 ? '0 : timer - 14'd1;
    fail_next = 1'b0;
    entered_next = 1'b0;
    case (state)
      IDLE: begin
        if (sleep_command) begin
          state_next = REQUEST;
          timer_next = 14'(REQUEST_CYCLES - 1);
        end else if (lps_rise) begin
          state_next = ACK;
          timer_next = 14'(ACK_CYCLES - 1);
        end
      end
      ACK: begin
        if (pending) begin
          state_next = ABORT;
          timer_next = 14'(ABORT_CYCLES - 1);
          fail_next = 1'b1;
        end else if (timer == '0) begin
          state_next = REQUEST;
          timer_next = 14'(REQUEST_CYCLES - 1);
        end
      end
      REQUEST: begin
        if (pending) begin
          state_next = ABORT;
          timer_next = 14'(ABORT_CYCLES - 1);
          fail_next = 1'b1;
        end else if (sleep_synced) begin
          state_next = SLEEP;
          entered_next = 1'b1;
        end else if (timer == '0) begin
          state_next = IDLE;
          fail_next = 1'b1;
        end
      end
      SLEEP: begin
        if (!sleep_synced) begin
          state_next = IDLE;
        end
      end
      ABORT: begin
        if (timer == '0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE AND OUTPUT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      timer <= '0;
      lps_previous <= 1'b0;
      phy_sleep_req <= 1'b0;
      phy_sleep_abort <= 1'b0;
      requesting <= 1'b0;
      sleeping <= 1'b0;
      sleep_fail_event <= 1'b0;
      sleep_entered_event <= 1'b0;
    end else begin
      state <= state_next;
      timer <= timer_next;
      lps_previous <= lps_synced;
      phy_sleep_req <= state_next == REQUEST || state_next == SLEEP;
      phy_sleep_abort <= state_next == ABORT;
      requesting <= state_next == ACK || state_next == REQUEST;
      sleeping <= state_next == SLEEP;
      sleep_fail_event <= fail_next;
      sleep_entered_event <= entered_next;
    end
  end

  // The pin registers follow the state exactly.
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) phy_sleep_req == (state == REQUEST || state == SLEEP));
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(phy_sleep_req && phy_sleep_abort));

endmodule
