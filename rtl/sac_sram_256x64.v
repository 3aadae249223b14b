module sac_sram_256x64 (
  input clk,
  input ce,
  input we,
  input [7:0] addr,
  input [63:0] wdata,
  output [63:0] rdata,
  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_cmp,
  input bist_exp,
  output bist_fail
);

  // bist input register
  reg active_q;
  reg ce_q;
  reg we_q;
  reg [7:0] addr_q;
  reg data_q;
  reg cmp_q;
  reg exp_q;

  always @(posedge clk) begin
    active_q <= bist_active;
    ce_q <= bist_ce;
    we_q <= bist_we;
    addr_q <= bist_addr;
    data_q <= bist_data;
    cmp_q <= bist_cmp;
    exp_q <= bist_exp;
  end

  // macro port select
  wire macro_ce = active_q ? ce_q : ce;
  wire macro_we = active_q ? we_q : we;
  wire [7:0] macro_addr = active_q ? addr_q : addr;
  wire [63:0] macro_wdata = active_q ? {64{data_q}} : wdata;
  wire [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  assign rdata = macro_rdata;

  // read compare
  reg check_q;
  reg check_exp_q;
  reg fail_q;

  always @(posedge clk) begin
    check_q <= active_q & ce_q & ~we_q & cmp_q;
    check_exp_q <= exp_q;
    fail_q <= check_q & (macro_rdata != {64{check_exp_q}});
  end

  assign bist_fail = fail_q;

endmodule
