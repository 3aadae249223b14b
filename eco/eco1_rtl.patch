--- a/rtl/sac_regs.v
+++ b/rtl/sac_regs.v
@@ -230,8 +230,8 @@
   reg [19:0] cmd_sa_q;
   reg        cmd_valid_q;
   reg [1:0]  cmd_op_q;
-  reg [4:0]  irq_status;
-  reg [4:0]  irq_enable;
+  reg [5:0]  irq_status;
+  reg [5:0]  irq_enable;
   reg [19:0] err_sa_q;
   reg [31:0] lookups;
   reg [31:0] misses;
@@ -240,8 +240,8 @@
 
   // a retry is taken while another command is busy, since that command may wait on a failed entry
   wire        cmd_refused = cmd_valid_q | (cmd_busy & (req_wdata[1:0] != 2'd3));
-  wire [4:0]  irq_events = {ev_mbist_done, ev_cmd_done, ev_parity, ev_read_err, ev_wb_err};
-  wire [4:0]  irq_clear = (do_write && req_index == REG_IRQ_STATUS) ? req_wdata[4:0] : 5'd0;
+  wire [5:0]  irq_events = {ev_db_drop, ev_mbist_done, ev_cmd_done, ev_parity, ev_read_err, ev_wb_err};
+  wire [5:0]  irq_clear = (do_write && req_index == REG_IRQ_STATUS) ? req_wdata[5:0] : 6'd0;
   reg  [31:0] read_value;
 
   always @(*) begin
@@ -250,8 +250,8 @@
       REG_BASE_LO:     read_value = {base_q[25:0], 6'd0};
       REG_BASE_HI:     read_value = base_q[57:26];
       REG_CMD_SA:      read_value = {12'd0, cmd_sa_q};
-      REG_IRQ_STATUS:  read_value = {27'd0, irq_status};
-      REG_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
+      REG_IRQ_STATUS:  read_value = {26'd0, irq_status};
+      REG_IRQ_ENABLE:  read_value = {26'd0, irq_enable};
       REG_ERR_SA:      read_value = {12'd0, err_sa_q};
       REG_BIST_RESULT: read_value = {8'd0, mbist_fail_addr, 7'd0, mbist_fail_macro, 2'd0, mbist_fail, mbist_done};
       REG_LOOKUPS:     read_value = lookups;
@@ -286,8 +286,8 @@
       cmd_sa_q <= 20'd0;
       cmd_valid_q <= 1'b0;
       cmd_op_q <= 2'd0;
-      irq_status <= 5'd0;
-      irq_enable <= 5'd0;
+      irq_status <= 6'd0;
+      irq_enable <= 6'd0;
       err_sa_q <= 20'd0;
       lookups <= 32'd0;
       misses <= 32'd0;
@@ -316,7 +316,7 @@
             cmd_sa_q <= req_wdata[19:0];
           end
           REG_IRQ_ENABLE: begin
-            irq_enable <= req_wdata[4:0];
+            irq_enable <= req_wdata[5:0];
           end
           default: begin
           end
