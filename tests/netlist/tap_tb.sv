`timescale 1ns/1ps

module tap_tb;

  localparam logic [31:0] IDCODE = 32'h15AC_0E6F;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // clocks as on the tester: clk 1.0 GHz, pclk 200 MHz, tck 50 MHz
  real tck_phase_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  initial forever #0.5 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 pclk = !pclk;
  end

  initial begin
    if (!$value$plusargs("tck_phase_ns=%f", tck_phase_ns))
      tck_phase_ns = 3.7;
    #(tck_phase_ns);
    forever #10.0 tck = !tck;
  end

  sac_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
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
    .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo),
    .scan_in(16'd0), .scan_out(), .scan_en(1'b0), .scan_mode(1'b0)
  );

  int failures = 0;
  int checks = 0;
  longint tck_edges = 0;
  longint update_edge;
  longint capture_edge;

  always @(posedge tck)
    tck_edges++;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("TAP FAIL %s", what);
    end
  endtask

  // tap steps: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through an IR scan and back
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gives %b", captured));
  endtask

  // from Run-Test/Idle through a DR scan of length bits and back, with the numbers of the edges
  // that capture (leaving Capture-DR) and update (leaving Update-DR)
  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_edge = tck_edges;
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_edge = tck_edges;
  endtask

  // Register length: a known pattern goes in behind the captured bits and shows at tdo after
  // as many shifts as the register is long. The last bit shifted in is 0, so that an update of
  // MBIST_CTRL leaves the start level low.
  task automatic dr_length(logic [3:0] code, int expected, logic [31:0] capture);
    logic [63:0] pattern;
    logic [63:0] seen;
    int found;
    tap_instruction(code);
    pattern = {1'b0, 31'h2B5E_91C7, 32'h6D0F_A3B5};
    tap_dr(64, pattern, seen);
    found = -1;
    for (int length = 64; length >= 1; length--) begin
      bit match;
      match = 1;
      for (int i = length; i < 64; i++)
        if (seen[i] !== pattern[i - length])
          match = 0;
      if (match)
        found = length;
    end
    $display("FIGURE dr_length_%b %0d", code, found);
    check(found == expected, $sformatf("instruction %b selects a register of %0d bits, expected %0d",
                                       code, found, expected));
    seen = seen & ((64'd1 << expected) - 1);
    check(seen[31:0] == capture, $sformatf("instruction %b captures %h, expected %h", code, seen[31:0], capture));
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [63:0] data;
    tap_dr(16, 64'd0, data);
    status = data[15:0];
  endtask

  task automatic set_start(bit level);
    logic [63:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, {63'd0, level}, unused);
  endtask

  // One run as the tester makes it: the start, the change to MBIST_STATUS and wait cycles in
  // Run-Test/Idle before the first status capture. Returns that capture and the tck edges
  // from the start's Update-DR to it, and leaves the start level low after the run.
  task automatic mbist_run(int wait_cycles, output logic [15:0] first, output longint edges);
    logic [15:0] status;
    longint start_edge;
    int polls;
    set_start(1'b1);
    start_edge = update_edge;
    tap_instruction(IR_MBIST_STATUS);
    tap_idle(wait_cycles);
    read_status(first);
    edges = capture_edge - start_edge;
    status = first;
    polls = 0;
    while (!status[0] && polls < 40) begin
      read_status(status);
      polls++;
    end
    check(status[0] == 1'b1, "MBIST_STATUS never shows done");
    check(status[2:1] == 2'b00, $sformatf("MBIST_STATUS %h after the run, running and fail must be 0", status));
    set_start(1'b0);
  endtask

  initial begin
    logic [63:0] data;
    logic [3:0] captured;
    logic [15:0] status;
    longint edges;
    int low;
    int high;

    // power on, TAP reset by trst_n
    #40;
    trst_n = 1'b1;
    #10.3;
    presetn = 1'b1;
    #20.6;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_idle(1);

    // IDCODE selected by the reset, with no IR scan
    tap_dr(32, 64'd0, data);
    check(data[31:0] == IDCODE, $sformatf("IDCODE after trst_n reads %h", data[31:0]));

    // instruction register: four bits, captures 0001
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    for (int i = 0; i < 8; i++)
      tap_step(i == 7, i == 2 || i == 7, data[i]);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    check(data[3:0] == 4'b0001 && data[7:4] == 4'b0100,
          $sformatf("IR scan of 8 bits returns %b, expected the capture 0001 and then the first four bits in", data[7:0]));

    // data registers of each instruction, unused codes included
    dr_length(IR_IDCODE, 32, IDCODE);
    dr_length(IR_BYPASS, 1, 0);
    dr_length(4'b0000, 1, 0);
    dr_length(4'b0101, 1, 0);
    dr_length(4'b1010, 1, 0);
    dr_length(IR_MBIST_CTRL, 1, 0);
    dr_length(IR_MBIST_STATUS, 16, 0);

    // five tck with tms high reset the TAP to IDCODE from any state
    tap_instruction(IR_BYPASS);
    repeat (5) tap_step(1'b1, 1'b0, captured[0]);
    tap_idle(1);
    tap_dr(32, 64'd0, data);
    check(data[31:0] == IDCODE, $sformatf("IDCODE after five tck with tms high reads %h", data[31:0]));

    // MBIST_CTRL captures the start level
    set_start(1'b0);
    tap_dr(1, 64'd0, data);
    check(data[0] == 1'b0, "MBIST_CTRL captures 1 with the level at 0");

    // the MBIST runs below need a working TAP
    if (failures > 0)
      $fatal(1, "TAP FAIL %0d of %0d checks before MBIST", failures, checks);

    // The earliest status capture that reads done, found by halving the wait. Each run
    // is complete before the next starts.
    mbist_run(200, status, edges);
    check(status[0] == 1'b1, $sformatf("MBIST_STATUS %h %0d tck edges after the start, expected done", status, edges));
    $display("FIGURE mbist_done_at_tck_edge %0d: status %h", edges, status);
    mbist_run(0, status, edges);
    check(status == 16'h0004, $sformatf("MBIST_STATUS %h %0d tck edges after the start, expected running alone",
                                        status, edges));
    $display("FIGURE mbist_running_at_tck_edge %0d: status %h", edges, status);
    low = 0;
    high = 200;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      mbist_run(middle, status, edges);
      if (status[0])
        high = middle;
      else
        low = middle;
    end
    mbist_run(high, status, edges);
    check(status == 16'h0001, $sformatf("MBIST_STATUS %h at the first capture with done", status));
    $display("FIGURE mbist_first_done_tck_edges %0d", edges);
    // running falls one tck edge before done shows, so one capture can read neither
    mbist_run(low, status, edges);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS %h one cycle earlier, expected no done", status));
    $display("FIGURE mbist_before_done_tck_edges %0d: status %h", edges, status);
    mbist_run(low - 1, status, edges);
    check(status == 16'h0004, $sformatf("MBIST_STATUS %h two cycles earlier, expected running alone", status));
    $display("FIGURE mbist_last_running_tck_edges %0d: status %h", edges, status);

    // a start level left high starts no second run, and MBIST_CTRL captures it
    set_start(1'b1);
    tap_dr(1, 64'd1, data);
    check(data[0] == 1'b1, "MBIST_CTRL captures 0 with the level at 1");
    tap_instruction(IR_MBIST_STATUS);
    tap_idle(200);
    read_status(status);
    check(status == 16'h0001, $sformatf("MBIST_STATUS %h after a run with the level held high", status));
    set_start(1'b1);
    tap_instruction(IR_MBIST_STATUS);
    tap_idle(20);
    read_status(status);
    check(status == 16'h0001, $sformatf("MBIST_STATUS %h after the level was set again without a low", status));
    set_start(1'b0);

    // trst_n keeps the result, which MBIST_STATUS shows again after the synchronizer refills
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    tap_idle(1);
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    check(status == 16'h0001, $sformatf("MBIST_STATUS %h after trst_n", status));

    if (failures > 0)
      $fatal(1, "TAP FAIL %0d of %0d checks", failures, checks);
    $display("TAP PASS %0d checks", checks);
    $finish;
  end

  initial begin
    #400_000;
    $fatal(1, "TAP FAIL the run did not finish in 400 us");
  end

endmodule
