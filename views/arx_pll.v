(* blackbox *)
module arx_pll (REF, EN, LOCK, CLK, VDDA, VSSA);
  input REF;
  input EN;
  output LOCK;
  output CLK;
  inout VDDA;
  inout VSSA;
endmodule
