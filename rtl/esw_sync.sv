// Two-flop synchronizer for independent levels, Gray pointers and handshake signals.
module esw_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;      // may go metastable

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
