module sac_slice #(
  parameter WB_DEPTH = 3
) (
  input                 clk,
  input                 rst,
  input                 op_valid,
  input  [2:0]          op_kind,
  input  [5:0]          op_set,
  input  [11:0]         op_tag,
  input  [13:0]         op_len,
  input  [11:0]         op_ctag,
  input  [4:0]          op_ref,
  input                 op_lock,
  input                 op_unlock,
  input  [255:0]        fill_data,
  output                rpt_valid,
  output [2:0]          rpt_kind,
  output [5:0]          rpt_set,
  output [11:0]         rpt_tag,
  output [13:0]         rpt_len,
  output [11:0]         rpt_ctag,
  output [4:0]          rpt_ref,
  output                rpt_hit,
  output [1:0]          rpt_way,
  output                rpt_dropped,
  output                rpt_parity,
  output                rpt_evict,
  output [1:0]          rpt_evict_entry,
  output                rpt_wb_match,
  output [1:0]          rpt_wb_entry,
  output                rsp_valid,
  output [11:0]         rsp_ctag,
  output [17:0]         rsp_sa_high,
  output [2:0]          rsp_status,
  output [511:0]        rsp_data,
  output [WB_DEPTH-1:0] wb_pending,
  output [WB_DEPTH-1:0] wb_live,
  output [WB_DEPTH-1:0] wb_failed,
  input                 wb_rd_valid,
  input  [1:0]          wb_rd_entry,
  input                 wb_rd_beat,
  output [255:0]        wb_rd_data,
  output [17:0]         wb_rd_sa_high,
  input                 wb_issue_valid,
  input  [1:0]          wb_issue_entry,
  input                 wb_resp_valid,
  input  [1:0]          wb_resp_entry,
  input                 wb_resp_err,
  input                 wb_retry,
  input                 cache_clear,
  input                 bist_active,
  input                 bist_ce,
  input                 bist_we,
  input  [7:0]          bist_addr,
  input                 bist_data,
  input                 bist_cmp,
  input                 bist_exp,
  output [5:0]          bist_fail,
  input  [3:0]          scan_in,
  output [3:0]          scan_out,
  input                 scan_en,
  input                 scan_mode
);

  // reset register
  // rst is registered once here, so the top's reset net ends on one flip-flop. the
  // slice enters and leaves reset one cycle after rst.
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // mbist broadcast, one register stage each way
  reg       bist_active_q;
  reg       bist_ce_q;
  reg       bist_we_q;
  reg [7:0] bist_addr_q;
  reg       bist_data_q;
  reg       bist_cmp_q;
  reg       bist_exp_q;
  reg [5:0] bist_fail_q;

  wire [5:0] collar_fail;

  always @(posedge clk) begin
    if (rst_q) begin
      bist_active_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_exp_q <= 1'b0;
      bist_fail_q <= 6'd0;
    end else begin
      bist_active_q <= bist_active;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_exp_q <= bist_exp;
      bist_fail_q <= collar_fail;
    end
  end

  assign bist_fail = bist_fail_q;

  // scan chains are stitched in layout
  assign scan_out = 4'd0;

  // tag stage
  wire        tag_read_valid;
  wire [5:0]  tag_read_set;
  wire [5:0]  lookup_set;
  wire [11:0] lookup_tag;
  wire [3:0]  line_valid;
  wire [3:0]  line_dirty;
  wire [3:0]  line_lock;
  wire [2:0]  lru;
  wire        poison;
  wire        parity_error;
  wire        hit;
  wire [1:0]  hit_way;
  wire [47:0] way_tag;
  wire [1:0]  victim_way;
  wire        victim_found;
  wire        state_write;
  wire [3:0]  valid_next;
  wire [3:0]  dirty_next;
  wire [3:0]  lock_next;
  wire [2:0]  lru_next;
  wire        poison_next;
  wire        tag_write_slot;
  wire        tag_write;
  wire [1:0]  tag_write_way;

  // write-back buffer
  wire        wb_alloc_valid;
  wire [17:0] wb_alloc_sa;
  wire [1:0]  wb_alloc_entry;
  wire        wb_capture_valid;
  wire [1:0]  wb_capture_entry;
  wire        wb_match_valid;
  wire [1:0]  wb_match_entry;

  // data srams and update
  wire         group_a_ce;
  wire         group_a_we;
  wire [7:0]   group_a_addr;
  wire         group_b_ce;
  wire         group_b_we;
  wire [7:0]   group_b_addr;
  wire         group_b_fill;
  wire [511:0] lane_data;
  wire [511:0] context_now;
  wire [255:0] update_lanes;
  wire         forward_recent;
  wire         forward_older;
  wire         rmw_active;
  wire         rmw_force_error;
  wire [13:0]  rmw_len;

  sac_slice_ctl u_ctl (
    .clk              (clk),
    .rst              (rst_q),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_set           (op_set),
    .op_tag           (op_tag),
    .op_len           (op_len),
    .op_ctag          (op_ctag),
    .op_ref           (op_ref),
    .op_lock          (op_lock),
    .op_unlock        (op_unlock),
    .rpt_valid        (rpt_valid),
    .rpt_kind         (rpt_kind),
    .rpt_set          (rpt_set),
    .rpt_tag          (rpt_tag),
    .rpt_len          (rpt_len),
    .rpt_ctag         (rpt_ctag),
    .rpt_ref          (rpt_ref),
    .rpt_hit          (rpt_hit),
    .rpt_way          (rpt_way),
    .rpt_dropped      (rpt_dropped),
    .rpt_parity       (rpt_parity),
    .rpt_evict        (rpt_evict),
    .rpt_evict_entry  (rpt_evict_entry),
    .rpt_wb_match     (rpt_wb_match),
    .rpt_wb_entry     (rpt_wb_entry),
    .rsp_valid        (rsp_valid),
    .rsp_ctag         (rsp_ctag),
    .rsp_sa_high      (rsp_sa_high),
    .tag_read_valid   (tag_read_valid),
    .tag_read_set     (tag_read_set),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .line_valid       (line_valid),
    .line_dirty       (line_dirty),
    .line_lock        (line_lock),
    .lru              (lru),
    .poison           (poison),
    .parity_error     (parity_error),
    .hit              (hit),
    .hit_way          (hit_way),
    .way_tag          (way_tag),
    .victim_way       (victim_way),
    .victim_found     (victim_found),
    .state_write      (state_write),
    .valid_next       (valid_next),
    .dirty_next       (dirty_next),
    .lock_next        (lock_next),
    .lru_next         (lru_next),
    .poison_next      (poison_next),
    .tag_write_slot   (tag_write_slot),
    .tag_write        (tag_write),
    .tag_write_way    (tag_write_way),
    .wb_alloc_valid   (wb_alloc_valid),
    .wb_alloc_sa      (wb_alloc_sa),
    .wb_alloc_entry   (wb_alloc_entry),
    .wb_capture_valid (wb_capture_valid),
    .wb_capture_entry (wb_capture_entry),
    .wb_match_valid   (wb_match_valid),
    .wb_match_entry   (wb_match_entry),
    .group_a_ce       (group_a_ce),
    .group_a_we       (group_a_we),
    .group_a_addr     (group_a_addr),
    .group_b_ce       (group_b_ce),
    .group_b_we       (group_b_we),
    .group_b_addr     (group_b_addr),
    .group_b_fill     (group_b_fill),
    .forward_recent   (forward_recent),
    .forward_older    (forward_older),
    .rmw_active       (rmw_active),
    .rmw_force_error  (rmw_force_error),
    .rmw_len          (rmw_len)
  );

  sac_slice_tag u_tag (
    .clk            (clk),
    .rst            (rst_q),
    .next_set       (op_set),
    .read_valid     (tag_read_valid),
    .read_set       (tag_read_set),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .line_valid     (line_valid),
    .line_dirty     (line_dirty),
    .line_lock      (line_lock),
    .lru            (lru),
    .poison         (poison),
    .parity_error   (parity_error),
    .hit            (hit),
    .hit_way        (hit_way),
    .way_tag        (way_tag),
    .victim_way     (victim_way),
    .victim_found   (victim_found),
    .state_write    (state_write),
    .valid_next     (valid_next),
    .dirty_next     (dirty_next),
    .lock_next      (lock_next),
    .lru_next       (lru_next),
    .poison_next    (poison_next),
    .tag_write_slot (tag_write_slot),
    .tag_write      (tag_write),
    .tag_write_way  (tag_write_way),
    .cache_clear    (cache_clear),
    .bist_active    (bist_active_q),
    .bist_ce        (bist_ce_q),
    .bist_we        (bist_we_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_cmp       (bist_cmp_q),
    .bist_exp       (bist_exp_q),
    .bist_fail      (collar_fail[1:0])
  );

  sac_slice_data u_data (
    .clk          (clk),
    .group_a_ce   (group_a_ce),
    .group_a_we   (group_a_we),
    .group_a_addr (group_a_addr),
    .group_b_ce   (group_b_ce),
    .group_b_we   (group_b_we),
    .group_b_addr (group_b_addr),
    .group_b_fill (group_b_fill),
    .update_lanes (update_lanes),
    .fill_data    (fill_data),
    .lane_data    (lane_data),
    .bist_active  (bist_active_q),
    .bist_ce      (bist_ce_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_cmp     (bist_cmp_q),
    .bist_exp     (bist_exp_q),
    .bist_fail    (collar_fail[5:2])
  );

  sac_slice_rmw u_rmw (
    .clk            (clk),
    .rst            (rst_q),
    .lane_data      (lane_data),
    .forward_recent (forward_recent),
    .forward_older  (forward_older),
    .active         (rmw_active),
    .force_error    (rmw_force_error),
    .len            (rmw_len),
    .context_now    (context_now),
    .update_lanes   (update_lanes),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data)
  );

  sac_slice_wb #(
    .WB_DEPTH (WB_DEPTH)
  ) u_wb (
    .clk            (clk),
    .rst            (rst_q),
    .alloc_valid    (wb_alloc_valid),
    .alloc_sa       (wb_alloc_sa),
    .alloc_entry    (wb_alloc_entry),
    .capture_valid  (wb_capture_valid),
    .capture_entry  (wb_capture_entry),
    .capture_data   (context_now),
    .match_sa       ({lookup_tag, lookup_set}),
    .match_valid    (wb_match_valid),
    .match_entry    (wb_match_entry),
    .wb_pending     (wb_pending),
    .wb_live        (wb_live),
    .wb_failed      (wb_failed),
    .wb_rd_valid    (wb_rd_valid),
    .wb_rd_entry    (wb_rd_entry),
    .wb_rd_beat     (wb_rd_beat),
    .wb_rd_data     (wb_rd_data),
    .wb_rd_sa_high  (wb_rd_sa_high),
    .wb_issue_valid (wb_issue_valid),
    .wb_issue_entry (wb_issue_entry),
    .wb_resp_valid  (wb_resp_valid),
    .wb_resp_entry  (wb_resp_entry),
    .wb_resp_err    (wb_resp_err),
    .wb_retry       (wb_retry)
  );

endmodule
