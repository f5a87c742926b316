// Domain clock selector between the functional clock and the scan clock.
module esw_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  sky130_fd_sc_hd__mux2_2 mux_cell (
    .A0 (clock_functional),
    .A1 (clock_test),
    .S  (test_mode),
    .X  (clock_out)
  );

endmodule
