`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sac_top dut (
    .clk(clk), .rst_n(1'b1), .pclk(1'b0), .presetn(1'b1), .tck(1'b0), .trst_n(1'b0),
    .lkp_valid(1'b0), .lkp_ready(), .lkp_sa(20'd0), .lkp_len(14'd0), .lkp_tag(12'd0),
    .db_valid(1'b0), .db_ready(), .db_sa(20'd0),
    .ctx_valid(), .ctx_ready(1'b0), .ctx_tag(), .ctx_sa(), .ctx_status(), .ctx_data(),
    .axi_arvalid(), .axi_arready(1'b0), .axi_arid(), .axi_araddr(), .axi_arlen(), .axi_arsize(), .axi_arburst(),
    .axi_rvalid(1'b0), .axi_rready(), .axi_rid(6'd0), .axi_rdata(256'd0), .axi_rresp(2'd0), .axi_rlast(1'b0),
    .axi_awvalid(), .axi_awready(1'b0), .axi_awid(), .axi_awaddr(), .axi_awlen(), .axi_awsize(), .axi_awburst(),
    .axi_wvalid(), .axi_wready(1'b0), .axi_wdata(), .axi_wstrb(), .axi_wlast(),
    .axi_bvalid(1'b0), .axi_bready(), .axi_bid(6'd0), .axi_bresp(2'd0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(), .apb_irq(),
    .jtag_tms(1'b1), .jtag_tdi(1'b0), .jtag_tdo(),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(1'b1), .scan_mode(1'b1)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    string table_path;
    int file;
    int rows;
    int listed;
    int inverted_value;
    int longest;
    int cycles;
    int value;
    int failed;

    // chain lengths from the netlist, a line "chain length inverted" for each
    if (!$value$plusargs("chain_table=%s", table_path))
      $fatal(1, "SCAN FAIL no +chain_table given");
    file = $fopen(table_path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot read %s", table_path);
    foreach (length[index])
      length[index] = 0;
    rows = 0;
    while ($fscanf(file, "%d %d %d", listed, value, inverted_value) == 3) begin
      if (listed < 0 || listed >= CHAINS || length[listed] != 0 || value < 1)
        $fatal(1, "SCAN FAIL bad row for chain %0d in %s", listed, table_path);
      length[listed] = value;
      inverted[listed] = inverted_value[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "SCAN FAIL %s gives %0d chains, expected %0d", table_path, rows, CHAINS);
    longest = 0;
    foreach (length[index])
      if (length[index] > longest)
        longest = length[index];
    cycles = longest + MARGIN;

    // a random pattern for each chain
    void'($urandom(32'h5CA1));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = $urandom_range(0, 1);
    end

    // shift
    // scan_in changes and scan_out is read while clk is low, when the lockup latches at the
    // chain ends are open, so bit n reaches scan_out in the cycle n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 10);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD * 3 / 10);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (unknown[chain] <= 3)
              $display("chain %0d: scan_out is %b in cycle %0d", chain, scan_out[chain], cycle);
          end
          else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("chain %0d: scan_out is %b in cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       pattern[chain][cycle - length[chain]] ^ inverted[chain]);
          end
        end
      end
      #(PERIOD / 10);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d wrong, %0d unknown", chain, length[chain],
               checked[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] > 0 || unknown[chain] > 0 || checked[chain] < MARGIN)
        failed++;
    end
    if (failed > 0)
      $fatal(1, "SCAN FAIL %0d of %0d chains do not shift", failed, CHAINS);
    $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
