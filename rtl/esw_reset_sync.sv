// Domain reset synchronized in both directions, bypassed in test mode.
module esw_reset_sync (
  input  logic clock,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  // The stages have no reset of their own, so that assertion as well as release lands on a clock edge.
  always_ff @(posedge clock) begin
    stage <= {stage[0], raw_reset_n};
  end

  assign reset_n = test_mode ? raw_reset_n : stage[1];

endmodule
