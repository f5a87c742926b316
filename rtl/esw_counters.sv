// Port frame counters, four per port, with a registered read port.
module esw_counters (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [7:0]  count_rx_frame,
  input  logic [7:0]  count_rx_discard,
  input  logic [7:0]  count_tx_frame,
  input  logic [7:0]  count_tx_drop,
  input  logic [4:0]  read_index,
  output logic [31:0] read_value
);

  localparam int COUNTERS = 32;

  logic [COUNTERS-1:0] event_q;
  logic [15:0]         low  [COUNTERS];
  logic [15:0]         high [COUNTERS];
  logic [COUNTERS-1:0] carry;          // low half wrapped, high half not yet incremented

  // EVENT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        event_q[4*p + 0] <= count_rx_frame[p];
        event_q[4*p + 1] <= count_rx_discard[p];
        event_q[4*p + 2] <= count_tx_frame[p];
        event_q[4*p + 3] <= count_tx_drop[p];
      end
    end
  end

  // SPLIT INCREMENT
  // The carry out of the low half is registered and added to the high half one cycle later, so neither
  // half needs more than a 16-bit increment in one core cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        low[i] <= '0;
        high[i] <= '0;
      end
      carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_q[i]) begin
          low[i] <= low[i] + 16'd1;
        end
        carry[i] <= event_q[i] && (&low[i]);
        if (carry[i]) begin
          high[i] <= high[i] + 16'd1;
        end
      end
    end
  end

  // READ PIPELINE
  // A snapshot of {high, carry, low} is one consistent value, so the pending carry is added on the way out.
  logic [15:0] read_low;
  logic [15:0] read_high;
  logic        read_carry;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_low <= '0;
      read_high <= '0;
      read_carry <= 1'b0;
      read_value <= '0;
    end else begin
      read_low <= low[read_index];
      read_high <= high[read_index];
      read_carry <= carry[read_index];
      read_value <= {read_high + 16'(read_carry), read_low};
    end
  end

endmodule
