// CLOCK GATE
// The Liberty view gives the clock gate no function, so it is written here: a latch that is
// open while CLK is low holds GATE or SCE, and the clock passes while it holds a one.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// ANALOG AND BOND PADS
// Neither drives a logic net, so their pins are inputs here: Verilator does not accept an
// inout pin on a net that a chip input port drives.
module sg13g2_IOPadAnalog (
  input pad,
  input padres
);
endmodule

module bondpad_70x70 (
  input pad
);
endmodule
