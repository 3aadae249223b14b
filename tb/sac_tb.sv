`timescale 1ns/1ps

module sac_tb;
  import sac_model_pkg::*;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_BASE_LO     = 12'h008;
  localparam logic [11:0] REG_BASE_HI     = 12'h00C;
  localparam logic [11:0] REG_CMD         = 12'h010;
  localparam logic [11:0] REG_CMD_SA      = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] REG_ERR_SA      = 12'h024;
  localparam logic [11:0] REG_BIST_RESULT = 12'h028;
  localparam logic [11:0] REG_LOOKUPS     = 12'h030;
  localparam logic [11:0] REG_MISSES      = 12'h034;
  localparam logic [11:0] REG_DB_DROPPED  = 12'h038;

  localparam logic [31:0] ID_VALUE     = 32'h5AC0_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h15AC_0E6F;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  localparam logic [63:0] CONTEXT_BASE = 64'h0000_0040_8000_0000;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // pclk_held stops pclk high, as a tester may hold it in scan modes
  bit pclk_held = 0;

  initial begin
    #1.3;
    forever #2.5 pclk = pclk_held ? 1'b1 : !pclk;
  end

  // tck_stretch_ns holds tck low that much longer after its next falling edge, which moves
  // the TAP's edges against clk and pclk
  real tck_stretch_ns = 0.0;

  initial begin
    #3.7;
    forever begin
      #10.0 tck = !tck;
      if (!tck && tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
    end
  end

  // ports
  logic lkp_valid = 1'b0;
  logic lkp_ready;
  logic [19:0] lkp_sa = '0;
  logic [13:0] lkp_len = '0;
  logic [11:0] lkp_tag = '0;
  logic db_valid = 1'b0;
  logic db_ready;
  logic [19:0] db_sa = '0;
  logic ctx_valid;
  logic ctx_ready = 1'b0;
  logic [11:0] ctx_tag;
  logic [19:0] ctx_sa;
  logic [2:0] ctx_status;
  logic [511:0] ctx_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [5:0] axi_arid;
  logic [63:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [5:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [5:0] axi_awid;
  logic [63:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [5:0] axi_bid;
  logic [1:0] axi_bresp;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic [15:0] scan_out;
  logic scan_mode = 1'b0;

  sac_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .lkp_valid(lkp_valid), .lkp_ready(lkp_ready), .lkp_sa(lkp_sa), .lkp_len(lkp_len), .lkp_tag(lkp_tag),
    .db_valid(db_valid), .db_ready(db_ready), .db_sa(db_sa),
    .ctx_valid(ctx_valid), .ctx_ready(ctx_ready), .ctx_tag(ctx_tag), .ctx_sa(ctx_sa),
    .ctx_status(ctx_status), .ctx_data(ctx_data),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bid(axi_bid), .axi_bresp(axi_bresp),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo),
    .scan_in(16'd0), .scan_out(scan_out), .scan_en(1'b0), .scan_mode(scan_mode)
  );

  sac_tb_axi u_host (
    .clk(clk), .rst_n(rst_n),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bid(axi_bid), .axi_bresp(axi_bresp)
  );

  // scoreboard state
  typedef struct {
    logic [19:0] sa;
    logic [13:0] len;
    int expect_status;
  } request_t;

  sac_model model;
  sac_random random;
  string test;
  longint cycle = 0;
  longint seed = 0;
  bit finishing = 0;

  request_t lookup_queue[$];
  logic [19:0] doorbell_queue[$];
  int lookup_expect = 0;
  int next_tag = 0;
  int lookup_gap_percent = 0;
  longint lookups_accepted = 0;
  longint doorbells_accepted = 0;

  // feeder modes (1 random pick, 2 in order)
  int feed_mode = 0;
  int feed_remaining = 0;
  int feed_index = 0;
  int feed_doorbell_percent = 0;
  logic [19:0] feed_sas[$];

  // ctx_ready modes (0 high, 1 random, 2 alternating)
  int ready_mode = 0;
  int ready_percent = 0;

  // enable clear
  bit lookup_forbidden = 0;
  longint lookup_forbidden_cycle = 0;

  bit apb_aborted = 0;
  int register_checks = 0;
  longint last_response_cycle = 0;
  bit reset_acted = 0;
  int clk_reset_edges = 0;
  int clk_release_edges = 0;
  int apb_reset_edges = 0;
  int apb_release_edges = 0;

  // cycle count, moved at the falling edge so that every clocked block reads one value
  always @(negedge clk)
    cycle++;

  // drivers
  always @(posedge clk) begin
    request_t request;
    bit holding;
    bit db_holding;


    holding = lkp_valid;
    if (lkp_valid && lkp_ready) begin
      model.lookup_accepted(lkp_sa, lkp_len, lkp_tag, cycle, lookup_expect);
      lookups_accepted++;
      holding = 0;
    end
    if (!holding) begin
      if (lookup_queue.size() > 0 && !random.percent(lookup_gap_percent)) begin
        request = lookup_queue.pop_front();
        lkp_valid <= 1'b1;
        lkp_sa <= request.sa;
        lkp_len <= request.len;
        lkp_tag <= 12'(next_tag);
        lookup_expect = request.expect_status;
        next_tag++;
      end
      else begin
        lkp_valid <= 1'b0;
      end
    end

    db_holding = db_valid;
    if (db_valid && db_ready) begin
      doorbells_accepted++;
      db_holding = 0;
    end
    if (!db_holding) begin
      if (doorbell_queue.size() > 0) begin
        db_valid <= 1'b1;
        db_sa <= doorbell_queue.pop_front();
      end
      else begin
        db_valid <= 1'b0;
      end
    end

    // feeder
    if (feed_mode != 0 && feed_remaining > 0 && lookup_queue.size() < 4) begin
      if (feed_mode == 1)
        request.sa = feed_sas[random.range(0, feed_sas.size() - 1)];
      else
        request.sa = feed_sas[feed_index % feed_sas.size()];
      request.len = 14'(random.range(0, 16383));
      request.expect_status = -1;
      lookup_queue.push_back(request);
      feed_index++;
      feed_remaining--;
    end
    if (feed_mode != 0 && feed_remaining > 0 && random.percent(feed_doorbell_percent) && doorbell_queue.size() < 2)
      doorbell_queue.push_back(feed_sas[random.range(0, feed_sas.size() - 1)]);

    case (reset_acted ? ready_mode : -1)
      -1: ctx_ready <= 1'b0;
      0: ctx_ready <= 1'b1;
      1: ctx_ready <= random.percent(ready_percent);
      default: ctx_ready <= !ctx_ready;
    endcase
  end

  // response monitor
  logic response_stalled = 1'b0;
  logic [546:0] response_held = '0;

  always @(posedge clk) begin
    if (clk_reset_edges >= 3)
      reset_acted = 1;
    if (rst_n && response_stalled && (!ctx_valid || {ctx_tag, ctx_sa, ctx_status, ctx_data} != response_held))
      model.fail($sformatf("ctx output changed or dropped before ctx_ready (cycle %0d)", cycle));
    response_stalled = reset_acted && rst_n && ctx_valid && !ctx_ready;
    response_held = {ctx_tag, ctx_sa, ctx_status, ctx_data};
    if (reset_acted && ctx_valid && ctx_ready) begin
      model.response(ctx_sa, ctx_tag, ctx_status, ctx_data, cycle);
      last_response_cycle = cycle;
    end
    if (model.outstanding == 0)
      last_response_cycle = cycle;
    if (cycle - last_response_cycle > 4000 && !finishing) begin
      model.fail($sformatf("no response for 4000 cycles with %0d lookups outstanding", model.outstanding));
      last_response_cycle = cycle;
    end
  end

  // write address ids in issue order, while aw_log_on is set
  bit aw_log_on = 0;
  logic [5:0] aw_log[$];

  always @(posedge clk)
    if (aw_log_on && rst_n && axi_awvalid && axi_awready)
      aw_log.push_back(axi_awid);

  // wait from a fill to the answer of the oldest lookup of its SA that was pending at the fill,
  // checked against fill_wait_limit while it is nonzero
  typedef struct {
    logic [19:0] sa;
    longint accept_cycle;
    longint fill_cycle;
  } fill_wait_t;

  int fill_wait_limit = 0;
  longint fill_wait_worst = 0;
  logic [19:0] fetch_sa_of_slot [32];
  fill_wait_t fill_waits[$];

  always @(posedge clk) begin
    sac_association entry;
    fill_wait_t waiting;
    bit in_range;
    bit answered;

    if (rst_n && axi_arvalid && axi_arready && axi_arid < 6'd32)
      fetch_sa_of_slot[axi_arid[4:0]] = 20'(model.host_sa(axi_araddr, in_range));
    if (fill_wait_limit > 0 && rst_n && axi_rvalid && axi_rready && axi_rlast && axi_rid < 6'd32) begin
      entry = model.association(fetch_sa_of_slot[axi_rid[4:0]]);
      if (entry.pending.size() > 0) begin
        waiting.sa = fetch_sa_of_slot[axi_rid[4:0]];
        waiting.accept_cycle = entry.pending[0].accept_cycle;
        waiting.fill_cycle = cycle;
        fill_waits.push_back(waiting);
      end
    end
    for (int i = fill_waits.size() - 1; i >= 0; i--) begin
      entry = model.association(fill_waits[i].sa);
      answered = entry.pending.size() == 0 || entry.pending[0].accept_cycle != fill_waits[i].accept_cycle;
      if (cycle - fill_waits[i].fill_cycle > fill_wait_worst && !answered)
        fill_wait_worst = cycle - fill_waits[i].fill_cycle;
      if (answered) begin
        fill_waits.delete(i);
      end
      else if (fill_wait_limit > 0 && cycle - fill_waits[i].fill_cycle > longint'(fill_wait_limit)) begin
        model.fail($sformatf("lookup of SA %h accepted at cycle %0d unanswered %0d cycles after the fill %s %0d",
                             fill_waits[i].sa, fill_waits[i].accept_cycle, cycle - fill_waits[i].fill_cycle,
                             "of its fetch at cycle", fill_waits[i].fill_cycle));
        fill_waits.delete(i);
      end
    end
  end

  // readies in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges++;
      clk_release_edges = 0;
    end
    else begin
      clk_release_edges++;
    end
    if ((!rst_n && clk_reset_edges >= 4) || (rst_n && clk_release_edges <= 1 && clk_reset_edges >= 4)) begin
      if (lkp_ready || db_ready || axi_rready || axi_bready)
        model.fail($sformatf("ready high in clk reset: lkp %0d db %0d r %0d b %0d (cycle %0d)",
                             lkp_ready, db_ready, axi_rready, axi_bready, cycle));
      if (ctx_valid || axi_arvalid || axi_awvalid || axi_wvalid)
        model.fail($sformatf("valid high in clk reset: ctx %0d ar %0d aw %0d w %0d (cycle %0d)",
                             ctx_valid, axi_arvalid, axi_awvalid, axi_wvalid, cycle));
    end
    if (rst_n && clk_release_edges > 1)
      clk_reset_edges = 0;
    if (lookup_forbidden && cycle >= lookup_forbidden_cycle && lkp_ready)
      model.fail($sformatf("lkp_ready high while enable is clear (cycle %0d)", cycle));
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end
    else begin
      apb_release_edges++;
    end
    // the register block's outputs clear at the third edge of its reset, after the two of the
    // synchronizer, and are sampled here before that edge's update, as on clk
    if (((!presetn && apb_reset_edges >= 4) || (presetn && apb_release_edges <= 1 && apb_reset_edges >= 4))
        && apb_pready)
      model.fail($sformatf("apb_pready high in APB reset (%0t)", $realtime));
    if (presetn && apb_release_edges > 1)
      apb_reset_edges = 0;
  end

  // test control
  task automatic finish_run();
    finishing = 1;
    $display("lookups %0d, responses checked %0d, register and TAP checks %0d", model.lookups_accepted,
             model.responses_checked, register_checks);
    $display("reads %0d, writes %0d (%0d failed), read errors %0d, refetches right after a write-back %0d",
             model.reads_issued, model.writes_acknowledged, model.write_errors, model.read_errors, model.refetches);
    $display("FIGURE cycles %0d", cycle);
    if (model.failures > 0)
      $display("BENCH FAIL %0d checks failed in test %s", model.failures, test);
    else if (model.responses_checked == 0)
      $display("BENCH FAIL no response was checked in test %s", test);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin : stop_on_failure
    @(posedge clk);
    while (model.failures == 0)
      @(posedge clk);
    repeat (50) @(posedge clk);
    finish_run();
  end

  task automatic step(input string name);
    $display("step %s at cycle %0d", name, cycle);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition)
      model.fail(what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic lookup(input logic [19:0] sa, input int expect_status = -1);
    request_t request;
    request.sa = sa;
    request.len = 14'(random.range(0, 16383));
    request.expect_status = expect_status;
    lookup_queue.push_back(request);
  endtask

  task automatic doorbell(input logic [19:0] sa);
    doorbell_queue.push_back(sa);
  endtask

  task automatic feed(input int mode, input int count);
    feed_index = 0;
    feed_remaining = count;
    feed_mode = mode;
  endtask

  task automatic wait_drained(input int limit = 20000);
    int waited;
    waited = 0;
    while (feed_remaining > 0 || lookup_queue.size() > 0 || lkp_valid || doorbell_queue.size() > 0 || db_valid
           || model.outstanding > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("traffic not drained after %0d cycles: %0d queued, %0d outstanding",
                             limit, lookup_queue.size(), model.outstanding));
        return;
      end
    end
    feed_mode = 0;
  endtask

  // apb manager, on clk in scan modes where the register block runs on it
  task automatic apb_edge();
    if (scan_mode)
      @(posedge clk);
    else
      @(posedge pclk);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    apb_edge();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_edge();
    apb_penable <= 1'b1;
    waited = 0;
    rdata = '0;
    error = 1'b0;
    apb_aborted = 0;
    forever begin
      apb_edge();
      if (!presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_aborted = 1;
        return;
      end
      if (apb_pready)
        break;
      waited++;
      if (waited > 3000) begin
        model.fail($sformatf("APB access to %h got no pready", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error != expect_error && !apb_aborted)
      model.fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error != expect_error && !apb_aborted)
      model.fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    register_checks++;
    if ((data & mask) != (value & mask))
      model.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic set_enable(input bit enable);
    if (enable)
      lookup_forbidden = 0;
    apb_write(REG_CTRL, {31'd0, enable});
    if (!enable) begin
      lookup_forbidden = 1;
      lookup_forbidden_cycle = cycle + 6;
    end
  endtask

  task automatic configure();
    apb_write(REG_BASE_LO, CONTEXT_BASE[31:0] | 32'h2A);
    apb_write(REG_BASE_HI, CONTEXT_BASE[63:32]);
    model.context_base = CONTEXT_BASE;
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    set_enable(1);
  endtask

  task automatic command(input logic [1:0] op, input logic [19:0] sa = '0);
    if (op == 2'd3)
      model.retries++;
    if (op == 2'd1)
      apb_write(REG_CMD_SA, {12'd0, sa});
    apb_write(REG_CMD, {30'd0, op});
  endtask

  task automatic wait_command(input int limit = 400);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      apb_read(REG_STATUS, status);
      if (!status[0])
        return;
      repeat (10) @(posedge pclk);
    end
    model.fail("maintenance command did not complete");
  endtask

  // tap
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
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

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    register_checks++;
    if (captured[1:0] != 2'b01)
      model.fail($sformatf("TAP instruction register captured %b, low bits must be 01", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IR scan from Run-Test/Idle through Capture-IR, Exit1-IR and Pause-IR, then the shift,
  // a second pause and Update-IR
  task automatic tap_paused_ir(input logic [3:0] code);
    logic [3:0] captured;
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IDCODE in two halves with Pause-DR between them, after a capture left through
  // Exit1-DR and Update-DR
  task automatic tap_paused_idcode();
    logic [31:0] data;
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, 1'b0, data[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 16; i < 32; i++)
      tap_step(i == 31, 1'b0, data[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    register_checks++;
    if (data != IDCODE_VALUE)
      model.fail($sformatf("IDCODE shifted through Pause-DR reads %h", data));
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data;
    tap_dr(32, 64'h0, data);
    register_checks++;
    if (data[31:0] != IDCODE_VALUE)
      model.fail($sformatf("%s: IDCODE reads %h", what, data[31:0]));
  endtask

  task automatic tap_mbist_status(output logic [15:0] status);
    logic [63:0] data;
    tap_dr(16, 64'h0, data);
    status = data[15:0];
  endtask

  // mbist through the tap
  task automatic run_mbist(input bit expect_fail, input int expect_macro, input int expect_address);
    logic [63:0] unused;
    logic [15:0] status;
    logic [31:0] result;
    bit running_seen;
    int polls;
    realtime start_ns;

    tap_instruction(IR_MBIST_CTRL);
    start_ns = $realtime;
    tap_dr(1, 64'h1, unused);
    tap_instruction(IR_MBIST_STATUS);
    running_seen = 0;
    polls = 0;
    do begin
      tap_mbist_status(status);
      if (status[2])
        running_seen = 1;
      polls++;
    end while (!status[0] && polls < 40);
    $display("FIGURE mbist_start_ns %0.0f", start_ns);
    $display("FIGURE mbist_end_ns %0.0f", $realtime);
    register_checks++;
    check(status[0], "MBIST did not finish");
    check(running_seen, "MBIST_STATUS never showed running");
    check(!status[2], "MBIST_STATUS shows running and done together");
    check(status[1] == expect_fail, $sformatf("MBIST fail bit %0d, expected %0d (status %h)", status[1], expect_fail, status));
    if (expect_fail) begin
      check(status[7:3] == 5'(expect_macro),
            $sformatf("MBIST_STATUS failing macro %0d, expected %0d", status[7:3], expect_macro));
      check(status[15:8] == 8'(expect_address),
            $sformatf("MBIST_STATUS failing address %0d, expected %0d", status[15:8], expect_address));
    end

    apb_read(REG_BIST_RESULT, result);
    register_checks++;
    check(result[0] && result[1] == expect_fail, $sformatf("BIST_RESULT %h after MBIST", result));
    if (expect_fail) begin
      check(result[8:4] == 5'(expect_macro), $sformatf("BIST_RESULT failing macro %0d, expected %0d",
                                                       result[8:4], expect_macro));
      check(result[23:16] == 8'(expect_address), $sformatf("BIST_RESULT failing address %0d, expected %0d",
                                                           result[23:16], expect_address));
    end
    apb_expect(REG_STATUS, 32'h1C, {27'd0, expect_fail, 1'b1, 1'b0, 2'd0}, "STATUS after MBIST");
    apb_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS mbist done");
    apb_write(REG_IRQ_STATUS, 32'h10);
    apb_expect(REG_IRQ_STATUS, 32'h10, 32'h0, "IRQ_STATUS mbist done cleared");

    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, unused);
    model.cache_discarded();
  endtask

  // resets
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
    #10.3;
    presetn = 1'b1;
    #20.6;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    repeat (10) @(posedge clk);
    tap_reset();
  endtask

  task automatic clk_reset(input int low_cycles);
    lookup_forbidden = 1;
    lookup_forbidden_cycle = cycle + 4;
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.37);
    model.clk_reset();
    rst_n = 1'b1;
  endtask

  task automatic check_flushed();
    void'(model.flushed());
    $display("flush: %0d associations compared with host memory", model.flush_compared);
  endtask

  // context tasks
  function automatic logic [19:0] sa_of(input int slice, input int set, input int tag);
    return {12'(tag), 6'(set), 2'(slice)};
  endfunction

  function automatic logic [511:0] context_with(input logic [19:0] sa, input bit valid,
                                                input logic [63:0] counter, input logic [63:0] life);
    logic [511:0] ctx;
    ctx = model.memory_read(sa);
    ctx[288] = valid;
    ctx[383:320] = counter;
    ctx[511:448] = life;
    return ctx;
  endfunction

  task automatic wait_reads(input longint count, input int limit = 3000);
    int waited;
    waited = 0;
    while (model.reads_issued < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(model.reads_issued >= count, $sformatf("only %0d of %0d reads issued", model.reads_issued, count));
  endtask

  task automatic wait_writes_idle(input int limit = 3000);
    int waited;
    waited = 0;
    while (model.writes_outstanding_total() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // The SA is made dirty and LRU in its full set, then one more set-mate is installed over it.
  // Returns once the write of its line has been issued.
  task automatic evict_dirty(input logic [19:0] sa);
    int waited;
    lookup(sa);
    lookup(sa);
    wait_drained();
    for (int round = 0; round < 2; round++)
      for (int tag = 1; tag < 4; tag++)
        lookup(sa ^ 20'(tag << 8));
    lookup(sa ^ 20'(4 << 8));
    waited = 0;
    while (model.association(sa).writes_outstanding == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check(model.association(sa).writes_outstanding > 0, $sformatf("dirty SA %h was never evicted", sa));
  endtask

  task automatic wait_write_errors(input longint count, input int limit = 3000);
    int waited;
    waited = 0;
    while (model.write_errors < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(model.write_errors >= count, $sformatf("only %0d of %0d write-backs failed", model.write_errors, count));
  endtask

  function automatic real rate_of(input longint accepted, input longint cycles);
    return real'(accepted) / real'(cycles);
  endfunction

  task automatic measure(input int cycles, output real rate);
    longint first;
    first = lookups_accepted;
    wait_cycles(cycles);
    rate = rate_of(lookups_accepted - first, cycles);
  endtask

  function automatic real mpps(input real rate);
    return rate * 1000.0 / period_ns;
  endfunction

  // workload
  task automatic test_workload();
    real rate;
    int latency;
    int worst;
    logic [19:0] sa;

    configure();
    step("warm-up of 1024 associations");
    for (int i = 0; i < 1024; i++)
      lookup(20'(i));
    wait_drained(60000);

    for (int i = 0; i < 1024; i++)
      feed_sas.push_back(20'(i));
    step("steady traffic");
    feed(1, 9000);
    wait_cycles(400);
    measure(6000, rate);
    $display("FIGURE lookup_mpps %0.1f", mpps(rate));
    wait_drained();

    step("uncontended hits");
    worst = 0;
    for (int i = 0; i < 32; i++) begin
      sa = 20'(random.range(0, 255) * 4 + i % 4);
      wait_cycles(3);
      lookup(sa);
      wait_drained();
      latency = model.last_latency;
      if (model.last_status == STATUS_OK && latency > worst)
        worst = latency;
      check(latency <= 12, $sformatf("hit of SA %h took %0d cycles", sa, latency));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    apb_expect(REG_LOOKUPS, 32'hFFFF_FFFF, 32'(model.lookups_accepted), "STAT_LOOKUPS after workload");
  endtask

  // mbist as the power workload
  task automatic test_mbist();
    logic [63:0] data;
    tap_expect_idcode("IDCODE after reset");
    apb_write(REG_IRQ_ENABLE, 32'h10);
    run_mbist(1'b0, 0, 0);
    check(apb_irq == 1'b0, "apb_irq high after its status bit was cleared");
    configure();
    for (int i = 0; i < 16; i++)
      lookup(sa_of(i % 4, i, 1));
    for (int i = 0; i < 16; i++)
      lookup(sa_of(i % 4, i, 1));
    wait_drained();
  endtask

  // macro index of a +sram_fault instance text, -1 when it names none
  function automatic int fault_macro(input string text, input int address);
    int slice;
    int macro;
    slice = -1;
    macro = -1;
    for (int i = 0; i + 8 <= text.len(); i++)
      if (text.substr(i, i + 6) == "u_slice")
        slice = int'(text.getc(i + 7)) - 48;
    if (slice >= 0)
      macro = address < 64 ? 6 * slice : 6 * slice + 2;
    for (int i = 0; i + 6 <= text.len(); i++) begin
      if (slice >= 0 && i + 7 <= text.len() && text.substr(i, i + 5) == "u_lane")
        macro = 6 * slice + 2 + int'(text.getc(i + 6)) - 48;
      if (slice >= 0 && text.substr(i, i + 4) == "u_tag")
        macro = 6 * slice + int'(text.getc(i + 5)) - 48;
      if (text.substr(i, i + 5) == "u_park")
        macro = 24;
      if (text.substr(i, i + 5) == "u_fill")
        macro = 25;
    end
    return macro;
  endfunction

  function automatic int fault_slice();
    string text;
    if (!$value$plusargs("sram_fault=%s", text))
      return -1;
    for (int i = 0; i + 8 <= text.len(); i++)
      if (text.substr(i, i + 6) == "u_slice")
        return int'(text.getc(i + 7)) - 48;
    return -1;
  endfunction

  // MBIST run that must report the first read of a +sram_fault or +sram_fault2 address:
  // the lower address, and of one address the lower macro
  task automatic run_faulty_mbist();
    string text;
    int address;
    int macro;
    int second_address;
    int second_macro;

    if (!$value$plusargs("sram_fault=%s", text))
      text = "";
    if (!$value$plusargs("sram_fault_addr=%d", address))
      address = 0;
    macro = fault_macro(text, address);
    if ($value$plusargs("sram_fault2=%s", text)) begin
      if (!$value$plusargs("sram_fault2_addr=%d", second_address))
        second_address = 0;
      second_macro = fault_macro(text, second_address);
      if (second_address < address || (second_address == address && second_macro < macro)) begin
        address = second_address;
        macro = second_macro;
      end
    end
    check(macro >= 0 && macro < 26, $sformatf("no expected macro for fault %s", text));
    run_mbist(1'b1, macro, address);
  endtask

  task automatic test_bistfault();
    int slice;

    slice = fault_slice();
    run_faulty_mbist();
    configure();
    for (int i = 0; i < 24; i++)
      if (i % 4 != slice)
        lookup(sa_of(i % 4, i, 2));
    wait_drained();
  endtask

  // one hot association, then ctx_ready toggling, then two in one slice
  task automatic test_hot();
    real rate;
    logic [19:0] hot;
    logic [19:0] first;
    logic [19:0] second;

    configure();
    hot = sa_of(3, 17, 5);
    model.software_write(hot, context_with(hot, 1'b1, 64'h100, 64'd1200));
    step("hot association at line rate");
    feed_sas = {hot};
    feed(2, 1600);
    wait_cycles(300);
    measure(1000, rate);
    $display("FIGURE hot_sa_mpps %0.1f", mpps(rate));
    check(rate >= 0.95, $sformatf("hot SA ran at %0.3f lookups per cycle", rate));
    wait_drained();

    hot = sa_of(2, 40, 9);
    step("hot association with ctx_ready toggling");
    feed_sas = {hot};
    ready_mode = 1;
    ready_percent = 50;
    feed(2, 1000);
    wait_drained();
    ready_mode = 2;
    feed(2, 600);
    wait_drained();
    ready_mode = 0;

    first = sa_of(0, 2, 16);
    second = sa_of(0, 4, 32);
    model.software_write(first, context_with(first, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF - 64'd700, 64'd50000));
    lookup(first);
    lookup(second);
    wait_drained();
    step("two associations alternating in one slice");
    feed_sas = {first, second};
    feed(2, 2000);
    wait_cycles(300);
    measure(1200, rate);
    $display("FIGURE alternating_mpps %0.1f", mpps(rate));
    check(rate >= 0.595, $sformatf("two associations in one slice ran at %0.3f lookups per cycle", rate));
    wait_drained();

    first = sa_of(1, 9, 3);
    second = sa_of(1, 9, 7);
    step("three associations mixed in one slice");
    feed_sas = {first, second, sa_of(1, 30, 3), first, sa_of(2, 9, 3)};
    ready_mode = 1;
    ready_percent = 80;
    feed(1, 1500);
    wait_drained();

    step("one hot association per slice");
    ready_mode = 0;
    feed_sas = {sa_of(0, 1, 1), sa_of(1, 1, 1), sa_of(2, 1, 1), sa_of(3, 1, 1)};
    feed(2, 1000);
    wait_drained();

    replay_miss_without_slot();
    deep_park();
  endtask

  // One SA parks 201 lookups, and each append takes the lowest free row as the new tail,
  // which brings the tail of entry 0 to row 200 from an empty park. Entries 1 and 2 are then
  // taken and released beside it, a new miss takes the lowest free row, and the deep entry
  // appends once more.
  task automatic deep_park();
    logic [19:0] deep;
    longint reads_before;
    int waited;

    step("a deep park entry beside entries that come and go");
    deep = sa_of(0, 56, 1);
    model.read_latency_min = 900;
    model.read_latency_max = 900;
    reads_before = model.reads_issued;
    for (int i = 0; i < 201; i++)
      lookup(deep, STATUS_OK);
    wait_reads(reads_before + 1);
    for (int i = 0; i < 1000 && (lookup_queue.size() > 0 || lkp_valid); i++)
      @(posedge clk);
    wait_cycles(20);
    model.read_latency_min = 60;
    model.read_latency_max = 60;
    lookup(sa_of(1, 56, 1), STATUS_OK);
    lookup(sa_of(2, 56, 1), STATUS_OK);
    waited = 0;
    while ((model.association(sa_of(2, 56, 1)).reads == 0 || model.association(sa_of(2, 56, 1)).pending.size() > 0)
           && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    check(model.association(deep).pending.size() == 201, "the deep entry was answered before its last append");
    model.read_latency_min = 400;
    model.read_latency_max = 400;
    lookup(sa_of(3, 56, 1), STATUS_OK);
    wait_cycles(20);
    lookup(deep, STATUS_OK);
    wait_drained();
    model.read_latency_min = 20;
    model.read_latency_max = 60;
  endtask

  // A lookup dispatched just before the install of a doorbell's fetch of its SA joins the
  // slot after the install was issued, so the line is installed without a lock. The replay
  // of that lookup waits for an output credit while three parked lookups lock the other ways
  // of the set, a prefetch of a fifth SA then evicts the line, and the replay misses while
  // doorbell fetches hold all but one fetch slot. The lookup must still be answered once a
  // slot frees. More misses in other slices wait beside them, seven by default, so that the
  // target takes park entry 3 + others. The lookup is driven as the fetch's read data arrive,
  // which dispatches it just ahead of the install, and a round is repeated one cycle later
  // until the target is fetched a second time. A later batch uses SAs that no earlier batch
  // has cached.
  task automatic replay_miss_without_slot(input int others = 7, input int batch = 0);
    logic [19:0] hit;
    logic [19:0] target;
    longint reads_before;
    longint fetched;
    bit reached;

    step($sformatf("a replay that misses while no fetch slot is spare, park entry %0d", 3 + others));
    hit = sa_of(0, 21, 1);
    lookup(hit, STATUS_OK);
    wait_drained();
    reached = 0;
    for (int round = 0; round < 3 && !reached; round++) begin
      target = sa_of(2, 20 + 4 * batch + round, 4);
      model.read_latency_min = 300;
      model.read_latency_max = 300;
      reads_before = model.reads_issued;
      for (int way = 1; way < 4; way++) begin
        lookup(sa_of(2, 20 + 4 * batch + round, way), STATUS_OK);
        lookup(sa_of(2, 20 + 4 * batch + round, way), STATUS_OK);
      end
      for (int i = 0; i < others; i++)
        lookup(sa_of(i % 2 == 0 ? 1 : 3, 30 + i, 9 + 3 * batch + round), STATUS_OK);
      wait_reads(reads_before + 3 + others);
      model.read_latency_min = 100;
      model.read_latency_max = 100;
      reads_before = model.reads_issued;
      doorbell(target);
      wait_reads(reads_before + 1);
      fetched = cycle;
      ready_mode = 1;
      ready_percent = 0;
      for (int i = 0; i < 11; i++)
        lookup(hit, STATUS_OK);
      while (cycle < fetched + 100 + round)
        @(posedge clk);
      lookup(target, STATUS_OK);
      wait_cycles(4);
      for (int i = 0; i < 4; i++)
        lookup(hit, STATUS_OK);
      wait_cycles(300);
      model.read_latency_min = 30;
      model.read_latency_max = 30;
      reads_before = model.reads_issued;
      doorbell(sa_of(2, 20 + 4 * batch + round, 5));
      wait_reads(reads_before + 1);
      wait_cycles(60);
      model.read_latency_min = 600;
      model.read_latency_max = 600;
      for (int i = 0; i < 36; i++) begin
        doorbell(sa_of(i % 3 == 2 ? 3 : i % 3, 50 + i / 3, 2 + 3 * batch + round));
        wait_cycles(2);
      end
      wait_cycles(100);
      ready_mode = 0;
      wait_drained();
      reached = model.association(target).reads == 2;
      $display("round %0d: SA %h read %0d times", round, target, model.association(target).reads);
    end
    check(reached, "no replay missed, so the step no longer tests a replay miss without a spare slot");
    model.read_latency_min = 20;
    model.read_latency_max = 60;
  endtask

  // A dirty line of the SA is evicted by a fifth SA of its set, without waiting for the write
  task automatic evict_later(input logic [19:0] sa);
    lookup(sa);
    lookup(sa);
    wait_drained();
    for (int round = 0; round < 2; round++)
      for (int tag = 1; tag < 4; tag++)
        lookup(sa ^ 20'(tag << 8));
    lookup(sa ^ 20'(4 << 8));
    wait_drained();
  endtask

  // misses, dirty evictions, refetches and locked sets
  task automatic test_evict();
    logic [19:0] victims[$];
    logic [19:0] newcomers[$];

    configure();
    model.read_interleave = 1;
    model.read_latency_min = 10;
    model.read_latency_max = 150;
    model.write_latency_min = 10;
    model.write_latency_max = 150;
    model.ar_ready_percent = 70;
    model.aw_ready_percent = 70;
    model.w_ready_percent = 70;

    model.software_write(sa_of(1, 3, 2), context_with(sa_of(1, 3, 2), 1'b0, 64'd7, 64'd100));
    model.software_write(sa_of(1, 3, 3), context_with(sa_of(1, 3, 3), 1'b1, 64'd7, 64'd0));
    model.software_write(sa_of(1, 4, 4), context_with(sa_of(1, 4, 4), 1'b1, '1, 64'd100));
    model.software_write(sa_of(2, 7, 1), context_with(sa_of(2, 7, 1), 1'b1, 64'd99, 64'd3));

    for (int tag = 0; tag < 10; tag++) begin
      feed_sas.push_back(sa_of(1, 3, tag));
      feed_sas.push_back(sa_of(1, 4, tag));
    end
    for (int tag = 0; tag < 6; tag++)
      feed_sas.push_back(sa_of(2, 7, tag));
    for (int i = 0; i < 8; i++)
      feed_sas.push_back(20'(random.next()));
    step("random misses and dirty evictions");
    lookup_gap_percent = 30;
    feed_doorbell_percent = 3;
    ready_mode = 1;
    ready_percent = 85;
    feed(1, 2500);
    wait_drained(60000);
    lookup_gap_percent = 0;
    feed_doorbell_percent = 0;
    ready_mode = 0;

    step("four dirty lines of one set, five newcomers and the victims");
    model.read_interleave = 0;
    model.read_latency_min = 40;
    model.read_latency_max = 40;
    model.write_latency_min = 200;
    model.write_latency_max = 200;
    model.ar_ready_percent = 100;
    model.aw_ready_percent = 100;
    model.w_ready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      victims.delete();
      newcomers.delete();
      for (int tag = 0; tag < 4; tag++)
        victims.push_back(sa_of(3, 9 + round, 16 * round + tag));
      for (int tag = 4; tag < 9; tag++)
        newcomers.push_back(sa_of(3, 9 + round, 16 * round + tag));
      foreach (victims[i]) begin
        lookup(victims[i]);
        lookup(victims[i]);
      end
      wait_drained();
      foreach (newcomers[i])
        lookup(newcomers[i]);
      foreach (newcomers[i])
        lookup(newcomers[i]);
      foreach (victims[i])
        lookup(victims[i]);
      wait_drained(10000);
      model.write_latency_min = 5;
      model.write_latency_max = 300;
    end

    step("flush all");
    command(2'd2);
    wait_command();
    wait_drained();
    check_flushed();
    apb_expect(REG_STATUS, 32'h21, 32'h0, "STATUS after flush");

    // Slice 2's write-back (entry 8 of the pick) is held in its W beats while slices 3 and 0
    // queue theirs. The round-robin pick after entry 8 takes entry 12 before entry 0.
    step("write-backs of three slices in round-robin order");
    model.write_latency_min = 20;
    model.write_latency_max = 20;
    model.w_ready_percent = 0;
    aw_log.delete();
    aw_log_on = 1;
    evict_dirty(sa_of(2, 50, 1));
    evict_later(sa_of(3, 50, 1));
    evict_later(sa_of(0, 50, 1));
    wait_cycles(20);
    model.w_ready_percent = 100;
    wait_writes_idle();
    aw_log_on = 0;
    check(aw_log.size() == 3 && aw_log[0] == 6'd40 && aw_log[1] == 6'd44 && aw_log[2] == 6'd32,
          $sformatf("write-backs issued as AWID %p, expected 40, 44, 32", aw_log));

    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();

    crowded_set();
  endtask

  // Thirty-two SAs of one set miss at one lookup per cycle, a quarter of the lookups to one of
  // them, so that the fetch slots refill while others wait for their installs. Every lookup that
  // is still pending when a fill of its SA returns must be answered within the limit.
  task automatic crowded_set();
    logic [19:0] hot;

    step("thirty-two associations of one set with random AXI latencies");
    model.read_latency_min = 0;
    model.read_latency_max = 60;
    model.write_latency_min = 0;
    model.write_latency_max = 40;
    hot = sa_of(0, 4, 63);
    feed_sas.delete();
    for (int tag = 0; tag < 31; tag++)
      feed_sas.push_back(sa_of(0, 4, 1 + 3 * tag));
    for (int i = 0; i < 10; i++)
      feed_sas.push_back(hot);
    fill_wait_worst = 0;
    fill_waits.delete();
    fill_wait_limit = 1000;
    feed(1, 3000);
    wait_drained(40000);
    $display("longest wait from a fill to its answer %0d cycles", fill_wait_worst);
    fill_wait_limit = 0;
    fill_waits.delete();
    model.read_latency_min = 20;
    model.read_latency_max = 60;
    model.write_latency_min = 20;
    model.write_latency_max = 60;

    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // doorbells and maintenance racing lookups
  task automatic test_race();
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    logic [31:0] misses;
    logic [31:0] status;
    logic [19:0] sa;
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] probe;
    logic [511:0] fresh;
    longint reads_before;
    int offset;
    int fill;
    int free;
    int fetched;

    apb_write(REG_BASE_LO, CONTEXT_BASE[31:0]);
    apb_write(REG_BASE_HI, CONTEXT_BASE[63:32]);
    model.context_base = CONTEXT_BASE;
    step("doorbells with enable clear");
    apb_read(REG_DB_DROPPED, dropped);
    for (int i = 0; i < 5; i++)
      doorbell(sa_of(i % 4, 50, 1));
    wait_drained();
    wait_cycles(100);
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, dropped + 5, "doorbells while enable is clear");
    check(model.reads_issued == 0, "a doorbell with enable clear issued a read");
    configure();

    step("doorbell and lookups at every offset around the fetch");
    model.read_latency_min = 30;
    model.read_latency_max = 30;
    for (int i = 0; i < 24; i++) begin
      sa = sa_of(i % 4, 20 + i / 4, 3);
      offset = i < 12 ? i : 12 + 4 * (i - 12);
      if (i % 6 == 5) begin
        lookup(sa);
        wait_cycles(i / 6);
        doorbell(sa);
      end
      else begin
        doorbell(sa);
        wait_cycles(offset);
        lookup(sa);
        lookup(sa);
      end
      wait_cycles(i % 3);
      lookup(sa);
      doorbell(sa);
      lookup(sa);
    end
    wait_drained();

    step("doorbells of cached associations");
    for (int i = 0; i < 8; i++) begin
      doorbell(sa_of(i % 4, 20, 3));
      lookup(sa_of(i % 4, 20, 3));
    end
    wait_drained();

    step("invalidate racing a prefetch after host memory was rewritten");
    for (int i = 0; i < 3; i++) begin
      sa = sa_of(i, 44, 6);
      model.read_latency_min = 300;
      model.read_latency_max = 300;
      reads_before = model.reads_issued;
      doorbell(sa);
      wait_reads(reads_before + 1);
      fresh = context_with(sa, 1'b1, 64'h7000 + 64'(i), 64'd900);
      fresh[255:0] = ~fresh[255:0];
      model.software_write(sa, fresh);
      command(2'd1, sa);
      apb_read(REG_STATUS, status);
      check(status[0], "invalidate finished while a prefetch of its SA was in flight");
      lookup(sa);
      lookup(sa);
      wait_command();
      model.read_latency_min = 30;
      model.read_latency_max = 30;
      wait_drained();
      lookup(sa);
      wait_drained();
    end

    step("invalidate of a dirty line, then of a clean one");
    sa = sa_of(2, 45, 1);
    lookup(sa);
    lookup(sa);
    wait_drained();
    command(2'd1, sa);
    wait_command();
    wait_writes_idle();
    model.invalidated(sa, 0);
    lookup(sa);
    wait_drained();
    sa = sa_of(3, 45, 1);
    doorbell(sa);
    wait_cycles(200);
    command(2'd1, sa);
    wait_command();
    model.invalidated(sa, 0);
    lookup(sa);
    wait_drained();
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "command done interrupt");

    // 36 missing SAs with seven lookups each need more park entries and rows than exist,
    // while doorbells of other SAs compete for the fetch slots
    step("misses beyond the park entries, rows and fetch slots");
    model.read_interleave = 1;
    model.read_latency_min = 400;
    model.read_latency_max = 700;
    for (int pass = 0; pass < 7; pass++)
      for (int i = 0; i < 36; i++) begin
        lookup(sa_of(i % 4, 30 + i / 4, 7), STATUS_OK);
        if (i % 3 == pass % 3)
          doorbell(sa_of(i % 4, 40 + i / 12, 7 + pass));
      end
    wait_drained(20000);

    feed_sas.delete();
    for (int i = 0; i < 40; i++)
      feed_sas.push_back(sa_of(i % 4, 30 + i / 4, 9));
    model.read_latency_min = 100;
    model.read_latency_max = 900;
    ready_mode = 1;
    ready_percent = 70;
    feed_doorbell_percent = 15;
    feed(1, 400);
    wait_drained(20000);
    feed_sas.delete();
    feed_doorbell_percent = 0;
    ready_mode = 0;
    model.read_interleave = 0;
    apb_expect(REG_LOOKUPS, 32'hFFFF_FFFF, 32'(model.lookups_accepted), "STAT_LOOKUPS after the miss pressure");

    // Doorbell fetches hold all but one to three slots while two lookups and a doorbell of
    // other missing SAs arrive together. Each doorbell must end as one read or one drop.
    step("doorbell and lookups together with few free fetch slots");
    for (int round = 0; round < 24; round++) begin
      fill = 29 + round % 3;
      offset = round / 3 - 3;
      first = sa_of(round % 4, 60, 30 + round);
      second = sa_of((round + 1) % 4, 61, 30 + round);
      probe = sa_of((round + 2) % 4, 62, 30 + round);
      apb_read(REG_DB_DROPPED, dropped);
      model.read_latency_min = 300;
      model.read_latency_max = 300;
      reads_before = model.reads_issued;
      for (int f = 0; f < fill; f++) begin
        doorbell(sa_of(f % 4, f / 4, 200 + round));
        wait_cycles(2);
      end
      for (int i = 0; i < 100 && model.reads_issued < reads_before + fill; i++)
        @(posedge clk);
      model.read_latency_min = 30;
      model.read_latency_max = 30;
      free = 32 - u_host.reads.size();
      if (offset < 0) begin
        doorbell(probe);
        wait_cycles(-offset);
        lookup(first, STATUS_OK);
        lookup(second, STATUS_OK);
      end
      else begin
        lookup(first, STATUS_OK);
        lookup(second, STATUS_OK);
        wait_cycles(offset);
        doorbell(probe);
      end
      wait_drained();
      for (int i = 0; i < 2000 && u_host.reads.size() > 0; i++)
        @(posedge clk);
      wait_cycles(20);
      apb_read(REG_DB_DROPPED, dropped_after);
      fetched = model.association(probe).reads;
      for (int f = 0; f < fill; f++)
        fetched += model.association(sa_of(f % 4, f / 4, 200 + round)).reads;
      $display("round %0d: %0d slots free, doorbell fetched %0d, %0d doorbells dropped", round, free,
               model.association(probe).reads, dropped_after - dropped);
      check(fetched + int'(dropped_after - dropped) == fill + 1,
            $sformatf("%0d doorbells of missing SAs gave %0d reads and %0d drops (round %0d)",
                      fill + 1, fetched, dropped_after - dropped, round));
      check(model.association(first).reads == 1 && model.association(second).reads == 1,
            $sformatf("SAs %h and %h read %0d and %0d times", first, second,
                      model.association(first).reads, model.association(second).reads));
    end
    model.read_latency_min = 30;
    model.read_latency_max = 30;

    // Doorbell fetches hold 31 slots, and a 32nd doorbell must leave the last one alone. A
    // lookup miss then takes it. Later, 25 misses of other SAs take all 24 park entries.
    step("lookup misses into the last fetch slot and the last park entry");
    wait_writes_idle();
    model.read_latency_min = 800;
    model.read_latency_max = 800;
    reads_before = model.reads_issued;
    apb_read(REG_DB_DROPPED, dropped);
    apb_read(REG_MISSES, misses);
    for (int f = 0; f < 32; f++) begin
      doorbell(sa_of(f % 4, f / 4, 400));
      wait_cycles(2);
    end
    for (int i = 0; i < 100 && model.reads_issued < reads_before + 31; i++)
      @(posedge clk);
    wait_cycles(30);
    check(u_host.reads.size() == 31, $sformatf("32 doorbells of missing SAs hold %0d fetch slots, expected 31",
                                               u_host.reads.size()));
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, dropped + 1, "the doorbell that found one slot free");
    lookup(sa_of(1, 40, 401), STATUS_OK);
    for (int i = 0; i < 100 && u_host.reads.size() < 32; i++)
      @(posedge clk);
    check(u_host.reads.size() == 32, $sformatf("a lookup miss with one fetch slot free left %0d reads outstanding",
                                               u_host.reads.size()));
    apb_expect(REG_MISSES, 32'hFFFF_FFFF, misses + 1, "STAT_MISSES after a miss into the last free slot");
    wait_drained();
    for (int i = 0; i < 2000 && u_host.reads.size() > 0; i++)
      @(posedge clk);

    for (int i = 0; i < 25; i++)
      lookup(sa_of(i % 4, 10 + i / 4, 402), STATUS_OK);
    for (int i = 0; i < 200 && u_host.reads.size() < 24; i++)
      @(posedge clk);
    wait_cycles(30);
    check(u_host.reads.size() == 24, $sformatf("25 lookup misses of distinct SAs have %0d reads outstanding, expected 24",
                                               u_host.reads.size()));
    wait_drained();
    model.read_latency_min = 30;
    model.read_latency_max = 30;

    step("flush all with lookups arriving");
    for (int i = 0; i < 16; i++)
      feed_sas.push_back(sa_of(i % 4, 20 + i / 4, 3));
    feed(1, 300);
    wait_cycles(150);
    command(2'd2);
    wait_command();
    wait_drained();
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // read and write errors, then the retry command
  task automatic test_slverr();
    logic [19:0] failing;
    logic [19:0] sa;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    longint errors_before;
    int reads_before;
    logic [19:0] failed_sas[$];
    int failed_entries[$];
    longint doorbell_cycles[$];
    logic [31:0] drops[$];

    configure();

    step("read errors on both beats, on the last beat and on a prefetch");
    sa = sa_of(1, 12, 5);
    model.read_error_sa[int'(sa)] = 1;
    for (int i = 0; i < 3; i++)
      lookup(sa, STATUS_ERROR);
    wait_drained();
    apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, sa}, "ERR_SA after a read error");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "read error interrupt");
    check(apb_irq, "apb_irq low with a read error enabled");
    apb_write(REG_IRQ_STATUS, 32'h2);

    sa = sa_of(2, 12, 5);
    model.read_error_sa[int'(sa)] = 1;
    model.read_error_last_beat_only[int'(sa)] = 1;
    lookup(sa, STATUS_ERROR);
    lookup(sa, STATUS_ERROR);
    wait_drained();

    sa = sa_of(3, 12, 5);
    model.read_error_sa[int'(sa)] = 1;
    model.read_latency_min = 60;
    model.read_latency_max = 60;
    doorbell(sa);
    wait_cycles(20);
    lookup(sa, STATUS_ERROR);
    wait_drained();
    model.read_latency_min = 20;
    model.read_latency_max = 60;

    model.read_error_sa.delete();
    model.read_error_last_beat_only.delete();
    for (int slice = 1; slice < 4; slice++) begin
      lookup(sa_of(slice, 12, 5), STATUS_OK);
      lookup(sa_of(slice, 12, 5), STATUS_OK);
    end
    wait_drained();

    step("failing write-back of a dirty line");
    failing = sa_of(0, 5, 1);
    lookup(failing);
    lookup(failing);
    lookup(failing);
    wait_drained();
    model.write_error_sa[int'(failing)] = 1;
    errors_before = model.write_errors;
    for (int tag = 2; tag < 10; tag++)
      lookup(sa_of(0, 5, tag));
    wait_drained();
    for (int i = 0; i < 2000 && model.write_errors == errors_before; i++)
      @(posedge clk);
    check(model.write_errors > errors_before, "the failing write-back never happened");
    wait_cycles(20);
    lookup(failing, STATUS_ERROR);
    lookup(failing, STATUS_ERROR);
    doorbell(failing);
    lookup(sa_of(1, 5, 1));
    wait_drained();
    apb_expect(REG_STATUS, 32'h20, 32'h20, "STATUS wb_failed");
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "write error interrupt");
    apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, failing}, "ERR_SA after a write error");

    model.write_error_sa.delete();
    apb_write(REG_IRQ_STATUS, 32'h1F);
    command(2'd3);
    wait_command();
    wait_writes_idle();
    apb_expect(REG_STATUS, 32'h20, 32'h0, "STATUS wb_failed after retry");
    lookup(failing, STATUS_OK);
    lookup(failing, STATUS_OK);
    wait_drained();

    step("failing write-backs under traffic and retry");
    for (int round = 0; round < 4; round++) begin
      feed_sas.delete();
      for (int tag = 0; tag < 8; tag++)
        feed_sas.push_back(sa_of(2, 6 + round, tag));
      model.write_error_sa[int'(sa_of(2, 6 + round, round))] = 1;
      model.write_error_sa[int'(sa_of(2, 6 + round, 3 + round))] = 1;
      errors_before = model.write_errors;
      feed(1, 600);
      for (int i = 0; i < 4000 && model.write_errors == errors_before; i++)
        @(posedge clk);
      check(model.write_errors > errors_before, "no write-back failed under traffic");
      wait_cycles(100 + 50 * round);
      model.write_error_sa.delete();
      command(2'd3);
      wait_command();
      wait_drained(20000);
      wait_writes_idle();
      command(2'd3);
      wait_command();
      feed(1, 100);
      wait_drained();
    end

    // Every lookup of the evicted SA waits on its write-back or finds it failed, so all of
    // them are ERROR. The stream spans the write response to catch a miss on the failed
    // entry while an earlier miss of the SA is still unreported.
    step("lookups of one SA across its failing write-back");
    model.write_latency_min = 100;
    model.write_latency_max = 100;
    for (int round = 0; round < 4; round++) begin
      sa = sa_of(round, 56, 1);
      model.write_error_sa[int'(sa)] = 1;
      evict_dirty(sa);
      wait_cycles(70 + 6 * round);
      for (int i = 0; i < 48; i++) begin
        lookup(sa, STATUS_ERROR);
        wait_cycles(round % 2 == 1 && i % 2 == 0 ? 2 : 1);
      end
      wait_drained();
      check(model.association(sa).write_failed, $sformatf("write-back of SA %h did not fail", sa));
      model.write_error_sa.delete();
      command(2'd3);
      wait_command();
      wait_writes_idle();
      lookup(sa, STATUS_OK);
      lookup(sa, STATUS_OK);
      wait_drained();
    end

    step("doorbells while a write-back is outstanding");
    model.write_latency_min = 300;
    model.write_latency_max = 300;
    sa = sa_of(1, 57, 1);
    evict_dirty(sa);
    reads_before = model.association(sa).reads;
    for (int i = 0; i < 4; i++) begin
      doorbell(sa);
      wait_cycles(60);
    end
    wait_writes_idle();
    lookup(sa, STATUS_OK);
    wait_drained();
    check(model.association(sa).reads == reads_before + 1,
          $sformatf("doorbells during the write-back of SA %h and a lookup after it made %0d reads",
                    sa, model.association(sa).reads - reads_before));

    // Four dirty victims of slice 0 fail their write-backs until every entry of the slice
    // holds one and the last victim waits. The invalidate of another dirty line in that
    // slice then needs an entry that only the retry can free.
    step("retry written while an invalidate waits on failed write-backs");
    model.write_latency_min = 20;
    model.write_latency_max = 60;
    sa = sa_of(0, 58, 1);
    lookup(sa);
    lookup(sa);
    for (int tag = 1; tag < 5; tag++) begin
      lookup(sa_of(0, 59, tag));
      model.write_error_sa[int'(sa_of(0, 59, tag))] = 1;
    end
    wait_drained();
    errors_before = model.write_errors;
    for (int tag = 5; tag < 9; tag++)
      lookup(sa_of(0, 59, tag));
    wait_write_errors(errors_before + 2);
    wait_cycles(300);
    $display("%0d write-backs of slice 0 failed", model.write_errors - errors_before);
    check(model.write_errors < errors_before + 4 && model.writes_outstanding_total() == 0,
          $sformatf("%0d of four victims failed and %0d writes are outstanding, so a failed entry was reused",
                    model.write_errors - errors_before, model.writes_outstanding_total()));
    apb_expect(REG_STATUS, 32'h20, 32'h20, "wb_failed with every entry of slice 0 failed");
    command(2'd1, sa);
    wait_cycles(300);
    apb_expect(REG_STATUS, 32'h1, 32'h1, "invalidate of a dirty SA with no usable write-back entry");
    apb_write(REG_CMD, 32'h2, 1'b1);
    apb_write(REG_CMD, 32'h1, 1'b1);
    model.write_error_sa.delete();
    command(2'd3);
    wait_command();
    wait_writes_idle();
    model.invalidated(sa, 0);
    for (int tag = 1; tag < 5; tag++)
      check(!model.association(sa_of(0, 59, tag)).write_failed,
            $sformatf("write-back of SA %h still failed after the retry", sa_of(0, 59, tag)));
    apb_expect(REG_STATUS, 32'h21, 32'h0, "STATUS after the retry and the invalidate");
    lookup(sa, STATUS_OK);
    for (int tag = 1; tag < 9; tag++)
      lookup(sa_of(0, 59, tag), STATUS_OK);
    wait_drained();

    miss_beside_failed_slice();

    // Earlier dirty victims of the slice hold the lower write-back entries with slow writes,
    // so the failing write lands in entry 0, 1 or 2.
    step("doorbells while a write-back is failing, then failed");
    for (int round = 0; round < 3; round++) begin
      model.write_latency_min = 400;
      model.write_latency_max = 400;
      for (int held = 0; held < round; held++)
        evict_dirty(sa_of((round + 2) % 4, 50 + 2 * round + held, 1));
      wait_cycles(10);
      model.write_latency_min = 150;
      model.write_latency_max = 150;
      sa = sa_of((round + 2) % 4, 60 + round, 1);
      model.write_error_sa[int'(sa)] = 1;
      errors_before = model.write_errors;
      evict_dirty(sa);
      reads_before = model.association(sa).reads;
      doorbell(sa);
      wait_cycles(40);
      doorbell(sa);
      wait_write_errors(errors_before + 1);
      wait_cycles(40);
      apb_read(REG_DB_DROPPED, dropped);
      doorbell_cycles.push_back(cycle);
      doorbell(sa);
      wait_cycles(5);
      doorbell(sa);
      wait_cycles(60);
      apb_read(REG_DB_DROPPED, dropped_after);
      register_checks++;
      failed_sas.push_back(sa);
      failed_entries.push_back(int'(model.association(sa).write_id[1:0]));
      drops.push_back(dropped_after - dropped);
      lookup(sa, STATUS_ERROR);
      wait_drained();
      check(model.association(sa).reads == reads_before,
            $sformatf("doorbells of SA %h with its write-back failing or failed made %0d reads",
                      sa, model.association(sa).reads - reads_before));
      model.write_error_sa.delete();
      command(2'd3);
      wait_command();
      wait_writes_idle();
      lookup(sa, STATUS_OK);
      wait_drained();
      check(model.association(sa).reads == reads_before + 1,
            $sformatf("SA %h was read %0d times after the retry", sa, model.association(sa).reads - reads_before));
    end
    model.write_latency_min = 20;
    model.write_latency_max = 60;

    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();

    // The ERROR_REPLAY answers of a failed fetch leave the park between installs of the same
    // slice, so each answer must keep off the tag port in the cycle after an install. The set
    // of the failing SA is full, so a tag word read in the cycle of an install's write would
    // poison it and fail the lookups of that set that follow.
    step("error answers between installs of one slice");
    model.read_latency_min = 30;
    model.read_latency_max = 30;
    for (int tag = 1; tag < 5; tag++)
      lookup(sa_of(1, 40, tag), STATUS_OK);
    wait_drained();
    sa = sa_of(1, 40, 9);
    model.read_error_sa[int'(sa)] = 1;
    model.read_latency_min = 100;
    model.read_latency_max = 100;
    for (int i = 0; i < 6; i++)
      lookup(sa, STATUS_ERROR);
    for (int i = 0; i < 8; i++)
      doorbell(sa_of(1, 41 + i, 9));
    wait_drained();
    wait_cycles(200);
    model.read_error_sa.delete();
    model.read_latency_min = 20;
    model.read_latency_max = 60;
    for (int tag = 1; tag < 5; tag++)
      lookup(sa_of(1, 40, tag), STATUS_OK);
    wait_drained();
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "no parity event after error answers between installs");
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();

    // checked last so that a miscount leaves the steps above running
    foreach (drops[i])
      check(drops[i] == 2, $sformatf("STAT_DB_DROPPED rose by %0d for two doorbells of SA %h at cycle %0d, %s",
                                     drops[i], failed_sas[i], doorbell_cycles[i],
                                     $sformatf("its write-back failed in entry %0d", failed_entries[i])));
  endtask

  // An invalidate, and then a flush, waits for a fetch that the subordinate holds while the
  // lookups accepted after the command are held. A retry written during that wait is taken,
  // and the command must still complete once the fetch returns.
  task automatic retry_while_draining();
    logic [19:0] cached[$];
    logic [19:0] missing;
    longint reads_before;

    cached = {sa_of(0, 3, 1), sa_of(1, 3, 1), sa_of(2, 3, 1), sa_of(3, 3, 1), sa_of(1, 3, 2)};
    for (int round = 0; round < 2; round++) begin
      step(round == 0 ? "retry written while an invalidate waits for a fetch"
                      : "retry written while a flush waits for a fetch");
      foreach (cached[i])
        lookup(cached[i], STATUS_OK);
      wait_drained();
      missing = sa_of(0, 3, 7 + round);
      model.read_latency_min = 400;
      model.read_latency_max = 400;
      reads_before = model.reads_issued;
      lookup(missing, STATUS_OK);
      wait_reads(reads_before + 1);
      for (int i = 0; i < 200; i++)
        lookup(i % 2 == 0 ? missing : cached[i / 2 % 5], STATUS_OK);
      wait_cycles(20);
      if (round == 0)
        command(2'd1, missing);
      else
        command(2'd2);
      command(2'd3);
      apb_expect(REG_STATUS, 32'h1, 32'h1, "command busy while the fetch it waits for is held");
      wait_command();
      wait_drained();
      wait_writes_idle();
      model.read_latency_min = 20;
      model.read_latency_max = 60;
    end
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // Three dirty victims of slice 2 fail their write-backs, which leaves no usable entry in that
  // slice, and a miss of slice 2 then waits for the retry. A miss of slice 3 that follows it
  // must still be installed and answered at once.
  task automatic miss_beside_failed_slice();
    logic [19:0] waiting;
    logic [19:0] other;
    longint errors_before;
    longint queued;
    int waited;

    step("a miss of slice 3 while every write-back entry of slice 2 is failed");
    for (int tag = 1; tag < 5; tag++) begin
      lookup(sa_of(2, 61, tag));
      model.write_error_sa[int'(sa_of(2, 61, tag))] = 1;
    end
    wait_drained();
    errors_before = model.write_errors;
    for (int tag = 5; tag < 8; tag++)
      lookup(sa_of(2, 61, tag));
    wait_write_errors(errors_before + 3);
    wait_drained();
    waiting = sa_of(2, 62, 1);
    other = sa_of(3, 62, 1);
    lookup(waiting, STATUS_OK);
    wait_cycles(50);
    queued = cycle;
    lookup(other, STATUS_OK);
    waited = 0;
    while (model.association(other).served == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (model.association(other).served > 0)
      $display("slice 3 miss answered %0d cycles after it was queued", cycle - queued);
    check(model.association(other).served > 0 && cycle - queued <= 200,
          $sformatf("the slice 3 miss was %s %0d cycles after it was queued, with slice 2's write-back entries failed",
                    model.association(other).served > 0 ? "answered only" : "still unanswered", cycle - queued));
    check(model.association(waiting).pending.size() == 1, "the slice 2 miss was answered before the retry");
    model.write_error_sa.delete();
    command(2'd3);
    wait_command();
    wait_writes_idle();
    wait_drained();
  endtask

  // background traffic for the reset runs
  task automatic start_traffic();
    model.read_latency_min = 10;
    model.read_latency_max = 80;
    model.write_latency_min = 10;
    model.write_latency_max = 80;
    feed_sas.delete();
    for (int tag = 0; tag < 6; tag++)
      for (int slice = 0; slice < 4; slice++)
        feed_sas.push_back(sa_of(slice, 33, tag));
    for (int i = 0; i < 8; i++)
      feed_sas.push_back(sa_of(i % 4, i, 0));
    feed_doorbell_percent = 2;
    lookup_gap_percent = 20;
    feed(1, 1_000_000);
  endtask

  task automatic stop_traffic();
    feed_remaining = 0;
    feed_doorbell_percent = 0;
    lookup_gap_percent = 0;
  endtask

  task automatic test_reset_clk();
    logic [31:0] data;
    logic [3:0] readies [1:16];
    longint doorbells_before;
    longint reads_before;
    request_t request;

    configure();
    start_traffic();
    wait_cycles(1500);

    // An APB access to a clk register during the reset must fail at once. A lookup and a
    // doorbell are left waiting at the ports so that they are present in the first cycle after it.
    step("rst_n alone");
    fork
      clk_reset(100);
      begin
        wait (clk_reset_edges >= 6);
        stop_traffic();
        lookup_queue.delete();
        doorbell_queue.delete();
        apb_write(REG_CTRL, 32'h1, 1'b1);
        apb_read(REG_CTRL, data, 1'b1);
        request.sa = sa_of(1, 33, 0);
        request.len = 14'd64;
        request.expect_status = -1;
        lookup_queue.push_back(request);
        doorbell_queue.push_back(sa_of(2, 33, 0));
      end
    join
    doorbells_before = doorbells_accepted;
    check(lkp_valid && db_valid, "no lookup and doorbell waiting when the clk reset ended");
    wait_cycles(40);
    check(model.outstanding == 0, "lookup accepted after the clk reset with enable clear");
    check(doorbells_accepted > doorbells_before, "doorbell not accepted after the clk reset");

    apb_expect(REG_CTRL, 32'h1, 32'h0, "enable after clk reset");
    apb_expect(REG_STATUS, 32'h2, 32'h2, "clk_reset_seen");
    apb_write(REG_STATUS, 32'h2);
    apb_expect(REG_STATUS, 32'h2, 32'h0, "clk_reset_seen cleared");
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'(doorbells_accepted - doorbells_before),
               "doorbells after the clk reset dropped");
    apb_expect(REG_LOOKUPS, 32'hFFFF_FFFF, 32'h0, "STAT_LOOKUPS after the clk reset");

    configure();
    wait_drained();
    start_traffic();
    wait_cycles(1500);
    stop_traffic();
    wait_drained();

    // A lookup and a doorbell are offered at every edge while rst_n falls just after edge 0 and
    // rises just after edge 10. rst is high from edge 2 to edge 12, so no transfer may take
    // place at edges 3 to 12, and db_ready is high again from edge 13.
    step("lkp_ready and db_ready at the edges of rst");
    for (int i = 0; i < 40; i++) begin
      lookup(sa_of(i % 4, 33, 0));
      doorbell(sa_of(i % 4, 33, 1));
    end
    wait_cycles(8);
    fork
      clk_reset(10);
      for (int k = 1; k <= 16; k++) begin
        @(posedge clk);
        readies[k] = {lkp_valid, lkp_ready, db_valid, db_ready};
      end
    join
    check(readies[2] == 4'b1111, $sformatf("lookup and doorbell not taken at the edge before rst rose (valid, ready: %b)",
                                           readies[2]));
    for (int k = 3; k <= 12; k++)
      check(!readies[k][2] && !readies[k][0],
            $sformatf("lkp_ready %0d, db_ready %0d at edge %0d after rst_n fell, where rst is high",
                      readies[k][2], readies[k][0], k));
    for (int k = 13; k <= 16; k++)
      check(readies[k][0] && !readies[k][2],
            $sformatf("lkp_ready %0d, db_ready %0d at edge %0d after rst_n fell, once rst is low with enable clear",
                      readies[k][2], readies[k][0], k));
    lookup_queue.delete();
    doorbell_queue.delete();
    wait_cycles(40);
    configure();
    wait_drained();

    // the slots of reads lost in the reset must not hold back the same SAs afterwards
    step("rst_n with fetches in flight");
    model.read_latency_min = 400;
    model.read_latency_max = 400;
    reads_before = model.reads_issued;
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 34, i));
    wait_reads(reads_before + 8);
    wait_cycles(30);
    clk_reset(20);
    wait_cycles(10);
    configure();
    model.read_latency_min = 10;
    model.read_latency_max = 80;
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 34, i), STATUS_OK);
    wait_drained();

    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
    reads_across_clk_reset();
  endtask

  // rst_n falls from 2 ns before to 22 ns after the pclk edge that begins the access phase of a
  // read of CTX_BASE_HI, in steps of a quarter clk cycle. A read that completes without
  // apb_pslverr was acted on before rst rose and must return the register, and a read whose
  // access phase began after rst_n fell cannot have been acted on.
  task automatic reads_across_clk_reset();
    logic [31:0] value;
    logic [31:0] data;
    realtime fall_time;
    realtime done_time;
    real offset;
    bit error;
    int refused;
    int held;

    step("rst_n falling across a read of a clk-domain register");
    set_enable(0);
    refused = 0;
    held = 0;
    for (int quarter = -8; quarter <= 88; quarter++) begin
      offset = 0.25 * real'(quarter);
      value = 32'hC35A_0000 | 32'(quarter + 8);
      apb_write(REG_BASE_HI, value);
      repeat (2) @(posedge pclk);
      fork
        begin
          apb_transfer(1'b0, REG_BASE_HI, '0, data, error);
          done_time = $realtime;
        end
        begin
          wait (apb_psel);
          #(5.0 + offset);
          fall_time = $realtime;
          rst_n = 1'b0;
          repeat (10) @(posedge clk);
          #(period_ns * 0.37);
          model.clk_reset();
          rst_n = 1'b1;
        end
      join
      register_checks++;
      if (error)
        refused++;
      else if (done_time > fall_time)
        held++;
      check(error || data == value,
            $sformatf("read with rst_n falling %0.2f ns after its access phase began: no apb_pslverr, data %h, register %h",
                      offset, data, value));
      check(error || offset > 0.0,
            $sformatf("read with rst_n falling %0.2f ns after its access phase began completed without apb_pslverr",
                      offset));
      repeat (6) @(posedge pclk);
    end
    $display("reads across a clk reset: %0d with apb_pslverr, %0d returned the register after rst_n fell", refused,
             held);
    check(refused > 0 && held > 0, "no read in flight at the fall of rst_n both failed and completed");
    configure();
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 35, i), STATUS_OK);
    wait_drained();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] lookups_before;
    int waited;

    configure();
    start_traffic();
    wait_cycles(800);
    apb_read(REG_LOOKUPS, lookups_before);

    // access cut by presetn, then one held across it
    step("presetn alone");
    fork
      apb_read(REG_LOOKUPS, data);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #1.1;
        presetn = 1'b0;
      end
    join
    repeat (3) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= REG_ID;
    @(posedge pclk);
    apb_penable <= 1'b1;
    repeat (6) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 100);
    register_checks++;
    check(apb_pready && apb_prdata == ID_VALUE && !apb_pslverr,
          $sformatf("APB access held across presetn: pready %0d prdata %h pslverr %0d",
                    apb_pready, apb_prdata, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    // clk domain untouched
    apb_expect(REG_CTRL, 32'h1, 32'h1, "enable after presetn");
    apb_expect(REG_BASE_LO, 32'hFFFF_FFFF, CONTEXT_BASE[31:0], "CTX_BASE_LO after presetn");
    apb_expect(REG_BASE_HI, 32'hFFFF_FFFF, CONTEXT_BASE[63:32], "CTX_BASE_HI after presetn");
    apb_read(REG_LOOKUPS, data);
    check(data != lookups_before, $sformatf("STAT_LOOKUPS %0d after presetn, %0d before", data, lookups_before));
    apb_write(REG_IRQ_ENABLE, 32'h9);
    apb_expect(REG_IRQ_ENABLE, 32'h1F, 32'h9, "IRQ_ENABLE written after presetn");
    wait_cycles(1000);
    stop_traffic();
    wait_drained();
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "command done after presetn");

    // the pclk side cannot know whether clk was reset meanwhile
    step("presetn alone sets clk_reset_seen");
    for (int low = 4; low <= 11; low += 7) begin
      apb_write(REG_STATUS, 32'h2);
      apb_expect(REG_STATUS, 32'h3F, 32'h0, "STATUS before presetn");
      @(posedge pclk);
      #1.1;
      presetn = 1'b0;
      repeat (low) @(posedge pclk);
      #0.9;
      presetn = 1'b1;
      repeat (2) @(posedge pclk);
      apb_expect(REG_STATUS, 32'h3F, 32'h2, $sformatf("STATUS after presetn low for %0d pclk cycles", low));
    end
    apb_expect(REG_CTRL, 32'h1, 32'h1, "enable after presetn alone");

    // The mode changes while clk and pclk are both high, so that the register block's clock
    // has no extra edge.
    step("APB on clk in scan capture mode with pclk held high");
    pclk_held = 1;
    #6;
    @(posedge clk);
    #(period_ns * 0.25);
    scan_mode = 1'b1;
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in scan capture mode");
    apb_write(REG_IRQ_ENABLE, 32'h15);
    apb_expect(REG_IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE written in scan capture mode");
    @(posedge clk);
    #(period_ns * 0.25);
    scan_mode = 1'b0;
    pclk_held = 0;
    apb_expect(REG_IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE after scan capture mode");
  endtask

  task automatic test_reset_tap();
    logic [63:0] data;
    logic [15:0] status;
    bit unused;

    configure();
    start_traffic();
    wait_cycles(300);

    // refused start, then trst_n inside a shift
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, data);
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    step("trst_n alone");
    #3.1;
    trst_n = 1'b0;
    #47.3;
    trst_n = 1'b1;

    // scan from the first edge after trst_n
    tap_step(1'b0, 1'b0, unused);
    tap_expect_idcode("IDCODE right after trst_n");
    tap_instruction(IR_MBIST_STATUS);
    tap_mbist_status(status);
    register_checks++;
    check(status[2:0] == 3'b000, $sformatf("MBIST_STATUS %h after trst_n with enable set", status));
    apb_expect(REG_STATUS, 32'h1C, 32'h0, "no MBIST after trst_n");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction after trst_n");
    wait_cycles(500);
    stop_traffic();
    wait_drained();
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // registers, counters, interrupt and TAP
  task automatic test_regs();
    logic [31:0] data;
    logic [63:0] shifted;
    logic [19:0] sa;
    longint reads_before;
    bit unused;

    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(REG_STATUS, 32'h3F, 32'h2, "STATUS after power-on");
    apb_write(REG_STATUS, 32'h2);
    apb_expect(REG_STATUS, 32'h2, 32'h0, "clk_reset_seen cleared");
    apb_expect(REG_CTRL, 32'h1, 32'h0, "enable after reset");
    apb_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after reset");
    apb_expect(REG_LOOKUPS, 32'hFFFF_FFFF, 32'h0, "STAT_LOOKUPS after reset");
    apb_expect(REG_MISSES, 32'hFFFF_FFFF, 32'h0, "STAT_MISSES after reset");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after reset");
    check(!apb_irq, "apb_irq high after reset");

    apb_write(REG_BASE_LO, 32'h89AB_CDEF);
    apb_expect(REG_BASE_LO, 32'hFFFF_FFFF, 32'h89AB_CDC0, "CTX_BASE_LO low bits");
    apb_write(REG_BASE_HI, 32'h0000_0123);
    apb_expect(REG_BASE_HI, 32'hFFFF_FFFF, 32'h0000_0123, "CTX_BASE_HI");
    apb_write(REG_CMD_SA, 32'hFFFF_FFFF);
    apb_expect(REG_CMD_SA, 32'hF_FFFF, 32'hF_FFFF, "CMD_SA");
    apb_write(REG_IRQ_ENABLE, 32'h15);
    apb_expect(REG_IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE");
    set_enable(1);
    apb_expect(REG_CTRL, 32'h1, 32'h1, "enable set");
    set_enable(0);
    apb_expect(REG_CTRL, 32'h1, 32'h0, "enable cleared");
    apb_read(12'h02C, data, 1'b1);
    apb_read(12'h03C, data, 1'b1);
    apb_write(12'h100, 32'h1, 1'b1);
    apb_read(12'hFFC, data, 1'b1);

    step("doorbells with enable clear");
    for (int i = 0; i < 6; i++)
      doorbell(sa_of(i % 4, 60, 2));
    wait_drained();
    wait_cycles(60);
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'd6, "doorbells while enable is clear");
    check(model.reads_issued == 0, "a dropped doorbell issued a read");

    step("statistics counters");
    configure();
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 61, i));
    wait_drained();
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 61, i));
    wait_drained();
    apb_expect(REG_LOOKUPS, 32'hFFFF_FFFF, 32'd16, "STAT_LOOKUPS");
    apb_expect(REG_MISSES, 32'hFFFF_FFFF, 32'd8, "STAT_MISSES");

    step("command while busy and command-done interrupt");
    apb_write(REG_IRQ_ENABLE, 32'h8);
    sa = sa_of(1, 62, 1);
    model.read_latency_min = 400;
    model.read_latency_max = 400;
    reads_before = model.reads_issued;
    doorbell(sa);
    wait_reads(reads_before + 1);
    command(2'd1, sa);
    apb_write(REG_CMD, 32'h1, 1'b1);
    apb_expect(REG_STATUS, 32'h1, 32'h1, "cmd_busy");
    check(!apb_irq, "apb_irq high before the command finished");
    wait_command();
    model.invalidated(sa, 0);
    model.read_latency_min = 20;
    model.read_latency_max = 60;
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "command done");
    repeat (8) @(posedge pclk);
    check(apb_irq, "apb_irq low with command done enabled");
    apb_write(REG_IRQ_STATUS, 32'h8);
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h0, "command done cleared");
    repeat (8) @(posedge pclk);
    check(!apb_irq, "apb_irq high after clearing");
    lookup(sa);
    wait_drained();

    step("TAP IDCODE, BYPASS and an unused instruction");
    tap_reset();
    tap_expect_idcode("IDCODE after test-logic-reset");
    tap_instruction(IR_BYPASS);
    tap_dr(10, 64'b1011001110, shifted);
    register_checks++;
    check(shifted[9:0] == {9'b011001110, 1'b0}, $sformatf("BYPASS shifted out %b", shifted[9:0]));
    tap_instruction(4'b0101);
    tap_dr(10, 64'b0110100101, shifted);
    check(shifted[9:0] == {9'b110100101, 1'b0}, $sformatf("unused instruction shifted out %b, not BYPASS",
                                                          shifted[9:0]));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");

    step("TAP scans through the pause states");
    tap_paused_ir(IR_BYPASS);
    tap_dr(10, 64'b1100101011, shifted);
    register_checks++;
    check(shifted[9:0] == {9'b100101011, 1'b0}, $sformatf("BYPASS loaded through Pause-IR shifted out %b",
                                                          shifted[9:0]));
    tap_paused_ir(IR_IDCODE);
    tap_paused_idcode();

    step("CMD with no operation");
    apb_write(REG_CMD, 32'h0);
    apb_expect(REG_STATUS, 32'h1, 32'h0, "cmd_busy after a CMD write of op 0");
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h0, "command done after a CMD write of op 0");

    step("MBIST start refused while enabled");
    tap_instruction(IR_MBIST_STATUS);
    tap_mbist_status(shifted[15:0]);
    check(shifted[15:0] == 16'h0, $sformatf("MBIST_STATUS %h before any run", shifted[15:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, shifted);
    wait_cycles(300);
    tap_instruction(IR_MBIST_STATUS);
    tap_mbist_status(shifted[15:0]);
    check(shifted[2:0] == 3'b000, $sformatf("MBIST_STATUS %h after a start while enabled", shifted[15:0]));
    apb_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a refused start");
    apb_expect(REG_STATUS, 32'h1C, 32'h0, "STATUS after a refused start");
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, shifted);
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 61, i));
    wait_drained();

    if (fault_slice() >= 0) begin
      step("MBIST with a faulty macro");
      set_enable(0);
      wait_cycles(100);
      run_faulty_mbist();
      configure();
      for (int i = 0; i < 8; i++)
        lookup(sa_of(i % 4, 61, i));
      wait_drained();
    end

    commands_during_mbist();
    starts_against_command();
  endtask

  // CMD writes of every op while MBIST runs over dirty lines, which the run must discard
  task automatic commands_during_mbist();
    logic [1:0] ops [3];
    logic [31:0] status;
    logic [31:0] unused;
    logic [63:0] shifted;
    longint reads_before;
    longint writes_before;
    bit error;
    bit busy_seen;
    int polls;

    step("commands while MBIST runs");
    for (int i = 0; i < 16; i++)
      lookup(sa_of(1 + i % 3, 40 + i / 3, 3));
    wait_drained();
    apb_write(REG_CMD_SA, {12'd0, sa_of(1, 40, 3)});
    set_enable(0);
    wait_cycles(100);
    apb_write(REG_IRQ_STATUS, 32'h18);
    reads_before = model.reads_issued;
    writes_before = model.writes_issued;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, shifted);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!status[2] && polls < 50);
    check(status[2], "STATUS.mbist_running not set after the MBIST start");

    // the writes come once the march has left ones in the macros
    wait_cycles(800);
    ops = '{2'd2, 2'd1, 2'd3};
    busy_seen = 0;
    for (int k = 0; k < 3; k++) begin
      apb_transfer(1'b1, REG_CMD, {30'd0, ops[k]}, unused, error);
      register_checks++;
      check(error, $sformatf("CMD write of op %0d while MBIST runs completed without apb_pslverr", ops[k]));
      apb_read(REG_STATUS, status);
      busy_seen |= status[0];
      check(status[2], $sformatf("MBIST no longer running after the CMD write of op %0d", ops[k]));
      apb_expect(REG_IRQ_STATUS, 32'h8, 32'h0, $sformatf("command done event after a CMD write of op %0d during MBIST",
                                                         ops[k]));
    end

    // cmd_busy polled until the run ends
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      busy_seen |= status[0];
      polls++;
    end while (!status[3] && polls < 1000);
    register_checks++;
    check(status[3], "MBIST did not finish after the CMD writes");
    check(!busy_seen, "STATUS.cmd_busy set while MBIST ran");
    check(model.reads_issued == reads_before && model.writes_issued == writes_before,
          $sformatf("%0d AXI reads and %0d writes issued while MBIST ran", model.reads_issued - reads_before,
                    model.writes_issued - writes_before));
    apb_expect(REG_IRQ_STATUS, 32'h18, 32'h10, "command done and MBIST done events after the run");
    apb_write(REG_IRQ_STATUS, 32'h18);
    tap_dr(1, 64'h0, shifted);
    model.cache_discarded();

    // the dirty lines were discarded, so lookups see host memory
    configure();
    for (int i = 0; i < 16; i++)
      lookup(sa_of(1 + i % 3, 40 + i / 3, 3), STATUS_OK);
    wait_drained();
  endtask

  // The start level rises at the tck edge that leaves Update-DR. tck is held low before that
  // edge so that it comes offset ns after the pclk edge that begins the access phase of a CMD
  // write, five pclk edges on. Exactly one of the two may take effect.
  task automatic start_near_command(input int offset, input logic [1:0] op, input logic [19:0] sa,
                                    output bit started);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] unused;
    logic [63:0] shifted;
    longint reads_before;
    longint writes_before;
    realtime update_edge;
    realtime access_edge;
    realtime start_edge;
    bit error;
    bit busy_seen;
    bit tdo;
    int polls;

    apb_write(REG_IRQ_STATUS, 32'h18);
    reads_before = model.reads_issued;
    writes_before = model.writes_issued;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    update_edge = $realtime;
    @(posedge pclk);
    access_edge = $realtime + 25.0;
    tck_stretch_ns = access_edge + real'(offset) - (update_edge + 20.0);
    fork
      begin
        tap_step(1'b0, 1'b0, tdo);
        start_edge = $realtime;
      end
      begin
        repeat (3) @(posedge pclk);
        apb_transfer(1'b1, REG_CMD, {30'd0, op}, unused, error);
      end
    join
    check(start_edge - access_edge > real'(offset) - 0.01 && start_edge - access_edge < real'(offset) + 0.01,
          $sformatf("MBIST start edge %0.2f ns after the access phase, %0d ns intended", start_edge - access_edge,
                    offset));

    wait_cycles(20);
    apb_read(REG_STATUS, status);
    started = status[2];
    busy_seen = 0;
    if (started) begin
      polls = 0;
      do begin
        apb_read(REG_STATUS, status);
        busy_seen |= status[0];
        polls++;
      end while (!status[3] && polls < 1000);
      check(status[3], $sformatf("MBIST started %0d ns after a CMD write did not finish", offset));
      model.cache_discarded();
    end
    else begin
      check(!status[3], $sformatf("MBIST done still set after a start refused %0d ns after a CMD write", offset));
      wait_command();
      wait_writes_idle();
      if (op == 2'd1)
        model.invalidated(sa, 0);
      else if (op == 2'd2)
        void'(model.flushed());
      else
        model.retries++;
    end
    apb_read(REG_IRQ_STATUS, events);
    register_checks++;
    check(error == started && events[4] == started && events[3] == !started && !busy_seen
          && (!started || (model.reads_issued == reads_before && model.writes_issued == writes_before)),
          $sformatf("%s %0d ns after the access phase of a CMD write of op %0d: %s, %s, %s, %s, %s, %0d AXI reads and %0d writes",
                    "MBIST start", offset, op, started ? "MBIST ran" : "MBIST refused",
                    error ? "the write got apb_pslverr" : "the write completed without apb_pslverr",
                    events[3] ? "command done event" : "no command done event",
                    events[4] ? "MBIST done event" : "no MBIST done event",
                    busy_seen ? "cmd_busy set during the run" : "cmd_busy clear during the run",
                    model.reads_issued - reads_before, model.writes_issued - writes_before));
    apb_write(REG_IRQ_STATUS, 32'h18);
    tap_dr(1, 64'h0, shifted);
  endtask

  // Starts go from late to early. The command wins while it is ahead, and MBIST wins from the
  // first offset at which it runs.
  task automatic starts_against_command();
    logic [19:0] sa;
    bit started;
    int first_started;

    step("MBIST starts against a CMD write at every clk cycle");
    sa = sa_of(2, 46, 3);
    set_enable(0);
    wait_cycles(100);
    apb_write(REG_CMD_SA, {12'd0, sa});
    tap_instruction(IR_MBIST_CTRL);
    first_started = -1;
    for (int offset = 10; offset >= 0; offset--) begin
      start_near_command(offset, 2'(1 + offset % 3), sa, started);
      if (started && first_started < 0)
        first_started = offset;
      check(started || first_started < 0,
            $sformatf("MBIST start %0d ns after a CMD write refused, one %0d ns after it ran", offset, first_started));
    end
    $display("MBIST wins against a CMD write from a start %0d ns after its access phase", first_started);
    check(first_started > 0 && first_started < 10,
          $sformatf("the starts did not cross the command: MBIST ran from offset %0d", first_started));
    configure();
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 46, i), STATUS_OK);
    wait_drained();
  endtask

  // Ways 0 and 1 of a set share a word of tag SRAM 0, and ways 2 and 3 one of tag SRAM 1.
  // With bit 14 and the second write, the upset hits tag bit 0 of way 1 as it is installed
  // (stored in tag SRAM 0), and the glitch hits the first read of way 3 after its install
  // (tag SRAM 1). Each is made by a prefetch, so that the first op to see the bad tag is
  // a lookup of the SA that the flipped bit names.
  task automatic poison_line(input logic [19:0] sa, input logic [19:0] alias_sa);
    longint reads_before;
    reads_before = model.association(sa).reads;
    doorbell(sa);
    for (int i = 0; i < 2000 && model.association(sa).reads == reads_before; i++)
      @(posedge clk);
    wait_cycles(200);
    check(model.association(sa).reads == reads_before + 1, $sformatf("prefetch of SA %h made no read", sa));
    model.poisoned_set[int'(sa[7:0])] = 1;
    lookup(alias_sa, STATUS_ERROR);
    wait_drained();
  endtask

  task automatic expect_parity_event(input logic [19:0] sa, input string what);
    logic [31:0] data;
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4, $sformatf("parity interrupt %s", what));
    repeat (8) @(posedge pclk);
    check(apb_irq, $sformatf("apb_irq low with the parity interrupt enabled %s", what));
    apb_read(REG_ERR_SA, data);
    register_checks++;
    check(data[7:0] == sa[7:0], $sformatf("ERR_SA %h is not an SA of the poisoned set of %h %s", data, sa, what));
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h0, $sformatf("parity interrupt cleared %s", what));
  endtask

  task automatic test_parity();
    string text;
    int set;
    int bit_index;
    int write_index;
    logic [19:0] first;
    logic [19:0] upset;
    logic [19:0] alias_sa;
    logic [19:0] late;
    logic [19:0] absent;
    logic [19:0] neighbour;
    longint reads_before;

    if (!$value$plusargs("sram_upset_addr=%d", set))
      set = 0;
    if (!$value$plusargs("sram_upset_bit=%d", bit_index))
      bit_index = 0;
    if (!$value$plusargs("sram_upset_write=%d", write_index))
      write_index = 1;
    check(bit_index == 14 && write_index == 2, "the parity steps need +sram_upset_bit=14 +sram_upset_write=2");
    check($value$plusargs("sram_glitch=%s", text), "the parity steps need +sram_glitch on tag SRAM 1");
    first = sa_of(0, set, 1);
    upset = sa_of(0, set, 4);
    alias_sa = sa_of(0, set, 5);
    late = sa_of(0, set, 8);
    absent = sa_of(0, set, 12);
    neighbour = sa_of(0, (set + 1) % 64, 1);

    configure();
    step("tag parity error in way 1");
    lookup(first, STATUS_OK);
    lookup(first, STATUS_OK);
    lookup(neighbour, STATUS_OK);
    wait_drained();

    // a fetch is in flight across the poisoning, so its install must be refused
    model.read_latency_min = 600;
    model.read_latency_max = 600;
    lookup(late, STATUS_ERROR);
    lookup(late, STATUS_ERROR);
    wait_reads(model.reads_issued + 1);
    model.read_latency_min = 30;
    model.read_latency_max = 30;
    poison_line(upset, alias_sa);
    expect_parity_event(alias_sa, "after a hit on a line with a bad tag");

    step("poisoned set");
    lookup(first, STATUS_ERROR);
    lookup(upset, STATUS_ERROR);
    lookup(absent, STATUS_ERROR);
    lookup(neighbour, STATUS_OK);
    lookup(first, STATUS_ERROR);
    wait_drained();
    check(model.association(absent).reads == 0, "a lookup of a poisoned set fetched its SA");
    expect_parity_event(first, "for lookups of a poisoned set");
    check(model.association(late).reads == 1, "the fetch across the poisoning was repeated");

    step("invalidate recovers the set");
    command(2'd1, absent);
    wait_command();
    wait_writes_idle();
    model.set_recovered(first);
    apb_write(REG_IRQ_STATUS, 32'h1F);
    reads_before = model.reads_issued;
    lookup(first, STATUS_OK);
    lookup(upset, STATUS_OK);
    lookup(alias_sa, STATUS_OK);
    lookup(first, STATUS_OK);
    wait_drained();
    check(model.reads_issued == reads_before + 3, $sformatf("%0d reads after the recovery, expected 3",
                                                             model.reads_issued - reads_before));
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "no parity interrupt after the recovery");

    // the stored tag is good again, so only the poisoned set answers ERROR
    step("tag parity error on a read of way 3, flush recovers the set");
    poison_line(late, sa_of(0, set, 9));
    lookup(late, STATUS_ERROR);
    lookup(upset, STATUS_ERROR);
    lookup(absent, STATUS_ERROR);
    lookup(late, STATUS_ERROR);
    wait_drained();
    expect_parity_event(late, "after a read error of way 3");
    command(2'd2);
    wait_command();
    wait_writes_idle();
    model.set_recovered(first);
    check_flushed();
    apb_write(REG_IRQ_STATUS, 32'h1F);
    lookup(first, STATUS_OK);
    lookup(late, STATUS_OK);
    lookup(sa_of(0, set, 9), STATUS_OK);
    lookup(absent, STATUS_OK);
    lookup(first, STATUS_OK);
    wait_drained();
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "no parity interrupt after the flush");
  endtask

  // each status code from every slice
  task automatic statuses_per_slice();
    logic [19:0] sa;

    step("INVALID and EXPIRED contexts in every slice");
    for (int slice = 0; slice < 4; slice++) begin
      sa = sa_of(slice, 40, 1);
      model.software_write(sa, context_with(sa, 1'b0, 64'd5, 64'd100));
      lookup(sa, STATUS_INVALID);
      lookup(sa, STATUS_INVALID);
      sa = sa_of(slice, 40, 2);
      model.software_write(sa, context_with(sa, 1'b1, 64'd5, 64'd1));
      lookup(sa, STATUS_OK);
      lookup(sa, STATUS_EXPIRED);
      sa = sa_of(slice, 40, 3);
      model.software_write(sa, context_with(sa, 1'b1, 64'hFFFF_FFFF_FFFF_FFFE, 64'd100));
      lookup(sa, STATUS_OK);
      lookup(sa, STATUS_EXPIRED);
      lookup(sa, STATUS_EXPIRED);
    end
    wait_drained();
  endtask

  // Every set of slice 0 is filled by prefetches, so every line is clean. Prefetches of
  // cached SAs must not fetch, and the flush must write back the dirty lines alone.
  task automatic full_sets();
    logic [19:0] sa;
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    longint reads_before;
    longint writes_before;
    int sent;
    int dirty;

    step("every set of slice 0 filled by prefetches");
    model.read_latency_min = 30;
    model.read_latency_max = 30;
    writes_before = model.writes_issued;
    for (int round = 0; round < 4; round++) begin
      apb_read(REG_DB_DROPPED, dropped);
      reads_before = model.reads_issued;
      sent = 0;
      for (int tag = 32; tag < 36; tag++)
        for (int set = 0; set < 64; set++)
          if (model.association(sa_of(0, set, tag)).reads == 0) begin
            doorbell(sa_of(0, set, tag));
            wait_cycles(3);
            sent++;
          end
      wait_drained();
      wait_cycles(200);
      apb_read(REG_DB_DROPPED, dropped_after);
      check(model.reads_issued - reads_before + longint'(dropped_after - dropped) == sent,
            $sformatf("%0d prefetches of missing SAs gave %0d reads and %0d drops", sent,
                      model.reads_issued - reads_before, dropped_after - dropped));
    end
    for (int tag = 32; tag < 36; tag++)
      for (int set = 0; set < 64; set++)
        check(model.association(sa_of(0, set, tag)).reads == 1,
              $sformatf("SA %h was read %0d times by prefetches", sa_of(0, set, tag),
                        model.association(sa_of(0, set, tag)).reads));
    reads_before = model.reads_issued;
    for (int tag = 32; tag < 36; tag++)
      for (int set = 0; set < 64; set++) begin
        doorbell(sa_of(0, set, tag));
        wait_cycles(3);
      end
    wait_drained();
    wait_cycles(200);
    for (int tag = 32; tag < 36; tag++)
      for (int set = 0; set < 64; set++)
        check(model.association(sa_of(0, set, tag)).reads == 1,
              $sformatf("SA %h was read again by a prefetch while cached", sa_of(0, set, tag)));
    check(model.reads_issued == reads_before,
          $sformatf("prefetches of 256 cached SAs made %0d reads", model.reads_issued - reads_before));

    step("a fifth SA in full sets");
    dirty = 0;
    for (int set = 0; set < 64; set += 4) begin
      sa = sa_of(0, set, 36);
      lookup(sa, STATUS_OK);
      lookup(sa, STATUS_OK);
      dirty++;
    end
    wait_drained();

    // four newcomers of a full set arrive together, so their installs lock the lines one
    // after another and the last ones must pass over the locked ways
    step("four newcomers with parked lookups in a full set");
    for (int set = 1; set < 3; set++) begin
      reads_before = model.reads_issued;
      for (int round = 0; round < 3; round++)
        for (int tag = 37; tag < 41; tag++)
          lookup(sa_of(0, set, tag), STATUS_OK);
      wait_drained();
      for (int tag = 37; tag < 41; tag++) begin
        check(model.association(sa_of(0, set, tag)).reads == 1,
              $sformatf("SA %h with three parked lookups was read %0d times", sa_of(0, set, tag),
                        model.association(sa_of(0, set, tag)).reads));
        dirty++;
      end
    end

    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
    check(model.writes_issued == writes_before + dirty,
          $sformatf("the flush wrote %0d lines of slice 0, %0d were dirty", model.writes_issued - writes_before, dirty));
  endtask

  // Lookups that hit in every slice keep the dispatch busy, so doorbells of missing SAs fill
  // the probe queue. Each doorbell must end as exactly one read or one drop.
  task automatic doorbells_behind_lookups();
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    int fetched;

    step("doorbells queued behind lookups");
    for (int slice = 0; slice < 4; slice++)
      lookup(sa_of(slice, 44, 1), STATUS_OK);
    wait_drained();
    for (int round = 0; round < 4; round++) begin
      apb_read(REG_DB_DROPPED, dropped);
      feed_sas.delete();
      for (int slice = 0; slice < 4; slice++)
        feed_sas.push_back(sa_of(slice, 44, 1));
      feed(2, 120);
      wait_cycles(20 + round);
      for (int i = 0; i < 6; i++)
        doorbell(sa_of((i + round) % 4, 45, 8 * round + i));
      wait_drained();
      wait_cycles(150);
      apb_read(REG_DB_DROPPED, dropped_after);
      fetched = 0;
      for (int i = 0; i < 6; i++)
        fetched += model.association(sa_of((i + round) % 4, 45, 8 * round + i)).reads;
      check(fetched + int'(dropped_after - dropped) == 6,
            $sformatf("6 doorbells behind lookups gave %0d reads and %0d drops (round %0d)",
                      fetched, dropped_after - dropped, round));
    end
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // The invalidate waits for a pause in the lookups of another SA of its set, and one more
  // lookup of that SA follows it by a few cycles, so that it reads the set state right
  // behind the invalidate. Host memory is rewritten after the command, so a line that
  // survived the invalidate shows as stale data.
  task automatic invalidate_in_stream();
    logic [19:0] sa;
    logic [19:0] other;
    logic [19:0] partner;
    logic [511:0] fresh;
    int slice;
    int gap;

    for (int round = 0; round < 12; round++) begin
      slice = round < 6 ? 0 : 3;
      gap = 3 + round % 6;
      if (round % 6 == 0)
        step($sformatf("invalidate beside lookups of its set in slice %0d", slice));
      sa = sa_of(slice, 13, 1 + 2 * round);
      other = sa_of(slice, 13, 2 + 2 * round);
      partner = sa_of(slice ^ 1, 14, 1);
      lookup(sa, STATUS_OK);
      lookup(other, STATUS_OK);
      lookup(partner, STATUS_OK);
      wait_drained();
      feed_sas = {other, partner};
      feed(2, 300);
      wait_cycles(30);
      command(2'd1, sa);
      while (feed_remaining > 0 || lookup_queue.size() > 0)
        @(posedge clk);
      wait_cycles(gap);
      lookup(other, STATUS_OK);
      wait_command();
      wait_drained();
      wait_writes_idle();
      model.invalidated(sa, 0);
      fresh = context_with(sa, 1'b1, 64'h5000 + 64'(round), 64'd700);
      model.software_write(sa, fresh);
      lookup(sa, STATUS_OK);
      wait_drained();
    end
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // Way 3 of a set holds a line that three parked lookups have locked, and their replays wait
  // for output credits. Probes of ways 2 and 0 turn the pseudo-LRU tree to way 3, so the
  // install of a fifth SA must pass over the locked line and take way 2.
  // the way that the three LRU bits of a full, unlocked set name: bit 0 chooses ways 2 and 3,
  // bit 1 way 1 over way 0 and bit 2 way 3 over way 2
  function automatic int lru_victim(input logic [2:0] bits);
    return bits[0] ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
  endfunction

  // a hit or an install points the bits away from its way
  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input int way);
    logic [2:0] next;
    next = bits;
    if (way < 2) begin
      next[0] = 1'b1;
      next[1] = way == 0;
    end else begin
      next[0] = 1'b0;
      next[2] = way == 2;
    end
    return next;
  endfunction

  // Four lines fill a set in ways 0 to 3, hits touch some of them, and a fifth SA then evicts
  // the way that the LRU bits name. Every line is dirty, so the victim is the one written back.
  task automatic lru_victims();
    int slices[6] = '{0, 1, 2, 3, 1, 3};
    int sets[6] = '{56, 56, 56, 56, 0, 63};
    int touches[4][2] = '{'{-1, -1}, '{0, -1}, '{0, 2}, '{2, 0}};
    logic [2:0] bits[6];
    longint written[6][4];
    int victim;
    int evicted;

    model.read_latency_min = 20;
    model.read_latency_max = 20;
    for (int round = 0; round < 4; round++) begin
      step($sformatf("pseudo-LRU victim after touches %0d, %0d in six sets", touches[round][0], touches[round][1]));
      for (int way = 0; way < 4; way++) begin
        foreach (sets[i]) begin
          lookup(sa_of(slices[i], sets[i], 50 + 8 * round + way), STATUS_OK);
          bits[i] = lru_touch(way == 0 ? 3'b000 : bits[i], way);
        end
        wait_drained();
      end
      for (int touch = 0; touch < 2; touch++) begin
        if (touches[round][touch] < 0)
          continue;
        foreach (sets[i]) begin
          lookup(sa_of(slices[i], sets[i], 50 + 8 * round + touches[round][touch]), STATUS_OK);
          bits[i] = lru_touch(bits[i], touches[round][touch]);
        end
        wait_drained();
      end
      foreach (sets[i])
        for (int way = 0; way < 4; way++)
          written[i][way] = model.association(sa_of(slices[i], sets[i], 50 + 8 * round + way)).write_cycle;
      foreach (sets[i])
        lookup(sa_of(slices[i], sets[i], 50 + 8 * round + 4), STATUS_OK);
      wait_drained();
      wait_writes_idle();
      foreach (sets[i]) begin
        victim = lru_victim(bits[i]);
        evicted = -1;
        for (int way = 0; way < 4; way++)
          if (model.association(sa_of(slices[i], sets[i], 50 + 8 * round + way)).write_cycle != written[i][way])
            evicted = evicted == -1 ? way : 4;
        check(evicted == victim,
              $sformatf("set %0d of slice %0d, LRU bits %b: the fifth SA evicted %s, expected way %0d",
                        sets[i], slices[i], bits[i],
                        evicted < 0 ? "no way" : evicted > 3 ? "several ways" : $sformatf("way %0d", evicted),
                        victim));
      end
      command(2'd2);
      wait_command();
      wait_writes_idle();
      check_flushed();
    end
    model.read_latency_min = 20;
    model.read_latency_max = 60;
  endtask

  task automatic locked_way_kept();
    logic [19:0] locked;
    logic [19:0] newcomer;
    logic [19:0] busy;
    longint reads_before;

    step("a locked way passed over while its replays wait for credits");
    busy = sa_of(1, 31, 1);
    lookup(busy, STATUS_OK);
    model.read_latency_min = 30;
    model.read_latency_max = 30;
    for (int way = 0; way < 3; way++) begin
      reads_before = model.reads_issued;
      doorbell(sa_of(0, 30, 40 + way));
      wait_reads(reads_before + 1);
      wait_cycles(60);
    end
    wait_drained();

    locked = sa_of(0, 30, 43);
    newcomer = sa_of(0, 30, 44);
    model.read_latency_min = 200;
    model.read_latency_max = 200;
    reads_before = model.reads_issued;
    for (int i = 0; i < 3; i++)
      lookup(locked, STATUS_OK);
    wait_reads(reads_before + 1);
    ready_mode = 1;
    ready_percent = 0;
    for (int i = 0; i < 16; i++)
      lookup(busy, STATUS_OK);
    wait_cycles(250);
    doorbell(sa_of(0, 30, 42));
    wait_cycles(10);
    doorbell(sa_of(0, 30, 40));
    wait_cycles(10);
    model.read_latency_min = 30;
    model.read_latency_max = 30;
    reads_before = model.reads_issued;
    doorbell(newcomer);
    wait_reads(reads_before + 1);
    wait_cycles(60);
    ready_mode = 0;
    wait_drained();
    check(model.association(locked).reads == 1 && model.association(newcomer).reads == 1,
          $sformatf("the locked SA was read %0d times and the newcomer %0d times, expected once each",
                    model.association(locked).reads, model.association(newcomer).reads));

    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
  endtask

  // directed cases that the random runs reach too seldom
  task automatic test_directed();
    string text;

    check($value$plusargs("sram_upset=%s", text), "the directed run needs +sram_upset");
    check($value$plusargs("sram_fault=%s", text), "the directed run needs +sram_fault");
    test_parity();
    statuses_per_slice();
    doorbells_behind_lookups();
    invalidate_in_stream();
    full_sets();
    lru_victims();
    locked_way_kept();

    // last, because the MBIST writes would count towards the upset
    set_enable(0);
    wait_cycles(100);
    run_faulty_mbist();
  endtask

  task automatic wait_doorbells();
    while (doorbell_queue.size() > 0 || db_valid)
      @(posedge clk);
  endtask

  // One doorbell is dropped near a read or a W1C of IRQ_STATUS, offered delay clk cycles after
  // the pclk edge before the setup phase. Each access starts on an idle bus, so that reads and
  // writes reach the clk domain with the same latency.
  task automatic drop_near_access(input bit write, input int delay, output bit set);
    logic [31:0] data;

    repeat (3) @(posedge pclk);
    fork
      begin
        if (write)
          apb_write(REG_IRQ_STATUS, 32'h20);
        else
          apb_read(REG_IRQ_STATUS, data);
      end
      begin
        repeat (delay) @(negedge clk);
        doorbell(sa_of(1, 12, 3));
      end
    join
    wait_doorbells();
    wait_cycles(10);
    if (write)
      apb_read(REG_IRQ_STATUS, data);
    register_checks++;
    set = data[5];
    apb_write(REG_IRQ_STATUS, 32'h20);
  endtask

  // clk_reset raises rst_n 0.37 clk periods after its last edge. The write is started two pclk
  // edges before that, so that its access phase begins at the first pclk edge after it.
  task automatic write_at_clk_release(input int low_cycles, input logic [11:0] address, input logic [31:0] data);
    realtime release_time;

    wait (clk_reset_edges == low_cycles - 30);
    release_time = $realtime + 30.37 * period_ns;
    @(posedge pclk);
    while ($realtime + 10.0 < release_time)
      @(posedge pclk);
    fork
      apb_write(address, data, 1'b1);
      begin
        @(posedge rst_n);
        check(apb_psel && !apb_penable, "APB write not in its setup phase when rst_n rose");
        @(posedge pclk);
        @(negedge pclk);
        check(apb_penable, "APB write not in its access phase after the first pclk edge after rst_n rose");
      end
    join
  endtask

  // doorbell dropped interrupt
  // The steps follow the regs run in the same simulation, so they begin with a flush and a clk
  // reset, which give them the register state of power-on.
  task automatic test_irq_drop();
    logic [31:0] dropped;
    int first_unseen;
    int trials;
    bit set;

    step("flush and clk reset before the interrupt steps");
    wait_drained();
    command(2'd2);
    wait_command();
    wait_writes_idle();
    check_flushed();
    clk_reset(20);
    repeat (6) @(posedge pclk);

    step("doorbells and lookups with nothing dropped");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS at the start of the steps");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE at the start of the steps");
    configure();
    for (int i = 0; i < 4; i++) begin
      doorbell(sa_of(i, 10, 1));
      wait_cycles(8);
    end
    wait_cycles(100);
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 10 + i / 4, 1), STATUS_OK);
    wait_drained();
    wait_cycles(20);
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h0, "STAT_DB_DROPPED with enable set");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with no doorbell dropped");
    check(!apb_irq, "apb_irq high with no event");

    step("a dropped doorbell sets bit 5");
    set_enable(0);
    wait_cycles(10);
    doorbell(sa_of(2, 12, 1));
    wait_drained();
    wait_cycles(20);
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h1, "STAT_DB_DROPPED after a doorbell with enable clear");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a dropped doorbell");

    step("apb_irq with bit 5 masked and enabled");
    repeat (8) @(posedge pclk);
    check(!apb_irq, "apb_irq high with bit 5 set and IRQ_ENABLE 1F");
    apb_write(REG_IRQ_ENABLE, 32'h20);
    repeat (4) @(posedge pclk);
    check(apb_irq, "apb_irq low with bit 5 set and enabled");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE bit 5");
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    repeat (4) @(posedge pclk);
    check(!apb_irq, "apb_irq high after bit 5 was masked");
    apb_write(REG_IRQ_ENABLE, 32'h20);
    repeat (4) @(posedge pclk);
    check(apb_irq, "apb_irq low after bit 5 was enabled again");

    step("W1C of bit 5 and the unused bits");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a write of 0");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFC0);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a write of ones to bits 31:6");
    check(apb_irq, "apb_irq low after writes that leave bit 5");
    apb_write(REG_IRQ_STATUS, 32'h20);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a W1C of bit 5");
    repeat (4) @(posedge pclk);
    check(!apb_irq, "apb_irq high after bit 5 was cleared");

    // all ones
    doorbell(sa_of(3, 12, 1));
    wait_drained();
    wait_cycles(20);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a second dropped doorbell");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a write of all ones");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after a write of all ones");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a write of ones to bits 31:6");

    step("a drop in the cycle of a W1C of bit 5");
    apb_read(REG_DB_DROPPED, dropped);
    trials = 0;

    // reads: first delay missed
    first_unseen = -1;
    for (int delay = 0; delay < 40 && first_unseen < 0; delay++) begin
      drop_near_access(1'b0, delay, set);
      trials++;
      if (!set)
        first_unseen = delay;
    end
    $display("reads miss a drop offered %0d clk cycles after the pclk edge before the setup phase", first_unseen);
    check(first_unseen >= 3, $sformatf("reads saw no drop before delay %0d", first_unseen));

    // W1C: set from that delay on
    for (int delay = 0; delay <= first_unseen + 2; delay++) begin
      drop_near_access(1'b1, delay, set);
      trials++;
      check(set == (delay >= first_unseen),
            $sformatf("bit 5 is %0d after a W1C with a drop at delay %0d, reads miss drops from delay %0d",
                      set, delay, first_unseen));
    end
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, dropped + 32'(trials), "STAT_DB_DROPPED after the drops near accesses");

    step("rst_n alone in traffic");
    doorbell(sa_of(0, 12, 1));
    wait_drained();
    configure();
    apb_write(REG_IRQ_ENABLE, 32'h3F);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS before the clk reset");
    check(apb_irq, "apb_irq low before the clk reset");
    start_traffic();
    wait_cycles(600);
    feed_doorbell_percent = 0;
    wait_doorbells();
    fork
      clk_reset(60);
      begin
        wait (clk_reset_edges == 2);
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        check(!apb_irq, "apb_irq high four pclk cycles after rst rose");
        stop_traffic();
        lookup_queue.delete();
      end
      write_at_clk_release(60, REG_IRQ_ENABLE, 32'h3F);
    join

    // outside the error window
    repeat (6) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the clk reset");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the clk reset and a write right after it");
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h0, "STAT_DB_DROPPED after the clk reset");
    check(!apb_irq, "apb_irq high after the clk reset");

    step("doorbells dropped after the clk reset");
    doorbell(sa_of(1, 12, 1));
    doorbell(sa_of(2, 12, 1));
    wait_doorbells();
    wait_cycles(20);
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h2, "STAT_DB_DROPPED for two doorbells after the clk reset");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS for doorbells after the clk reset");

    step("doorbell waiting at the end of a clk reset");
    fork
      clk_reset(60);
      begin
        wait (clk_reset_edges == 6);
        doorbell(sa_of(3, 12, 1));
      end
      write_at_clk_release(60, REG_IRQ_STATUS, 32'h20);
    join
    repeat (6) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a W1C right after the clk reset");
    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h1, "STAT_DB_DROPPED for the doorbell waiting in the clk reset");

    // lookups after the resets
    configure();
    for (int i = 0; i < 8; i++)
      lookup(sa_of(i % 4, 13, 1), STATUS_OK);
    wait_drained();
  endtask

  // lookups whose tag has bit 11 set
  task automatic high_tag_lookups();
    step("lookups with the top tag bit set in each slice");
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 3; i++)
        lookup(sa_of(slice, 33, 12'h800 + slice), STATUS_OK);
    wait_drained();
  endtask

  // The host model fails both beats or the last one only. For a failure on beat 0 alone the
  // error is taken off the read once beat 0 is on the bus, and the read error is logged here.
  task automatic fail_first_beat(input logic [19:0] sa);
    bit seen;

    model.read_error_sa[int'(sa)] = 1;
    lookup(sa, STATUS_ERROR);
    seen = 0;
    for (int i = 0; i < 2000 && !seen; i++) begin
      @(negedge clk);
      if (axi_rvalid && !axi_rlast && u_host.r_current >= 0 && u_host.reads[u_host.r_current].sa == sa) begin
        u_host.reads[u_host.r_current].error = 0;
        model.read_error(sa, cycle);
        seen = 1;
      end
    end
    model.read_error_sa.delete(int'(sa));
    check(seen, $sformatf("beat 0 of the fetch of SA %h never came", sa));
  endtask

  // read errors on one beat
  task automatic one_beat_read_errors();
    logic [19:0] last_beat;
    logic [19:0] first_beat;

    step("interrupt and ERR_SA for read errors on one beat");
    last_beat = sa_of(3, 44, 6);
    first_beat = sa_of(0, 44, 6);
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "read error interrupt before the one-beat errors");

    model.read_error_sa[int'(last_beat)] = 1;
    model.read_error_last_beat_only[int'(last_beat)] = 1;
    lookup(last_beat, STATUS_ERROR);
    wait_drained();
    model.read_error_sa.delete();
    model.read_error_last_beat_only.delete();
    apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, last_beat}, "ERR_SA after a read error on beat 1 alone");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "read error interrupt after an error on beat 1 alone");
    apb_write(REG_IRQ_STATUS, 32'h2);

    fail_first_beat(first_beat);
    wait_drained();
    apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, first_beat}, "ERR_SA after a read error on beat 0 alone");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "read error interrupt after an error on beat 0 alone");
    apb_write(REG_IRQ_STATUS, 32'h2);

    lookup(last_beat, STATUS_OK);
    lookup(first_beat, STATUS_OK);
    wait_drained();
  endtask

  // every bit of ERR_SA at 1 and at 0
  task automatic err_sa_bits();
    logic [19:0] pattern[2];

    step("ERR_SA after read errors of SAs 55555 and AAAAA");
    pattern[0] = 20'h5_5555;
    pattern[1] = 20'hA_AAAA;
    foreach (pattern[i]) begin
      model.read_error_sa[int'(pattern[i])] = 1;
      lookup(pattern[i], STATUS_ERROR);
      wait_drained();
      model.read_error_sa.delete();
      apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, pattern[i]},
                 $sformatf("ERR_SA after a read error of SA %h", pattern[i]));
      apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, $sformatf("read error interrupt for SA %h", pattern[i]));
      apb_write(REG_IRQ_STATUS, 32'h2);
    end
    wait_cycles(70);
    foreach (pattern[i])
      lookup(pattern[i], STATUS_OK);
    wait_drained();
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new(64'(seed) * 64'h1_0000_0001 + 64'h5AC);
    random = new(64'(seed) ^ 64'hB1B1);
    u_host.model = model;
    lookup_expect = -1;
    lookup_forbidden = 1;
    lookup_forbidden_cycle = 8;
    power_on();

    case (test)
      "workload":  test_workload();
      "mbist":     test_mbist();
      "bistfault": test_bistfault();
      "hot": begin
        test_hot();
        replay_miss_without_slot(16, 1);
      end
      "evict": begin
        test_evict();
        high_tag_lookups();
      end
      "race":      test_race();
      "slverr": begin
        test_slverr();
        retry_while_draining();
        one_beat_read_errors();
        err_sa_bits();
      end
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "regs": begin
        test_regs();
        test_irq_drop();
      end
      "directed":  test_directed();
      "irq_drop":  test_irq_drop();
      default:     model.fail($sformatf("unknown test %s", test));
    endcase
    wait_drained();
    finish_run();
  end

  initial begin : watchdog
    #300_000;
    model.fail("watchdog: the run did not finish in 300 us");
    finish_run();
  end

endmodule
