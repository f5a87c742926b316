// Round-robin arbiter with a combinational one-hot grant.
module esw_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;      // requests above the last grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] lowest;

  // PICK
  always_comb begin
    masked_request = request & priority_mask;
    candidates = (masked_request != '0) ? masked_request : request;
    lowest = candidates & (~candidates + 1'b1);
    grant = enable ? lowest : '0;
  end

  // POINTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
