// Input pad

module pad_in (
  input  wire pad,
  output wire core
);

  // Supply pins are left out here, because the flow joins them to the pad ring.
  // The pad is kept even while nothing reads it, as scan_in is until scan insertion.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
