// Per-port pending flags carried from the core clock to the always-on clock.
module esw_queue_status (
  input  logic       core_clock,
  input  logic       core_reset_n,
  input  logic [6:0] queue_busy,
  input  logic [6:0] enqueue_event,
  input  logic       aon_clock,
  input  logic       aon_reset_n,
  output logic [6:0] pending
);

  logic [6:0] request;         // sticky pending flag, also the handshake request
  logic [6:0] again;           // enqueue seen while the previous request was still being released
  logic [6:0] acknowledge;

  // CORE SIDE
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= '0;
      again <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (request[i]) begin
          request[i] <= !(acknowledge[i] && !queue_busy[i] && !enqueue_event[i]);
        end else begin
          request[i] <= (enqueue_event[i] || again[i]) && !acknowledge[i];
        end
        again[i] <= !request[i] && acknowledge[i] && (enqueue_event[i] || again[i]);
      end
    end
  end

  esw_sync #(.WIDTH(7)) acknowledge_sync (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (pending),
    .q       (acknowledge)
  );

  // AON SIDE
  // The synchronized request is the pending flag and also the acknowledge sent back.
  esw_sync #(.WIDTH(7)) request_sync (
    .clock   (aon_clock),
    .reset_n (aon_reset_n),
    .d       (request),
    .q       (pending)
  );

endmodule
