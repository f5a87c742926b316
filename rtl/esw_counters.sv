// Port frame counters, four per port, with a registered read port.
module esw_counters (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [7:0]  count_rx_frame,
  input  logic [7:0]  count_rx_discard,
  input  logic [7:0]  count_tx_frame,
  input  logic [7:0]  count_tx_drop,
  input  logic [4:0]  read_index,
  output logic [31:0] read_value,
  input  logic        scan_en = 1'b0   // left open where the block is used without scan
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
      carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        carry[i] <= event_q[i] && (&low[i]);
      end
    end
  end

  // COUNTER HALVES
  // Each half has its own clock gate: the low half is clocked only on its event, the high half only on its carry.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic low_clock;
    logic high_clock;

    esw_clock_gate low_gate (
      .clock       (clock),
      .enable      (event_q[i]),
      .test_enable (scan_en),
      .gated_clock (low_clock)
    );

    esw_clock_gate high_gate (
      .clock       (clock),
      .enable      (carry[i]),
      .test_enable (scan_en),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock or negedge reset_n) begin
      if (!reset_n) begin
        low[i] <= '0;
      end else begin
        low[i] <= low[i] + 16'd1;
      end
    end

    always_ff @(posedge high_clock or negedge reset_n) begin
      if (!reset_n) begin
        high[i] <= '0;
      end else begin
        high[i] <= high[i] + 16'd1;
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
