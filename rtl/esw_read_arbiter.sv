// Round-robin arbiter for the buffer read port.
module esw_read_arbiter (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [7:0]      request,
  input  logic [7:0][10:0] address,
  output logic [7:0]      grant,
  output logic            read_enable,
  output logic [10:0]     read_address,
  output logic [7:0]      read_data_valid
);

  logic [7:0] granted_delay;            // grant of the previous cycle

  // GRANT
  esw_round_robin #(.WIDTH(8)) arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (request),
    .enable  (1'b1),
    .grant   (grant)
  );

  // ADDRESS STEERING
  always_comb begin
    read_enable = |grant;
    read_address = '0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        read_address = read_address | address[p];
      end
    end
  end

  // DATA VALID AT T+2
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      granted_delay <= '0;
      read_data_valid <= '0;
    end else begin
      granted_delay <= grant;
      read_data_valid <= granted_delay;
    end
  end

endmodule
