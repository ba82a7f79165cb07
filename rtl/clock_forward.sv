module clock_forward (
  input  logic clk,
  output logic pin_clk
);

  sg13g2_inv_2 u_invert (
    .Y(pin_clk),
    .A(clk)
  );

endmodule
