module sac_clock_mux (
  input clk_a,
  input clk_b,
  input select,
  output clk_out
);

  wire select_n;

  // select is static (a mode pin), so a plain and-or cell is glitch free here
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y(clk_out)
  );

endmodule
