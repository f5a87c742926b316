// Wake input filter for one source: accepts a run of consecutive high samples.
module esw_wake_filter (
  input  logic clock,
  input  logic reset_n,
  input  logic wake,
  input  logic long_filter,
  output logic accepted
);

  localparam int SHORT_SAMPLES = 25;
  localparam int LONG_SAMPLES = 10000;

  logic        wake_synced;
  logic [13:0] run_length;      // consecutive high samples so far
  logic        done;            // this pulse was already accepted
  logic [13:0] threshold;

  esw_sync wake_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (wake),
    .q       (wake_synced)
  );

  assign threshold = long_filter ? 14'(LONG_SAMPLES - 1) : 14'(SHORT_SAMPLES - 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_length <= '0;
      done <= 1'b0;
      accepted <= 1'b0;
    end else begin
      accepted <= 1'b0;
      if (!wake_synced) begin
        run_length <= '0;
        done <= 1'b0;
      end else if (!done) begin
        run_length <= run_length + 14'd1;
        if (run_length >= threshold) begin
          done <= 1'b1;
          accepted <= 1'b1;
        end
      end
    end
  end

endmodule
