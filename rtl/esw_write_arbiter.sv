// Round-robin choice of one buffer write per cycle among the eight ingress ports.
module esw_write_arbiter (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [7:0]       request,
  input  logic [7:0][10:0] address,
  input  logic [7:0][63:0] data,
  output logic [7:0]       grant,
  output logic             write_enable,
  output logic [10:0]      write_address,
  output logic [63:0]      write_data
);

  logic [7:0] priority_mask;   // ports after the last one granted
  logic [7:0] masked_request;
  logic [7:0] first_masked;
  logic [7:0] first_any;

  // GRANT
  assign masked_request = request & priority_mask;
  assign first_masked = masked_request & (~masked_request + 8'd1);
  assign first_any = request & (~request + 8'd1);
  assign grant = (masked_request != 8'd0) ? first_masked : first_any;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      priority_mask <= 8'hFF;
    end else if (grant != 8'd0) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

  // WRITE STEERING
  always_comb begin
    write_address = 11'd0;
    write_data = 64'd0;
    for (int p = 0; p < 8; p++) begin
      write_address = write_address | (address[p] & {11{grant[p]}});
      write_data = write_data | (data[p] & {64{grant[p]}});
    end
  end

  assign write_enable = request != 8'd0;

endmodule
