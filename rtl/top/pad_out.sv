// Output pad on the kit's 16 mA driver cell.
module pad_out (
  input  logic core,
  output wire  pad
);

  // Supply pins are joined by the pad ring abutment, not in RTL
  (* keep *) sg13g2_IOPadOut16mA u_cell (
    .pad   (pad),
    .c2p   (core)
  );

endmodule
