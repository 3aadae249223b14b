--- a/tb/sac_tb.sv
+++ b/tb/sac_tb.sv
@@ -1026,34 +1026,35 @@
   // of that lookup waits for an output credit while three parked lookups lock the other ways
   // of the set, a prefetch of a fifth SA then evicts the line, and the replay misses while
   // doorbell fetches hold all but one fetch slot. The lookup must still be answered once a
-  // slot frees. Seven more misses in other slices wait beside them, so that the target takes
-  // park entry 10. The lookup is driven as the fetch's read data arrive, which dispatches it
-  // just ahead of the install, and a round is repeated one cycle later until the target is
-  // fetched a second time.
-  task automatic replay_miss_without_slot();
+  // slot frees. More misses in other slices wait beside them, seven by default, so that the
+  // target takes park entry 3 + others. The lookup is driven as the fetch's read data arrive,
+  // which dispatches it just ahead of the install, and a round is repeated one cycle later
+  // until the target is fetched a second time. A later batch uses SAs that no earlier batch
+  // has cached.
+  task automatic replay_miss_without_slot(input int others = 7, input int batch = 0);
     logic [19:0] hit;
     logic [19:0] target;
     longint reads_before;
     longint fetched;
     bit reached;
 
-    step("a replay that misses while no fetch slot is spare");
+    step($sformatf("a replay that misses while no fetch slot is spare, park entry %0d", 3 + others));
     hit = sa_of(0, 21, 1);
     lookup(hit, STATUS_OK);
     wait_drained();
     reached = 0;
     for (int round = 0; round < 3 && !reached; round++) begin
-      target = sa_of(2, 20 + round, 4);
+      target = sa_of(2, 20 + 4 * batch + round, 4);
       model.read_latency_min = 300;
       model.read_latency_max = 300;
       reads_before = model.reads_issued;
       for (int way = 1; way < 4; way++) begin
-        lookup(sa_of(2, 20 + round, way), STATUS_OK);
-        lookup(sa_of(2, 20 + round, way), STATUS_OK);
+        lookup(sa_of(2, 20 + 4 * batch + round, way), STATUS_OK);
+        lookup(sa_of(2, 20 + 4 * batch + round, way), STATUS_OK);
       end
-      for (int i = 0; i < 7; i++)
-        lookup(sa_of(i % 2 == 0 ? 1 : 3, 30 + i, 9 + round), STATUS_OK);
-      wait_reads(reads_before + 10);
+      for (int i = 0; i < others; i++)
+        lookup(sa_of(i % 2 == 0 ? 1 : 3, 30 + i, 9 + 3 * batch + round), STATUS_OK);
+      wait_reads(reads_before + 3 + others);
       model.read_latency_min = 100;
       model.read_latency_max = 100;
       reads_before = model.reads_issued;
@@ -1074,13 +1075,13 @@
       model.read_latency_min = 30;
       model.read_latency_max = 30;
       reads_before = model.reads_issued;
-      doorbell(sa_of(2, 20 + round, 5));
+      doorbell(sa_of(2, 20 + 4 * batch + round, 5));
       wait_reads(reads_before + 1);
       wait_cycles(60);
       model.read_latency_min = 600;
       model.read_latency_max = 600;
       for (int i = 0; i < 36; i++) begin
-        doorbell(sa_of(i % 3 == 2 ? 3 : i % 3, 50 + i / 3, 2 + round));
+        doorbell(sa_of(i % 3 == 2 ? 3 : i % 3, 50 + i / 3, 2 + 3 * batch + round));
         wait_cycles(2);
       end
       wait_cycles(100);
@@ -2456,6 +2457,287 @@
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
+  // lookups whose tag has bit 11 set
+  task automatic high_tag_lookups();
+    step("lookups with the top tag bit set in each slice");
+    for (int slice = 0; slice < 4; slice++)
+      for (int i = 0; i < 3; i++)
+        lookup(sa_of(slice, 33, 12'h800 + slice), STATUS_OK);
+    wait_drained();
+  endtask
+
+  // The host model fails both beats or the last one only. For a failure on beat 0 alone the
+  // error is taken off the read once beat 0 is on the bus, and the read error is logged here.
+  task automatic fail_first_beat(input logic [19:0] sa);
+    bit seen;
+
+    model.read_error_sa[int'(sa)] = 1;
+    lookup(sa, STATUS_ERROR);
+    seen = 0;
+    for (int i = 0; i < 2000 && !seen; i++) begin
+      @(negedge clk);
+      if (axi_rvalid && !axi_rlast && u_host.r_current >= 0 && u_host.reads[u_host.r_current].sa == sa) begin
+        u_host.reads[u_host.r_current].error = 0;
+        model.read_error(sa, cycle);
+        seen = 1;
+      end
+    end
+    model.read_error_sa.delete(int'(sa));
+    check(seen, $sformatf("beat 0 of the fetch of SA %h never came", sa));
+  endtask
+
+  // read errors on one beat
+  task automatic one_beat_read_errors();
+    logic [19:0] last_beat;
+    logic [19:0] first_beat;
+
+    step("interrupt and ERR_SA for read errors on one beat");
+    last_beat = sa_of(3, 44, 6);
+    first_beat = sa_of(0, 44, 6);
+    apb_write(REG_IRQ_STATUS, 32'h2);
+    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "read error interrupt before the one-beat errors");
+
+    model.read_error_sa[int'(last_beat)] = 1;
+    model.read_error_last_beat_only[int'(last_beat)] = 1;
+    lookup(last_beat, STATUS_ERROR);
+    wait_drained();
+    model.read_error_sa.delete();
+    model.read_error_last_beat_only.delete();
+    apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, last_beat}, "ERR_SA after a read error on beat 1 alone");
+    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "read error interrupt after an error on beat 1 alone");
+    apb_write(REG_IRQ_STATUS, 32'h2);
+
+    fail_first_beat(first_beat);
+    wait_drained();
+    apb_expect(REG_ERR_SA, 32'hF_FFFF, {12'd0, first_beat}, "ERR_SA after a read error on beat 0 alone");
+    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "read error interrupt after an error on beat 0 alone");
+    apb_write(REG_IRQ_STATUS, 32'h2);
+
+    lookup(last_beat, STATUS_OK);
+    lookup(first_beat, STATUS_OK);
+    wait_drained();
+  endtask
+
   // main
   initial begin
     if (!$value$plusargs("test=%s", test))
@@ -2474,15 +2756,28 @@
       "workload":  test_workload();
       "mbist":     test_mbist();
       "bistfault": test_bistfault();
-      "hot":       test_hot();
-      "evict":     test_evict();
+      "hot": begin
+        test_hot();
+        replay_miss_without_slot(16, 1);
+      end
+      "evict": begin
+        test_evict();
+        high_tag_lookups();
+      end
       "race":      test_race();
-      "slverr":    test_slverr();
+      "slverr": begin
+        test_slverr();
+        one_beat_read_errors();
+      end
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
