// Input pad on the kit's plain input cell.
module pad_in (
  input  wire  pad,
  output logic core
);

  // The cell's pad pin is an inout. A local net keeps simulators from treating it as a driver of the input.
  wire pad_net;

  assign pad_net = pad;

  // Supply pins are joined by the pad ring abutment, not in RTL.
  (* keep *) sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (core)
  );

endmodule
