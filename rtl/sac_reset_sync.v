module sac_reset_sync (
  input clk,
  input rst_n_in,
  input scan_mode,
  output rst_out
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    stage_first <= ~rst_n_in;
    stage_second <= stage_first;
  end

  // scan bypass
  // the tester drives the reset pin directly in scan mode. the bypass is a kit cell,
  // so that case analysis on scan_mode cuts the arc from rst_n_in in functional modes.
  wire scan_mode_n;
  wire rst_in = ~rst_n_in;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(stage_second),
    .A2(scan_mode_n),
    .B1(rst_in),
    .B2(scan_mode),
    .Y(rst_out)
  );

endmodule
