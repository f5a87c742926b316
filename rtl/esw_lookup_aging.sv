// Aging timer: asks for a visit of the next table entry every aging period x 256 cycles.
module esw_lookup_aging (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [15:0] period,
  output logic        visit_request,
  output logic [7:0]  visit_index,
  input  logic        visit_grant
);

  logic [7:0]  prescale;
  logic [15:0] period_count;   // ticks of 256 cycles, counted from 1

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prescale <= 8'd0;
      period_count <= 16'd1;
      visit_request <= 1'b0;
      visit_index <= 8'd0;
    end else begin
      if (enable) begin
        prescale <= prescale + 8'd1;
        if (prescale == 8'hFF) begin
          if (period_count >= period) begin
            period_count <= 16'd1;
            visit_request <= 1'b1;
          end else begin
            period_count <= period_count + 16'd1;
          end
        end
      end

      // grant
      if (visit_grant) begin
        visit_request <= 1'b0;
        visit_index <= visit_index + 8'd1;
      end
    end
  end

endmodule
