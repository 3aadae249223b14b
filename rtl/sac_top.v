module sac_top (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,
  input          tck,
  input          trst_n,

  input          lkp_valid,
  output         lkp_ready,
  input  [19:0]  lkp_sa,
  input  [13:0]  lkp_len,
  input  [11:0]  lkp_tag,

  input          db_valid,
  output         db_ready,
  input  [19:0]  db_sa,

  output         ctx_valid,
  input          ctx_ready,
  output [11:0]  ctx_tag,
  output [19:0]  ctx_sa,
  output [2:0]   ctx_status,
  output [511:0] ctx_data,

  output         axi_arvalid,
  input          axi_arready,
  output [5:0]   axi_arid,
  output [63:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  input          axi_rvalid,
  output         axi_rready,
  input  [5:0]   axi_rid,
  input  [255:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,
  output         axi_awvalid,
  input          axi_awready,
  output [5:0]   axi_awid,
  output [63:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  output         axi_wvalid,
  input          axi_wready,
  output [255:0] axi_wdata,
  output [31:0]  axi_wstrb,
  output         axi_wlast,
  input          axi_bvalid,
  output         axi_bready,
  input  [5:0]   axi_bid,
  input  [1:0]   axi_bresp,

  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         apb_irq,

  input          jtag_tms,
  input          jtag_tdi,
  output         jtag_tdo,

  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          scan_en,
  input          scan_mode
);

  // write-back entries per slice, the default of sac_slice
  localparam WB_DEPTH = 3;

  wire axi_busy;
  wire [19:0] axi_err_sa;
  wire bist_active;
  wire [7:0] bist_addr;
  wire bist_ce;
  wire bist_cmp;
  wire bist_data;
  wire bist_exp;
  wire [25:0] bist_fail;
  wire bist_we;
  wire cmd_busy;
  wire cmd_pending;
  wire [1:0] cmd_op;
  wire [19:0] cmd_sa;
  wire cmd_valid;
  wire [19:0] db_match_sa;
  wire db_park_hit;
  wire [4:0] db_park_idx;
  wire db_slot_hit;
  wire [4:0] db_slot_idx;
  wire enable;
  wire [23:0] entry_hold;
  wire [19:0] err_sa;
  wire [19:0] ev_alloc_sa;
  wire ev_cmd_done;
  wire ev_db_drop;
  wire ev_entry_alloc;
  wire [4:0] ev_entry_alloc_idx;
  wire ev_entry_free;
  wire [4:0] ev_entry_free_idx;
  wire ev_lookup;
  wire ev_miss;
  wire ev_parity;
  wire ev_read_err;
  wire ev_slot_alloc;
  wire [4:0] ev_slot_alloc_idx;
  wire ev_slot_free;
  wire [4:0] ev_slot_free_idx;
  wire ev_wb_err;
  wire fetch_ready;
  wire [19:0] fetch_sa;
  wire [4:0] fetch_slot;
  wire fetch_valid;
  wire [255:0] fill_data;
  wire fill_done_err;
  wire [4:0] fill_done_slot;
  wire fill_done_valid;
  wire [4:0] free_entries;
  wire [8:0] free_rows;
  wire [5:0] free_slots;
  wire [4:0] inst_slot;
  wire inst_valid;
  wire intake_idle;
  wire [19:0] lkp_match_sa;
  wire lkp_park_hit;
  wire [4:0] lkp_park_idx;
  wire lkp_slot_hit;
  wire [4:0] lkp_slot_idx;
  wire mbist_active;
  wire mbist_clear;
  wire mbist_done;
  wire [7:0] mbist_fail_addr;
  wire [4:0] mbist_fail_macro;
  wire mbist_idle_all;
  wire mbist_result_done;
  wire mbist_result_fail;
  wire mbist_running;
  wire [11:0] op_ctag;
  wire [2:0] op_kind;
  wire [13:0] op_len;
  wire op_lock;
  wire [4:0] op_ref;
  wire [5:0] op_set;
  wire [11:0] op_tag;
  wire op_unlock;
  wire [3:0] op_valid;
  wire [19:0] parity_sa;
  wire park_empty;
  wire [4:0] park_inst_entry;
  wire park_inst_lock;
  wire park_inst_ready;
  wire [3:0] park_inst_room;
  wire [19:0] park_inst_sa;
  wire [4:0] park_inst_slot;
  wire park_inst_take;
  wire pclk_int;
  wire proc_answered;
  wire [11:0] proc_ctag;
  wire proc_epoch;
  wire [2:0] proc_kind;
  wire [13:0] proc_len;
  wire proc_lock;
  wire proc_miss_event;
  wire [7:0] proc_next;
  wire proc_parity;
  wire proc_park;
  wire [4:0] proc_ref;
  wire [7:0] proc_row;
  wire [19:0] proc_sa;
  wire proc_skip;
  wire proc_slice_op;
  wire [11:0] proc_track;
  wire proc_valid;
  wire [1:0] proc_wb_entry;
  wire proc_wb_match;
  wire prst;
  wire r_beat;
  wire [255:0] r_data;
  wire r_err;
  wire r_ready;
  wire [4:0] r_slot;
  wire [19:0] r_slot_sa;
  wire r_valid;
  wire [11:0] replay_ctag;
  wire [4:0] replay_entry;
  wire replay_epoch;
  wire [1:0] replay_kind;
  wire [13:0] replay_len;
  wire [7:0] replay_next;
  wire [7:0] replay_row;
  wire [19:0] replay_sa;
  wire replay_take;
  wire replay_unlock;
  wire replay_valid;
  wire [47:0] rpt_ctag;
  wire [3:0] rpt_dropped;
  wire [3:0] rpt_evict;
  wire [7:0] rpt_evict_entry;
  wire [3:0] rpt_hit;
  wire [55:0] rpt_len;
  wire [3:0] rpt_parity;
  wire [19:0] rpt_ref;
  wire [23:0] rpt_set;
  wire [47:0] rpt_tag;
  wire [3:0] rpt_valid;
  wire [7:0] rpt_wb_entry;
  wire [3:0] rpt_wb_match;
  wire [47:0] rsp_ctag;
  wire [2047:0] rsp_data;
  wire [71:0] rsp_sa_high;
  wire [11:0] rsp_status;
  wire [3:0] rsp_valid;
  wire rst;
  wire [31:0] slot_hold;
  wire tap_bist_start;
  wire [2:0] unresolved_lookups;
  wire [4*WB_DEPTH-1:0] wb_failed;
  wire wb_failed_any;
  wire [4*WB_DEPTH-1:0] wb_failed_seen;
  wire [1:0] wb_issue_entry;
  wire [3:0] wb_issue_valid;
  wire [4*WB_DEPTH-1:0] wb_live;
  wire [4*WB_DEPTH-1:0] wb_live_seen;
  wire [4*WB_DEPTH-1:0] wb_pending;
  wire wb_rd_beat;
  wire [1023:0] wb_rd_data;
  wire [1:0] wb_rd_entry;
  wire [71:0] wb_rd_sa_high;
  wire [3:0] wb_rd_valid;
  wire [1:0] wb_resp_entry;
  wire wb_resp_err;
  wire [3:0] wb_resp_valid;
  wire wb_retry;
  wire [63:0] ctx_base;
  wire ctx_pop;

  wire proc_fail;
  wire probe_drop;
  wire park_inst_fail;
  // clocks and resets
  sac_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst)
  );

  // scan modes clock the register block from clk
  sac_clock_mux u_pclk_mux (
    .clk_a   (pclk),
    .clk_b   (clk),
    .select  (scan_mode),
    .clk_out (pclk_int)
  );

  sac_reset_sync u_rst_sync_pclk (
    .clk       (pclk_int),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_out   (prst)
  );

  // mbist needs the whole block quiet, with no command on its way
  assign mbist_idle_all = intake_idle & ~axi_busy & ~cmd_pending;
  assign wb_failed_any = |wb_failed;
  assign err_sa = (ev_read_err | ev_wb_err) ? axi_err_sa : parity_sa;

  // scan is stitched in layout
  assign scan_out = 16'h0000;

  sac_intake #(
    .WB_DEPTH (WB_DEPTH)
  ) u_intake (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enable             (enable),
    .lkp_valid          (lkp_valid),
    .lkp_ready          (lkp_ready),
    .lkp_sa             (lkp_sa),
    .lkp_len            (lkp_len),
    .lkp_tag            (lkp_tag),
    .db_valid           (db_valid),
    .db_ready           (db_ready),
    .db_sa              (db_sa),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_set             (op_set),
    .op_tag             (op_tag),
    .op_len             (op_len),
    .op_ctag            (op_ctag),
    .op_ref             (op_ref),
    .op_lock            (op_lock),
    .op_unlock          (op_unlock),
    .inst_valid         (inst_valid),
    .inst_slot          (inst_slot),
    .rpt_valid          (rpt_valid),
    .rpt_hit            (rpt_hit),
    .rpt_dropped        (rpt_dropped),
    .rpt_parity         (rpt_parity),
    .rpt_evict          (rpt_evict),
    .rpt_evict_entry    (rpt_evict_entry),
    .rpt_wb_match       (rpt_wb_match),
    .rpt_wb_entry       (rpt_wb_entry),
    .wb_live            (wb_live),
    .wb_failed          (wb_failed),
    .wb_retry           (wb_retry),
    .ctx_pop            (ctx_pop),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_sa             (cmd_sa),
    .cmd_busy           (cmd_busy),
    .mbist_active       (mbist_active),
    .mbist_clear        (mbist_clear),
    .mbist_idle         (intake_idle),
    .ev_lookup          (ev_lookup),
    .ev_miss            (ev_miss),
    .ev_db_drop         (ev_db_drop),
    .ev_parity          (ev_parity),
    .parity_sa          (parity_sa),
    .ev_cmd_done        (ev_cmd_done),
    .lkp_match_sa       (lkp_match_sa),
    .lkp_park_hit       (lkp_park_hit),
    .lkp_park_idx       (lkp_park_idx),
    .lkp_slot_hit       (lkp_slot_hit),
    .lkp_slot_idx       (lkp_slot_idx),
    .db_match_sa        (db_match_sa),
    .db_park_hit        (db_park_hit),
    .db_park_idx        (db_park_idx),
    .db_slot_hit        (db_slot_hit),
    .db_slot_idx        (db_slot_idx),
    .ev_entry_alloc     (ev_entry_alloc),
    .ev_entry_alloc_idx (ev_entry_alloc_idx),
    .ev_slot_alloc      (ev_slot_alloc),
    .ev_slot_alloc_idx  (ev_slot_alloc_idx),
    .ev_alloc_sa        (ev_alloc_sa),
    .ev_entry_free      (ev_entry_free),
    .ev_entry_free_idx  (ev_entry_free_idx),
    .ev_slot_free       (ev_slot_free),
    .ev_slot_free_idx   (ev_slot_free_idx),
    .entry_hold         (entry_hold),
    .slot_hold          (slot_hold),
    .free_entries       (free_entries),
    .free_slots         (free_slots),
    .free_rows          (free_rows),
    .park_empty         (park_empty),
    .unresolved_lookups (unresolved_lookups),
    .proc_valid         (proc_valid),
    .proc_slice_op      (proc_slice_op),
    .proc_kind          (proc_kind),
    .proc_park          (proc_park),
    .proc_skip          (proc_skip),
    .proc_fail          (proc_fail),
    .proc_sa            (proc_sa),
    .proc_len           (proc_len),
    .proc_ctag          (proc_ctag),
    .proc_track         (proc_track),
    .proc_ref           (proc_ref),
    .proc_row           (proc_row),
    .proc_next          (proc_next),
    .proc_epoch         (proc_epoch),
    .proc_lock          (proc_lock),
    .proc_answered      (proc_answered),
    .proc_parity        (proc_parity),
    .proc_wb_match      (proc_wb_match),
    .proc_wb_entry      (proc_wb_entry),
    .proc_miss_event    (proc_miss_event),
    .probe_drop         (probe_drop),
    .wb_live_seen       (wb_live_seen),
    .wb_failed_seen     (wb_failed_seen),
    .park_inst_ready    (park_inst_ready),
    .park_inst_fail     (park_inst_fail),
    .park_inst_slot     (park_inst_slot),
    .park_inst_sa       (park_inst_sa),
    .park_inst_lock     (park_inst_lock),
    .park_inst_entry    (park_inst_entry),
    .park_inst_take     (park_inst_take),
    .park_inst_room     (park_inst_room),
    .replay_valid       (replay_valid),
    .replay_kind        (replay_kind),
    .replay_sa          (replay_sa),
    .replay_len         (replay_len),
    .replay_ctag        (replay_ctag),
    .replay_entry       (replay_entry),
    .replay_row         (replay_row),
    .replay_next        (replay_next),
    .replay_epoch       (replay_epoch),
    .replay_unlock      (replay_unlock),
    .replay_take        (replay_take)
  );

  sac_park #(
    .WB_DEPTH (WB_DEPTH)
  ) u_park (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .mbist_clear        (mbist_clear),
    .lkp_match_sa       (lkp_match_sa),
    .lkp_park_hit       (lkp_park_hit),
    .lkp_park_idx       (lkp_park_idx),
    .lkp_slot_hit       (lkp_slot_hit),
    .lkp_slot_idx       (lkp_slot_idx),
    .db_match_sa        (db_match_sa),
    .db_park_hit        (db_park_hit),
    .db_park_idx        (db_park_idx),
    .db_slot_hit        (db_slot_hit),
    .db_slot_idx        (db_slot_idx),
    .ev_entry_alloc     (ev_entry_alloc),
    .ev_entry_alloc_idx (ev_entry_alloc_idx),
    .ev_slot_alloc      (ev_slot_alloc),
    .ev_slot_alloc_idx  (ev_slot_alloc_idx),
    .ev_alloc_sa        (ev_alloc_sa),
    .ev_entry_free      (ev_entry_free),
    .ev_entry_free_idx  (ev_entry_free_idx),
    .ev_slot_free       (ev_slot_free),
    .ev_slot_free_idx   (ev_slot_free_idx),
    .entry_hold         (entry_hold),
    .slot_hold          (slot_hold),
    .free_entries       (free_entries),
    .free_slots         (free_slots),
    .free_rows          (free_rows),
    .park_empty         (park_empty),
    .unresolved_lookups (unresolved_lookups),
    .proc_valid         (proc_valid),
    .proc_slice_op      (proc_slice_op),
    .proc_kind          (proc_kind),
    .proc_park          (proc_park),
    .proc_skip          (proc_skip),
    .proc_fail          (proc_fail),
    .proc_sa            (proc_sa),
    .proc_len           (proc_len),
    .proc_ctag          (proc_ctag),
    .proc_track         (proc_track),
    .proc_ref           (proc_ref),
    .proc_row           (proc_row),
    .proc_next          (proc_next),
    .proc_epoch         (proc_epoch),
    .proc_lock          (proc_lock),
    .proc_answered      (proc_answered),
    .proc_parity        (proc_parity),
    .proc_wb_match      (proc_wb_match),
    .proc_wb_entry      (proc_wb_entry),
    .proc_miss_event    (proc_miss_event),
    .probe_drop         (probe_drop),
    .wb_live            (wb_live_seen),
    .wb_failed          (wb_failed_seen),
    .inst_ready         (park_inst_ready),
    .inst_fail          (park_inst_fail),
    .inst_slot          (park_inst_slot),
    .inst_sa            (park_inst_sa),
    .inst_lock          (park_inst_lock),
    .inst_entry         (park_inst_entry),
    .inst_take          (park_inst_take),
    .inst_room          (park_inst_room),
    .replay_valid       (replay_valid),
    .replay_kind        (replay_kind),
    .replay_sa          (replay_sa),
    .replay_len         (replay_len),
    .replay_ctag        (replay_ctag),
    .replay_entry       (replay_entry),
    .replay_row         (replay_row),
    .replay_next        (replay_next),
    .replay_epoch       (replay_epoch),
    .replay_unlock      (replay_unlock),
    .replay_take        (replay_take),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_slot         (fetch_slot),
    .fetch_sa           (fetch_sa),
    .fill_done_valid    (fill_done_valid),
    .fill_done_slot     (fill_done_slot),
    .fill_done_err      (fill_done_err),
    .r_slot             (r_slot),
    .r_slot_sa          (r_slot_sa),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_cmp           (bist_cmp),
    .bist_exp           (bist_exp),
    .bist_fail          (bist_fail[24])
  );

  sac_axi #(
    .WB_DEPTH (WB_DEPTH)
  ) u_axi (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ctx_base       (ctx_base),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_slot     (fetch_slot),
    .fetch_sa       (fetch_sa),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .r_valid        (r_valid),
    .r_ready        (r_ready),
    .r_slot         (r_slot),
    .r_beat         (r_beat),
    .r_data         (r_data),
    .r_err          (r_err),
    .r_slot_sa      (r_slot_sa),
    .wb_pending     (wb_pending),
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
    .busy           (axi_busy),
    .ev_read_err    (ev_read_err),
    .ev_wb_err      (ev_wb_err),
    .err_sa         (axi_err_sa)
  );

  sac_fill u_fill (
    .clk             (clk),
    .rst             (rst),
    .r_valid         (r_valid),
    .r_ready         (r_ready),
    .r_slot          (r_slot),
    .r_beat          (r_beat),
    .r_data          (r_data),
    .r_err           (r_err),
    .inst_valid      (inst_valid),
    .inst_slot       (inst_slot),
    .fill_data       (fill_data),
    .fill_done_valid (fill_done_valid),
    .fill_done_slot  (fill_done_slot),
    .fill_done_err   (fill_done_err),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_fail       (bist_fail[25])
  );

  sac_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rsp_valid   (rsp_valid),
    .rsp_ctag    (rsp_ctag),
    .rsp_sa_high (rsp_sa_high),
    .rsp_status  (rsp_status),
    .rsp_data    (rsp_data),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_tag     (ctx_tag),
    .ctx_sa      (ctx_sa),
    .ctx_status  (ctx_status),
    .ctx_data    (ctx_data),
    .ctx_pop     (ctx_pop)
  );

  sac_regs u_regs (
    .pclk             (pclk_int),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .clk              (clk),
    .rst              (rst),
    .enable           (enable),
    .ctx_base         (ctx_base),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_sa           (cmd_sa),
    .cmd_pending      (cmd_pending),
    .cmd_busy         (cmd_busy),
    .wb_failed        (wb_failed_any),
    .ev_lookup        (ev_lookup),
    .ev_miss          (ev_miss),
    .ev_db_drop       (ev_db_drop),
    .ev_read_err      (ev_read_err),
    .ev_wb_err        (ev_wb_err),
    .ev_parity        (ev_parity),
    .ev_cmd_done      (ev_cmd_done),
    .err_sa           (err_sa),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_result_done),
    .mbist_fail       (mbist_result_fail),
    .mbist_fail_macro (mbist_fail_macro),
    .mbist_fail_addr  (mbist_fail_addr),
    .ev_mbist_done    (mbist_done)
  );

  sac_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .bist_start   (tap_bist_start),
    .mbist_idle   (mbist_idle_all),
    .mbist_active (mbist_active),
    .mbist_clear  (mbist_clear),
    .mbist_done   (mbist_done),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_exp     (bist_exp),
    .bist_fail    (bist_fail),
    .done         (mbist_result_done),
    .fail         (mbist_result_fail),
    .fail_macro   (mbist_fail_macro),
    .fail_addr    (mbist_fail_addr),
    .running      (mbist_running)
  );

  sac_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (jtag_tms),
    .tdi            (jtag_tdi),
    .tdo            (jtag_tdo),
    .bist_start     (tap_bist_start),
    .status_done    (mbist_result_done),
    .status_fail    (mbist_result_fail),
    .status_macro   (mbist_fail_macro),
    .status_addr    (mbist_fail_addr),
    .status_running (mbist_running)
  );

  sac_slice u_slice0 (
    .clk             (clk),
    .rst             (rst),
    .op_valid        (op_valid[0]),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_tag          (op_tag),
    .op_len          (op_len),
    .op_ctag         (op_ctag),
    .op_ref          (op_ref),
    .op_lock         (op_lock),
    .op_unlock       (op_unlock),
    .fill_data       (fill_data),
    .rpt_valid       (rpt_valid[0]),
    .rpt_kind        (),
    .rpt_set         (rpt_set[5:0]),
    .rpt_tag         (rpt_tag[11:0]),
    .rpt_len         (rpt_len[13:0]),
    .rpt_ctag        (rpt_ctag[11:0]),
    .rpt_ref         (rpt_ref[4:0]),
    .rpt_hit         (rpt_hit[0]),
    .rpt_way         (),
    .rpt_dropped     (rpt_dropped[0]),
    .rpt_parity      (rpt_parity[0]),
    .rpt_evict       (rpt_evict[0]),
    .rpt_evict_entry (rpt_evict_entry[1:0]),
    .rpt_wb_match    (rpt_wb_match[0]),
    .rpt_wb_entry    (rpt_wb_entry[1:0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ctag        (rsp_ctag[11:0]),
    .rsp_sa_high     (rsp_sa_high[17:0]),
    .rsp_status      (rsp_status[2:0]),
    .rsp_data        (rsp_data[511:0]),
    .wb_pending      (wb_pending[0 +: WB_DEPTH]),
    .wb_live         (wb_live[0 +: WB_DEPTH]),
    .wb_failed       (wb_failed[0 +: WB_DEPTH]),
    .wb_rd_valid     (wb_rd_valid[0]),
    .wb_rd_entry     (wb_rd_entry),
    .wb_rd_beat      (wb_rd_beat),
    .wb_rd_data      (wb_rd_data[255:0]),
    .wb_rd_sa_high   (wb_rd_sa_high[17:0]),
    .wb_issue_valid  (wb_issue_valid[0]),
    .wb_issue_entry  (wb_issue_entry),
    .wb_resp_valid   (wb_resp_valid[0]),
    .wb_resp_entry   (wb_resp_entry),
    .wb_resp_err     (wb_resp_err),
    .wb_retry        (wb_retry),
    .cache_clear     (mbist_clear),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_fail       (bist_fail[5:0]),
    .scan_in         (scan_in[3:0]),
    .scan_out        (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  sac_slice u_slice1 (
    .clk             (clk),
    .rst             (rst),
    .op_valid        (op_valid[1]),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_tag          (op_tag),
    .op_len          (op_len),
    .op_ctag         (op_ctag),
    .op_ref          (op_ref),
    .op_lock         (op_lock),
    .op_unlock       (op_unlock),
    .fill_data       (fill_data),
    .rpt_valid       (rpt_valid[1]),
    .rpt_kind        (),
    .rpt_set         (rpt_set[11:6]),
    .rpt_tag         (rpt_tag[23:12]),
    .rpt_len         (rpt_len[27:14]),
    .rpt_ctag        (rpt_ctag[23:12]),
    .rpt_ref         (rpt_ref[9:5]),
    .rpt_hit         (rpt_hit[1]),
    .rpt_way         (),
    .rpt_dropped     (rpt_dropped[1]),
    .rpt_parity      (rpt_parity[1]),
    .rpt_evict       (rpt_evict[1]),
    .rpt_evict_entry (rpt_evict_entry[3:2]),
    .rpt_wb_match    (rpt_wb_match[1]),
    .rpt_wb_entry    (rpt_wb_entry[3:2]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ctag        (rsp_ctag[23:12]),
    .rsp_sa_high     (rsp_sa_high[35:18]),
    .rsp_status      (rsp_status[5:3]),
    .rsp_data        (rsp_data[1023:512]),
    .wb_pending      (wb_pending[WB_DEPTH +: WB_DEPTH]),
    .wb_live         (wb_live[WB_DEPTH +: WB_DEPTH]),
    .wb_failed       (wb_failed[WB_DEPTH +: WB_DEPTH]),
    .wb_rd_valid     (wb_rd_valid[1]),
    .wb_rd_entry     (wb_rd_entry),
    .wb_rd_beat      (wb_rd_beat),
    .wb_rd_data      (wb_rd_data[511:256]),
    .wb_rd_sa_high   (wb_rd_sa_high[35:18]),
    .wb_issue_valid  (wb_issue_valid[1]),
    .wb_issue_entry  (wb_issue_entry),
    .wb_resp_valid   (wb_resp_valid[1]),
    .wb_resp_entry   (wb_resp_entry),
    .wb_resp_err     (wb_resp_err),
    .wb_retry        (wb_retry),
    .cache_clear     (mbist_clear),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_fail       (bist_fail[11:6]),
    .scan_in         (scan_in[7:4]),
    .scan_out        (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  sac_slice u_slice2 (
    .clk             (clk),
    .rst             (rst),
    .op_valid        (op_valid[2]),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_tag          (op_tag),
    .op_len          (op_len),
    .op_ctag         (op_ctag),
    .op_ref          (op_ref),
    .op_lock         (op_lock),
    .op_unlock       (op_unlock),
    .fill_data       (fill_data),
    .rpt_valid       (rpt_valid[2]),
    .rpt_kind        (),
    .rpt_set         (rpt_set[17:12]),
    .rpt_tag         (rpt_tag[35:24]),
    .rpt_len         (rpt_len[41:28]),
    .rpt_ctag        (rpt_ctag[35:24]),
    .rpt_ref         (rpt_ref[14:10]),
    .rpt_hit         (rpt_hit[2]),
    .rpt_way         (),
    .rpt_dropped     (rpt_dropped[2]),
    .rpt_parity      (rpt_parity[2]),
    .rpt_evict       (rpt_evict[2]),
    .rpt_evict_entry (rpt_evict_entry[5:4]),
    .rpt_wb_match    (rpt_wb_match[2]),
    .rpt_wb_entry    (rpt_wb_entry[5:4]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ctag        (rsp_ctag[35:24]),
    .rsp_sa_high     (rsp_sa_high[53:36]),
    .rsp_status      (rsp_status[8:6]),
    .rsp_data        (rsp_data[1535:1024]),
    .wb_pending      (wb_pending[2*WB_DEPTH +: WB_DEPTH]),
    .wb_live         (wb_live[2*WB_DEPTH +: WB_DEPTH]),
    .wb_failed       (wb_failed[2*WB_DEPTH +: WB_DEPTH]),
    .wb_rd_valid     (wb_rd_valid[2]),
    .wb_rd_entry     (wb_rd_entry),
    .wb_rd_beat      (wb_rd_beat),
    .wb_rd_data      (wb_rd_data[767:512]),
    .wb_rd_sa_high   (wb_rd_sa_high[53:36]),
    .wb_issue_valid  (wb_issue_valid[2]),
    .wb_issue_entry  (wb_issue_entry),
    .wb_resp_valid   (wb_resp_valid[2]),
    .wb_resp_entry   (wb_resp_entry),
    .wb_resp_err     (wb_resp_err),
    .wb_retry        (wb_retry),
    .cache_clear     (mbist_clear),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_fail       (bist_fail[17:12]),
    .scan_in         (scan_in[11:8]),
    .scan_out        (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  sac_slice u_slice3 (
    .clk             (clk),
    .rst             (rst),
    .op_valid        (op_valid[3]),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_tag          (op_tag),
    .op_len          (op_len),
    .op_ctag         (op_ctag),
    .op_ref          (op_ref),
    .op_lock         (op_lock),
    .op_unlock       (op_unlock),
    .fill_data       (fill_data),
    .rpt_valid       (rpt_valid[3]),
    .rpt_kind        (),
    .rpt_set         (rpt_set[23:18]),
    .rpt_tag         (rpt_tag[47:36]),
    .rpt_len         (rpt_len[55:42]),
    .rpt_ctag        (rpt_ctag[47:36]),
    .rpt_ref         (rpt_ref[19:15]),
    .rpt_hit         (rpt_hit[3]),
    .rpt_way         (),
    .rpt_dropped     (rpt_dropped[3]),
    .rpt_parity      (rpt_parity[3]),
    .rpt_evict       (rpt_evict[3]),
    .rpt_evict_entry (rpt_evict_entry[7:6]),
    .rpt_wb_match    (rpt_wb_match[3]),
    .rpt_wb_entry    (rpt_wb_entry[7:6]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ctag        (rsp_ctag[47:36]),
    .rsp_sa_high     (rsp_sa_high[71:54]),
    .rsp_status      (rsp_status[11:9]),
    .rsp_data        (rsp_data[2047:1536]),
    .wb_pending      (wb_pending[3*WB_DEPTH +: WB_DEPTH]),
    .wb_live         (wb_live[3*WB_DEPTH +: WB_DEPTH]),
    .wb_failed       (wb_failed[3*WB_DEPTH +: WB_DEPTH]),
    .wb_rd_valid     (wb_rd_valid[3]),
    .wb_rd_entry     (wb_rd_entry),
    .wb_rd_beat      (wb_rd_beat),
    .wb_rd_data      (wb_rd_data[1023:768]),
    .wb_rd_sa_high   (wb_rd_sa_high[71:54]),
    .wb_issue_valid  (wb_issue_valid[3]),
    .wb_issue_entry  (wb_issue_entry),
    .wb_resp_valid   (wb_resp_valid[3]),
    .wb_resp_entry   (wb_resp_entry),
    .wb_resp_err     (wb_resp_err),
    .wb_retry        (wb_retry),
    .cache_clear     (mbist_clear),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_fail       (bist_fail[23:18]),
    .scan_in         (scan_in[15:12]),
    .scan_out        (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );
endmodule
