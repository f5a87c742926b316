// One 512x32 two-port SRAM macro with a registered read port.
module esw_sram_512x32 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] macro_data;
  logic        macro_clock;

  // MACRO CLOCK GATE
  // The macro's clock pins draw the same energy whether it is selected or not, so both ports are clocked only in a
  // cycle that reads or writes it. One gate serves both ports: the macro compares a read against the write of the
  // same cycle by the state that each port registered at its last clock. In test mode the clock runs, with both
  // chip selects off, so the macro pins stay timed in shift.
  esw_clock_gate u_macro_clock_gate (
    .clock       (clock),
    .enable      (write_enable || read_enable),
    .test_enable (test_mode),
    .gated_clock (macro_clock)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (macro_clock),
    .csb0   (!write_enable || test_mode),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (macro_clock),
    .csb1   (!read_enable || test_mode),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // READ DATA REGISTER
  // These flops have no reset: the wrapper has no reset pin, and read_pending is defined one cycle after the clock starts.
  always_ff @(posedge clock) begin
    read_pending <= read_enable && !test_mode;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
