// I/O ground pad

module pad_iovss;

  // Supply pins are left out here, because the flow joins them to the pad ring.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
