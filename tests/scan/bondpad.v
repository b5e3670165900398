// Bond pad of the pad ring, which is metal alone and does nothing in simulation.
module bondpad_70x70 (pad);
  inout pad;
endmodule
