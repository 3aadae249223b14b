`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;

  // one random load, then loads that give every cell of the design a code of its own
  localparam int CODE_BITS = 16;
  localparam int LOADS = 1 + CODE_BITS;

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

  // every scan cell, in the order of the chain description
  scan_cells cells ();

  bit stream [CHAINS][];
  bit held [CHAINS][];
  int window;
  int cycles;
  int checked [CHAINS];
  int wrong [CHAINS];
  int misplaced [CHAINS];
  int unknown [CHAINS];

  // the value that a load leaves in a cell
  function automatic bit wanted(int load, int chain, int position);
    int code;
    if (load == 0)
      return stream[chain][window - position] ^ cells.inverted[chain][position];
    code = chain * window + position - 1;
    return code[load - 1];
  endfunction

  task automatic report(int chain, ref int count, input string text);
    count++;
    if (count <= 3)
      $display("chain %0d: %s", chain, text);
  endtask

  // Each load fills one window of cycles and is read in the cycle after it: a cell at position
  // p then holds the bit shifted in p cycles earlier.
  task automatic read_cells(int load);
    logic value;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 1; position <= cells.length[chain]; position++) begin
        value = ~cells.qn[chain][position];
        checked[chain]++;
        held[chain][position] = value;
        if (value !== 1'b0 && value !== 1'b1)
          report(chain, unknown[chain], $sformatf("position %0d is %b after load %0d", position, value, load));
        else if (value !== wanted(load, chain, position))
          report(chain, misplaced[chain], $sformatf("position %0d holds %b after load %0d, the description expects %b",
                                                    position, value, load, wanted(load, chain, position)));
      end
  endtask

  // scan_out during the unload that follows a load, against the cells in the described order
  task automatic check_unload(int load, int cycle);
    int position;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = cells.length[chain] - cycle;
      if (position < 1)
        continue;
      expected = held[chain][position] ^ cells.inverted[chain][position] ^ cells.scan_out_inverted[chain];
      checked[chain]++;
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
        report(chain, unknown[chain], $sformatf("scan_out is %b in cycle %0d after load %0d", scan_out[chain],
                                                cycle, load));
      else if (scan_out[chain] !== expected)
        report(chain, wrong[chain], $sformatf("scan_out is %b in cycle %0d after load %0d, position %0d held %b",
                                              scan_out[chain], cycle, load, position, held[chain][position]));
    end
  endtask

  initial begin
    int load;
    int position;
    int failed;
    int incomplete;

    if (cells.CHAINS != CHAINS)
      $fatal(1, "SCAN FAIL the description gives %0d chains, expected %0d", cells.CHAINS, CHAINS);
    window = cells.LONGEST;
    if (CHAINS * window >= 1 << CODE_BITS)
      $fatal(1, "SCAN FAIL %0d cells per chain need more than %0d code bits", window, CODE_BITS);
    cycles = LOADS * window + window;

    // patterns
    void'($urandom(32'h5CA1));
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      held[chain] = new[window + 1];
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain][cycle] = $urandom_range(0, 1);
      for (int load_index = 1; load_index < LOADS; load_index++)
        for (int position = 1; position <= cells.length[chain]; position++)
          stream[chain][(load_index + 1) * window - position] =
            wanted(load_index, chain, position) ^ cells.inverted[chain][position];
    end

    // shift
    // scan_in changes and scan_out is read while clk is low, when the lockup latches at the
    // chain ends are open, so the last cell shows at scan_out before the edge that moves it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // a failing run stops at the end of the unload in which it failed
      if (cycle > window && cycle % window == 0 && (misplaced.sum() + wrong.sum() + unknown.sum()) > 0)
        break;
      #(PERIOD / 10);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD * 3 / 10);
      if (cycle >= window) begin
        load = cycle / window - 1;
        position = cycle % window;
        if (position == 0)
          read_cells(load);
        check_unload(load, position);
      end
      #(PERIOD / 10);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // verdict
    failed = 0;
    incomplete = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d misplaced, %0d wrong at scan_out, %0d unknown", chain,
               cells.length[chain], checked[chain], misplaced[chain], wrong[chain], unknown[chain]);
      if (misplaced[chain] > 0 || wrong[chain] > 0 || unknown[chain] > 0)
        failed++;
      else if (checked[chain] < 2 * LOADS * cells.length[chain])
        incomplete++;
    end
    if (failed > 0)
      $fatal(1, "SCAN FAIL %0d of %0d chains do not shift", failed, CHAINS);
    if (incomplete > 0)
      $fatal(1, "SCAN FAIL %0d chains were not read in every load", incomplete);
    $display("SCAN PASS %0d chains, %0d loads of %0d cycles, every cell at its described position", CHAINS, LOADS,
             window);
    $finish;
  end

endmodule
