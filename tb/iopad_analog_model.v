// Gate-level model of the kit's analog pad, which carries a supply here and no logic signal.
`timescale 1ns/1ps
module sg13g2_IOPadAnalog (iovdd, iovss, vdd, vss, pad, padres);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  inout pad;
  inout padres;
endmodule
