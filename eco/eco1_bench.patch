--- a/tb/sac_tb.sv
+++ b/tb/sac_tb.sv
@@ -2456,6 +2456,226 @@
     run_faulty_mbist();
   endtask
 
+  task automatic wait_doorbells();
+    while (doorbell_queue.size() > 0 || db_valid)
+      @(posedge clk);
+  endtask
+
+  // One doorbell is dropped near a read or a W1C of IRQ_STATUS, offered delay clk cycles after
+  // the pclk edge before the setup phase. Each access starts on an idle bus, so that reads and
+  // writes reach the clk domain with the same latency.
+  task automatic drop_near_access(input bit write, input int delay, output bit set);
+    logic [31:0] data;
+
+    repeat (3) @(posedge pclk);
+    fork
+      begin
+        if (write)
+          apb_write(REG_IRQ_STATUS, 32'h20);
+        else
+          apb_read(REG_IRQ_STATUS, data);
+      end
+      begin
+        repeat (delay) @(negedge clk);
+        doorbell(sa_of(1, 12, 3));
+      end
+    join
+    wait_doorbells();
+    wait_cycles(10);
+    if (write)
+      apb_read(REG_IRQ_STATUS, data);
+    register_checks++;
+    set = data[5];
+    apb_write(REG_IRQ_STATUS, 32'h20);
+  endtask
+
+  // clk_reset raises rst_n 0.37 clk periods after its last edge. The write is started two pclk
+  // edges before that, so that its access phase begins at the first pclk edge after it.
+  task automatic write_at_clk_release(input int low_cycles, input logic [11:0] address, input logic [31:0] data);
+    realtime release_time;
+
+    wait (clk_reset_edges == low_cycles - 30);
+    release_time = $realtime + 30.37 * period_ns;
+    @(posedge pclk);
+    while ($realtime + 10.0 < release_time)
+      @(posedge pclk);
+    fork
+      apb_write(address, data, 1'b1);
+      begin
+        @(posedge rst_n);
+        check(apb_psel && !apb_penable, "APB write not in its setup phase when rst_n rose");
+        @(posedge pclk);
+        @(negedge pclk);
+        check(apb_penable, "APB write not in its access phase after the first pclk edge after rst_n rose");
+      end
+    join
+  endtask
+
+  // doorbell dropped interrupt
+  // The steps follow the regs run in the same simulation, so they begin with a flush and a clk
+  // reset, which give them the register state of power-on.
+  task automatic test_irq_drop();
+    logic [31:0] dropped;
+    int first_unseen;
+    int trials;
+    bit set;
+
+    step("flush and clk reset before the interrupt steps");
+    wait_drained();
+    command(2'd2);
+    wait_command();
+    wait_writes_idle();
+    check_flushed();
+    clk_reset(20);
+    repeat (6) @(posedge pclk);
+
+    step("doorbells and lookups with nothing dropped");
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS at the start of the steps");
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE at the start of the steps");
+    configure();
+    for (int i = 0; i < 4; i++) begin
+      doorbell(sa_of(i, 10, 1));
+      wait_cycles(8);
+    end
+    wait_cycles(100);
+    for (int i = 0; i < 8; i++)
+      lookup(sa_of(i % 4, 10 + i / 4, 1), STATUS_OK);
+    wait_drained();
+    wait_cycles(20);
+    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h0, "STAT_DB_DROPPED with enable set");
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with no doorbell dropped");
+    check(!apb_irq, "apb_irq high with no event");
+
+    step("a dropped doorbell sets bit 5");
+    set_enable(0);
+    wait_cycles(10);
+    doorbell(sa_of(2, 12, 1));
+    wait_drained();
+    wait_cycles(20);
+    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h1, "STAT_DB_DROPPED after a doorbell with enable clear");
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a dropped doorbell");
+
+    step("apb_irq with bit 5 masked and enabled");
+    repeat (8) @(posedge pclk);
+    check(!apb_irq, "apb_irq high with bit 5 set and IRQ_ENABLE 1F");
+    apb_write(REG_IRQ_ENABLE, 32'h20);
+    repeat (4) @(posedge pclk);
+    check(apb_irq, "apb_irq low with bit 5 set and enabled");
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE bit 5");
+    apb_write(REG_IRQ_ENABLE, 32'h1F);
+    repeat (4) @(posedge pclk);
+    check(!apb_irq, "apb_irq high after bit 5 was masked");
+    apb_write(REG_IRQ_ENABLE, 32'h20);
+    repeat (4) @(posedge pclk);
+    check(apb_irq, "apb_irq low after bit 5 was enabled again");
+
+    step("W1C of bit 5 and the unused bits");
+    apb_write(REG_IRQ_STATUS, 32'h0);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a write of 0");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFC0);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a write of ones to bits 31:6");
+    check(apb_irq, "apb_irq low after writes that leave bit 5");
+    apb_write(REG_IRQ_STATUS, 32'h20);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a W1C of bit 5");
+    repeat (4) @(posedge pclk);
+    check(!apb_irq, "apb_irq high after bit 5 was cleared");
+
+    // all ones
+    doorbell(sa_of(3, 12, 1));
+    wait_drained();
+    wait_cycles(20);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a second dropped doorbell");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a write of all ones");
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after a write of all ones");
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a write of ones to bits 31:6");
+
+    step("a drop in the cycle of a W1C of bit 5");
+    apb_read(REG_DB_DROPPED, dropped);
+    trials = 0;
+
+    // reads: first delay missed
+    first_unseen = -1;
+    for (int delay = 0; delay < 40 && first_unseen < 0; delay++) begin
+      drop_near_access(1'b0, delay, set);
+      trials++;
+      if (!set)
+        first_unseen = delay;
+    end
+    $display("reads miss a drop offered %0d clk cycles after the pclk edge before the setup phase", first_unseen);
+    check(first_unseen >= 3, $sformatf("reads saw no drop before delay %0d", first_unseen));
+
+    // W1C: set from that delay on
+    for (int delay = 0; delay <= first_unseen + 2; delay++) begin
+      drop_near_access(1'b1, delay, set);
+      trials++;
+      check(set == (delay >= first_unseen),
+            $sformatf("bit 5 is %0d after a W1C with a drop at delay %0d, reads miss drops from delay %0d",
+                      set, delay, first_unseen));
+    end
+    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, dropped + 32'(trials), "STAT_DB_DROPPED after the drops near accesses");
+
+    step("rst_n alone in traffic");
+    doorbell(sa_of(0, 12, 1));
+    wait_drained();
+    configure();
+    apb_write(REG_IRQ_ENABLE, 32'h3F);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS before the clk reset");
+    check(apb_irq, "apb_irq low before the clk reset");
+    start_traffic();
+    wait_cycles(600);
+    feed_doorbell_percent = 0;
+    wait_doorbells();
+    fork
+      clk_reset(60);
+      begin
+        wait (clk_reset_edges == 2);
+        repeat (4) @(posedge pclk);
+        @(negedge pclk);
+        check(!apb_irq, "apb_irq high four pclk cycles after rst rose");
+        stop_traffic();
+        lookup_queue.delete();
+      end
+      write_at_clk_release(60, REG_IRQ_ENABLE, 32'h3F);
+    join
+
+    // outside the error window
+    repeat (6) @(posedge pclk);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the clk reset");
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the clk reset and a write right after it");
+    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h0, "STAT_DB_DROPPED after the clk reset");
+    check(!apb_irq, "apb_irq high after the clk reset");
+
+    step("doorbells dropped after the clk reset");
+    doorbell(sa_of(1, 12, 1));
+    doorbell(sa_of(2, 12, 1));
+    wait_doorbells();
+    wait_cycles(20);
+    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h2, "STAT_DB_DROPPED for two doorbells after the clk reset");
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS for doorbells after the clk reset");
+
+    step("doorbell waiting at the end of a clk reset");
+    fork
+      clk_reset(60);
+      begin
+        wait (clk_reset_edges == 6);
+        doorbell(sa_of(3, 12, 1));
+      end
+      write_at_clk_release(60, REG_IRQ_STATUS, 32'h20);
+    join
+    repeat (6) @(posedge pclk);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after a W1C right after the clk reset");
+    apb_expect(REG_DB_DROPPED, 32'hFFFF_FFFF, 32'h1, "STAT_DB_DROPPED for the doorbell waiting in the clk reset");
+
+    // lookups after the resets
+    configure();
+    for (int i = 0; i < 8; i++)
+      lookup(sa_of(i % 4, 13, 1), STATUS_OK);
+    wait_drained();
+  endtask
+
   // main
   initial begin
     if (!$value$plusargs("test=%s", test))
@@ -2481,8 +2701,12 @@
       "reset_clk": test_reset_clk();
       "reset_apb": test_reset_apb();
       "reset_tap": test_reset_tap();
-      "regs":      test_regs();
+      "regs": begin
+        test_regs();
+        test_irq_drop();
+      end
       "directed":  test_directed();
+      "irq_drop":  test_irq_drop();
       default:     model.fail($sformatf("unknown test %s", test));
     endcase
     wait_drained();
