// Clock buffer on the kit cell, the source point of a generated clock.
module clock_buf (
  input  logic in,
  output logic out
);

  sg13g2_buf_4 u_cell (
    .A (in),
    .X (out)
  );

endmodule
