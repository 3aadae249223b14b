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

  // the tester drives the reset pin directly in scan mode
  assign rst_out = scan_mode ? ~rst_n_in : stage_second;

endmodule
