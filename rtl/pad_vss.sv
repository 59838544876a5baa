// Core ground pad

module pad_vss;

  // Supply pins are left out here, because the flow joins them to the pad ring.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVss u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
