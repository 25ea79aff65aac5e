// Clock select between the functional and the scan clock
module clock_mux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic y
);

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0(a),
    .A1(b),
    .S (sel),
    .X (y)
  );

endmodule
