// Scan output multiplexer in front of one return data pad.
module cell_scan_out (
  input  logic func,
  input  logic scan_in,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_2 u_cell (
    .A0 (func),
    .A1 (scan_in),
    .S  (test_mode),
    .X  (out)
  );

endmodule
