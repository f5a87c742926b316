// Wake forwarding pulse for one target, restarted by every new trigger.
module esw_wake_pulse (
  input  logic clock,
  input  logic reset_n,
  input  logic trigger,
  output logic pulse
);

  localparam int PULSE_CYCLES = 50;

  logic [5:0] remaining;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
      pulse <= 1'b0;
    end else begin
      pulse <= trigger || remaining != '0;
      if (trigger) begin
        remaining <= 6'(PULSE_CYCLES - 1);
      end else if (remaining != '0) begin
        remaining <= remaining - 6'd1;
      end
    end
  end

endmodule
