`timescale 1ns/1ps

module reset_tb;

  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic presetn;
  logic trst_n;

  always #0.5 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 pclk = !pclk;
  end

  initial begin
    #3.7;
    forever #10.0 tck = !tck;
  end

  logic lkp_ready;
  logic db_ready;
  logic ctx_valid;
  logic [11:0] ctx_tag;
  logic [19:0] ctx_sa;
  logic [2:0] ctx_status;
  logic axi_arvalid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic axi_awvalid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic jtag_tdo;

  // inputs idle: no request, no response, subordinate ready, TAP held in Test-Logic-Reset
  sac_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .lkp_valid(1'b0), .lkp_ready(lkp_ready), .lkp_sa(20'd0), .lkp_len(14'd0), .lkp_tag(12'd0),
    .db_valid(1'b0), .db_ready(db_ready), .db_sa(20'd0),
    .ctx_valid(ctx_valid), .ctx_ready(1'b1), .ctx_tag(ctx_tag), .ctx_sa(ctx_sa), .ctx_status(ctx_status),
    .ctx_data(),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1), .axi_arid(), .axi_araddr(), .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0), .axi_rready(axi_rready), .axi_rid(6'd0), .axi_rdata(256'd0), .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_awvalid(axi_awvalid), .axi_awready(1'b1), .axi_awid(), .axi_awaddr(), .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(1'b1), .axi_wdata(), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0), .axi_bready(axi_bready), .axi_bid(6'd0), .axi_bresp(2'd0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .jtag_tms(1'b1), .jtag_tdi(1'b0), .jtag_tdo(jtag_tdo),
    .scan_in(16'd0), .scan_out(), .scan_en(1'b0), .scan_mode(1'b0)
  );

  // control outputs
  // Handshakes, interrupt, error and TDO must be known from the end of each domain's reset,
  // and so must the AXI attributes, which are constants. ctx_status is a payload of ctx_valid
  // and is checked only while ctx_valid is high. Payloads (ctx_tag, ctx_sa, ctx_data, AXI IDs,
  // addresses and data, apb_prdata) and scan_out, which has no meaning outside scan modes,
  // are left out.
  localparam int CLK_OUTPUTS = 16;
  localparam int PCLK_OUTPUTS = 3;
  localparam string CLK_NAMES [CLK_OUTPUTS] = '{
    "lkp_ready", "db_ready", "ctx_valid", "axi_arvalid", "axi_arlen", "axi_arsize", "axi_arburst",
    "axi_rready", "axi_awvalid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wvalid", "axi_wstrb",
    "axi_wlast", "axi_bready"};
  localparam string PCLK_NAMES [PCLK_OUTPUTS] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  function automatic bit known(input logic [31:0] value);
    return !$isunknown(value);
  endfunction

  logic [31:0] clk_values [CLK_OUTPUTS];
  logic [31:0] pclk_values [PCLK_OUTPUTS];

  always_comb begin
    clk_values = '{32'(lkp_ready), 32'(db_ready), 32'(ctx_valid), 32'(axi_arvalid), 32'(axi_arlen),
                   32'(axi_arsize), 32'(axi_arburst), 32'(axi_rready), 32'(axi_awvalid), 32'(axi_awlen),
                   32'(axi_awsize), 32'(axi_awburst), 32'(axi_wvalid), axi_wstrb, 32'(axi_wlast),
                   32'(axi_bready)};
    pclk_values = '{32'(apb_pready), 32'(apb_pslverr), 32'(apb_irq)};
  end

  bit check_clk = 0;
  bit check_pclk = 0;
  bit check_tck = 0;
  int samples = 0;
  int faults = 0;

  task automatic fault(input string name, input logic [31:0] value);
    faults++;
    if (faults <= 20)
      $display("unknown %s = %h at %0.1f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (check_clk) begin
      samples++;
      foreach (clk_values[index])
        if (!known(clk_values[index]))
          fault(CLK_NAMES[index], clk_values[index]);
      if (ctx_valid === 1'b1 && !known(32'(ctx_status)))
        fault("ctx_status", 32'(ctx_status));
    end
    if (check_pclk)
      foreach (pclk_values[index])
        if (!known(pclk_values[index]))
          fault(PCLK_NAMES[index], pclk_values[index]);
    if (check_tck && !known(32'(jtag_tdo)))
      fault("jtag_tdo", 32'(jtag_tdo));
  end

  // idle values that the interface gives
  task automatic check_idle(input string when);
    logic [31:0] expected [CLK_OUTPUTS];
    logic [31:0] mask [CLK_OUTPUTS];
    #0.25;
    expected = '{0, 1, 0, 0, 1, 5, 1, 0, 0, 1, 5, 1, 0, 32'hFFFF_FFFF, 0, 0};
    mask = '{1, 1, 1, 1, 8'hFF, 7, 3, 0, 1, 8'hFF, 7, 3, 1, 32'hFFFF_FFFF, 0, 0};
    foreach (clk_values[index])
      if ((clk_values[index] & mask[index]) !== expected[index]) begin
        faults++;
        $display("%s: %s = %h, expected %h", when, CLK_NAMES[index], clk_values[index], expected[index]);
      end
    if (apb_irq !== 1'b0 || jtag_tdo !== 1'b0) begin
      faults++;
      $display("%s: apb_irq %b and jtag_tdo %b, expected 0", when, apb_irq, jtag_tdo);
    end
  endtask

  // resets as the integration notes give them, then idle, then rst_n alone
  // The resets start unknown, as at power-on, so that their fall is an edge for the
  // asynchronous reset of the TAP.
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #1.9;
    check_tck = 1;
    #40.0;
    trst_n = 1'b1;
    repeat (6) @(posedge pclk);
    check_pclk = 1;
    #0.3;
    presetn = 1'b1;
    repeat (12) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    check_clk = 1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    check_idle("idle after the resets");

    #0.37;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    check_idle("idle after rst_n alone");

    if (samples < IDLE_CYCLES)
      $fatal(1, "RESET FAIL only %0d samples", samples);
    if (faults > 0)
      $fatal(1, "RESET FAIL %0d unknown control output samples or wrong idle values after reset", faults);
    $display("RESET PASS %0d control outputs known in %0d clk cycles after reset",
             CLK_OUTPUTS + PCLK_OUTPUTS + 2, samples);
    $finish;
  end

endmodule
