// 16 mA output pad

module pad_out (
  input  wire core,
  output wire pad
);

  // Supply pins are left out here, because the flow joins them to the pad ring.
  // The pad is kept even while its input is constant, as scan_out is until scan insertion.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );
  /* verilator lint_on PINMISSING */

endmodule
