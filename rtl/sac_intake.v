module sac_intake #(
  parameter WB_DEPTH = 2
) (
  input             clk,
  input             rst,
  input             scan_en,
  input             enable,

  // lookup port
  input             lkp_valid,
  output            lkp_ready,
  input      [19:0] lkp_sa,
  input      [13:0] lkp_len,
  input      [11:0] lkp_tag,

  // doorbell port
  input             db_valid,
  output            db_ready,
  input      [19:0] db_sa,

  // slice op bus
  output     [3:0]  op_valid,
  output     [2:0]  op_kind,
  output     [5:0]  op_set,
  output     [11:0] op_tag,
  output     [13:0] op_len,
  output     [11:0] op_ctag,
  output     [4:0]  op_ref,
  output            op_lock,
  output            op_unlock,

  // install read of the fill buffer
  output            inst_valid,
  output     [4:0]  inst_slot,

  // slice reports, one bit or field per slice
  input      [3:0]  rpt_valid,
  input      [3:0]  rpt_hit,
  input      [3:0]  rpt_dropped,
  input      [3:0]  rpt_parity,
  input      [3:0]  rpt_evict,
  input      [7:0]  rpt_evict_entry,
  input      [3:0]  rpt_wb_match,
  input      [7:0]  rpt_wb_entry,

  // write-back state, WB_DEPTH entries per slice
  input      [4*WB_DEPTH-1:0] wb_live,
  input      [4*WB_DEPTH-1:0] wb_failed,
  output            wb_retry,

  // output credits
  input             ctx_pop,

  // maintenance commands
  input             cmd_valid,
  input      [1:0]  cmd_op,
  input      [19:0] cmd_sa,
  output            cmd_busy,

  // memory test
  input             mbist_active,
  input             mbist_clear,
  output            mbist_idle,

  // events
  output            ev_lookup,
  output            ev_miss,
  output            ev_db_drop,
  output            ev_parity,
  output     [19:0] parity_sa,
  output            ev_cmd_done,

  // park tables
  output     [19:0] lkp_match_sa,
  input             lkp_park_hit,
  input      [4:0]  lkp_park_idx,
  input             lkp_slot_hit,
  input      [4:0]  lkp_slot_idx,
  output     [19:0] db_match_sa,
  input             db_park_hit,
  input      [4:0]  db_park_idx,
  input             db_slot_hit,
  input      [4:0]  db_slot_idx,
  input             ev_entry_alloc,
  input      [4:0]  ev_entry_alloc_idx,
  input             ev_slot_alloc,
  input      [4:0]  ev_slot_alloc_idx,
  input      [19:0] ev_alloc_sa,
  input             ev_entry_free,
  input      [4:0]  ev_entry_free_idx,
  input             ev_slot_free,
  input      [4:0]  ev_slot_free_idx,
  input      [23:0] entry_hold,
  input      [31:0] slot_hold,
  input      [4:0]  free_entries,
  input      [5:0]  free_slots,
  input      [8:0]  free_rows,
  input             park_empty,
  output     [2:0]  unresolved_lookups,
  output            proc_valid,
  output            proc_slice_op,
  output     [2:0]  proc_kind,
  output            proc_park,
  output            proc_skip,
  output            proc_fail,
  output     [19:0] proc_sa,
  output     [13:0] proc_len,
  output     [11:0] proc_ctag,
  output     [11:0] proc_track,
  output     [4:0]  proc_ref,
  output     [7:0]  proc_row,
  output     [7:0]  proc_next,
  output            proc_epoch,
  output            proc_lock,
  output            proc_answered,
  output            proc_parity,
  output            proc_wb_match,
  output     [1:0]  proc_wb_entry,
  input             proc_miss_event,
  input             probe_drop,
  output     [4*WB_DEPTH-1:0] wb_live_seen,
  output     [4*WB_DEPTH-1:0] wb_failed_seen,
  input             park_inst_ready,
  input             park_inst_fail,
  input      [4:0]  park_inst_slot,
  input      [19:0] park_inst_sa,
  input             park_inst_lock,
  input      [4:0]  park_inst_entry,
  output            park_inst_take,
  output     [3:0]  park_inst_room,
  input             replay_valid,
  input      [1:0]  replay_kind,
  input      [19:0] replay_sa,
  input      [13:0] replay_len,
  input      [11:0] replay_ctag,
  input      [4:0]  replay_entry,
  input      [7:0]  replay_row,
  input      [7:0]  replay_next,
  input             replay_epoch,
  input             replay_unlock,
  output            replay_take
);

  localparam [2:0] KIND_LOOKUP = 3'd0;
  localparam [2:0] KIND_REPLAY = 3'd1;
  localparam [2:0] KIND_PROBE = 3'd2;
  localparam [2:0] KIND_INSTALL = 3'd3;
  localparam [2:0] KIND_INVAL = 3'd4;
  localparam [2:0] KIND_FLUSH = 3'd5;
  localparam [2:0] KIND_ERROR_REPLAY = 3'd6;

  localparam [2:0] MAINT_IDLE = 3'd0;
  localparam [2:0] MAINT_DRAIN = 3'd1;
  localparam [2:0] MAINT_ISSUE = 3'd2;
  localparam [2:0] MAINT_REPORT = 3'd3;
  localparam [2:0] MAINT_WB = 3'd4;
  localparam [2:0] MAINT_FLUSH_TAIL = 3'd5;
  localparam [2:0] MAINT_FLUSH_WB = 3'd6;
  localparam [2:0] MAINT_DONE = 3'd7;

  localparam [1:0] CMD_INVAL = 2'd1;
  localparam [1:0] CMD_FLUSH = 2'd2;
  localparam [1:0] CMD_RETRY = 2'd3;

  // park rows kept back: two for the rows on offer and two for the free count, which lags one cycle
  localparam [9:0] ROW_MARGIN = 10'd6;

  localparam [1:0] WB_FREE_RESET = WB_DEPTH;

  wire clear = rst | mbist_clear;

  // tracker: {park hit, park entry, slot hit, slot}, kept current by every table change
  function automatic [11:0] track_next;
    input [11:0] current;
    input alloc_same;
    input [23:0] events;
    reg park_hit;
    reg [4:0] park_idx;
    reg slot_hit;
    reg [4:0] slot_idx;
    begin
      park_hit = current[11];
      park_idx = current[10:6];
      slot_hit = current[5];
      slot_idx = current[4:0];
      if (events[5] & (park_idx == events[4:0])) begin
        park_hit = 1'b0;
      end
      if (events[11] & (slot_idx == events[10:6])) begin
        slot_hit = 1'b0;
      end
      if (events[23] & alloc_same) begin
        park_hit = 1'b1;
        park_idx = events[22:18];
      end
      if (events[17] & alloc_same) begin
        slot_hit = 1'b1;
        slot_idx = events[16:12];
      end
      track_next = {park_hit, park_idx, slot_hit, slot_idx};
    end
  endfunction

  wire [23:0] table_events = {ev_entry_alloc, ev_entry_alloc_idx, ev_slot_alloc, ev_slot_alloc_idx,
                              ev_slot_free, ev_slot_free_idx, ev_entry_free, ev_entry_free_idx};

  // write-back state seen one cycle late
  reg [4*WB_DEPTH-1:0] wb_live_q;
  reg [4*WB_DEPTH-1:0] wb_live_qq;
  reg [4*WB_DEPTH-1:0] wb_failed_q;

  always @(posedge clk) begin
    if (rst) begin
      wb_live_q <= {4*WB_DEPTH{1'b0}};
      wb_live_qq <= {4*WB_DEPTH{1'b0}};
      wb_failed_q <= {4*WB_DEPTH{1'b0}};
    end else begin
      wb_live_q <= wb_live;
      wb_live_qq <= wb_live_q;
      wb_failed_q <= wb_failed;
    end
  end

  assign wb_live_seen = wb_live_q;
  assign wb_failed_seen = wb_failed_q;

  // the same bits at {slice, entry}, four places per slice
  function [15:0] wb_map;
    input [4*WB_DEPTH-1:0] vector;
    integer k;
    begin
      wb_map = 16'd0;
      for (k = 0; k < 4 * WB_DEPTH; k = k + 1) begin
        wb_map[4 * (k / WB_DEPTH) + k % WB_DEPTH] = vector[k];
      end
    end
  endfunction

  wire [15:0] live_map = wb_map(wb_live_q);
  wire [15:0] live_map_old = wb_map(wb_live_qq);
  wire [15:0] failed_map = wb_map(wb_failed_q);
  wire [15:0] freed_map = live_map_old & ~live_map;

  // maintenance state used at intake
  reg [2:0] maint_state;
  reg maint_flush;
  reg [19:0] maint_sa;
  reg maint_inject;
  reg [11:0] maint_track;
  reg maint_track_valid;
  wire maint_holding = (maint_state != MAINT_IDLE) & (maint_state != MAINT_DONE);
  wire maint_done = maint_state == MAINT_DONE;

  // a retry waits for nothing, so only an invalidate or a flush marks the work before it
  wire cmd_drain = cmd_valid & ((cmd_op == CMD_INVAL) | (cmd_op == CMD_FLUSH));

  // lookup input register
  reg lkp_ready_q;
  reg lkp_q_valid;
  reg lkp_q_inject;
  reg lkp_q_old;
  reg [19:0] lkp_q_sa;
  reg [13:0] lkp_q_len;
  reg [11:0] lkp_q_tag;
  wire lkp_accept = lkp_valid & lkp_ready_q;

  // The readies are gated with rst, because a registered ready would lag rst by one edge at
  // each end of the reset while the input registers behind it follow rst at once.
  assign lkp_ready = lkp_ready_q & ~rst;
  assign lkp_match_sa = lkp_q_sa;

  // per-slice lookup queues, entry 0 is the head
  reg [3:0] queue_valid [0:3];
  wire [19:0] queue_sa [0:15];
  wire [13:0] queue_len [0:15];
  wire [11:0] queue_ctag [0:15];
  reg [11:0] queue_track [0:15];
  reg [15:0] queue_old;
  reg [15:0] queue_hold;
  reg [2:0] queue_count [0:3];

  // doorbell input register and probe queue
  reg db_q_valid;
  reg [19:0] db_q_sa;
  reg [3:0] probe_valid;
  reg [19:0] probe_sa [0:3];
  reg [11:0] probe_track [0:3];
  reg [3:0] probe_old;
  reg [2:0] probe_count;

  assign db_ready = ~rst;
  assign db_match_sa = db_q_sa;

  // window of dispatched ops, stage 0 is the op register and stage 4 is processed
  reg [4:0] w_valid;
  reg [4:0] w_slice_op;
  reg [4:0] w_park;
  reg [4:0] w_skip;
  reg [4:0] w_fail;
  reg [4:0] w_old;
  reg [4:0] w_lock;
  reg [4:0] w_epoch;
  reg [2:0] w_kind [0:4];
  reg [19:0] w_sa [0:4];
  reg [13:0] w_len [0:4];
  reg [11:0] w_ctag [0:4];
  reg [11:0] w_track [0:4];
  reg [4:0] w_ref [0:4];
  reg [7:0] w_row [0:4];
  reg [7:0] w_next [0:4];
  reg [4:0] op_ref_q;
  reg op_unlock_q;

  wire [1:0] w0_slice = w_sa[0][1:0];
  wire [1:0] w1_slice = w_sa[1][1:0];
  reg [4:0] w_lookup;
  reg [4:0] w_replay;
  reg [4:0] w_flush;

  always @* begin : window_kinds
    integer i;
    for (i = 0; i < 5; i = i + 1) begin
      w_lookup[i] = w_valid[i] & w_slice_op[i] & (w_kind[i] == KIND_LOOKUP);
      w_replay[i] = w_valid[i] & w_slice_op[i] & (w_kind[i] == KIND_REPLAY);
      w_flush[i] = w_valid[i] & w_slice_op[i] & (w_kind[i] == KIND_FLUSH);
    end
  end

  // registered reports
  reg rpt_q_hit;
  reg rpt_q_dropped;
  reg rpt_q_parity;
  reg rpt_q_evict;
  reg [1:0] rpt_q_evict_entry;
  reg rpt_q_wb_match;
  reg [1:0] rpt_q_wb_entry;
  reg [1:0] rpt_slice;

  always @* begin : report_select
    integer i;
    rpt_slice = 2'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (rpt_valid[i]) begin
        rpt_slice = i[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      rpt_q_hit <= 1'b0;
      rpt_q_dropped <= 1'b0;
      rpt_q_parity <= 1'b0;
      rpt_q_evict <= 1'b0;
      rpt_q_evict_entry <= 2'd0;
      rpt_q_wb_match <= 1'b0;
      rpt_q_wb_entry <= 2'd0;
    end else begin
      rpt_q_hit <= |(rpt_valid & rpt_hit);
      rpt_q_dropped <= |(rpt_valid & rpt_dropped);
      rpt_q_parity <= |(rpt_valid & rpt_parity);
      rpt_q_evict <= |(rpt_valid & rpt_evict);
      rpt_q_evict_entry <= rpt_evict_entry[2*rpt_slice +: 2];
      rpt_q_wb_match <= |(rpt_valid & rpt_wb_match);
      rpt_q_wb_entry <= rpt_wb_entry[2*rpt_slice +: 2];
    end
  end

  // processed op
  wire p_lookup = w_lookup[4];
  wire p_replay = w_replay[4];
  wire p_error_replay = w_valid[4] & w_slice_op[4] & (w_kind[4] == KIND_ERROR_REPLAY);
  wire p_wb_user = w_valid[4] & w_slice_op[4] & ((w_kind[4] == KIND_INSTALL) | (w_kind[4] == KIND_INVAL) | (w_kind[4] == KIND_FLUSH));
  wire p_answered = rpt_q_hit | rpt_q_dropped | rpt_q_parity | p_error_replay;
  wire p_credit_back = (p_lookup | p_replay) & ~p_answered;
  wire p_parity = w_valid[4] & w_slice_op[4] & rpt_q_parity;

  assign proc_valid = w_valid[4];
  assign proc_slice_op = w_slice_op[4];
  assign proc_kind = w_kind[4];
  assign proc_park = w_park[4];
  assign proc_skip = w_skip[4];
  assign proc_fail = w_fail[4];
  assign proc_sa = w_sa[4];
  assign proc_len = w_len[4];
  assign proc_ctag = w_ctag[4];
  assign proc_track = w_track[4];
  assign proc_ref = w_ref[4];
  assign proc_row = w_row[4];
  assign proc_next = w_next[4];
  assign proc_epoch = w_epoch[4];
  assign proc_lock = w_lock[4];
  assign proc_answered = p_answered;
  assign proc_parity = rpt_q_parity;
  assign proc_wb_match = rpt_q_wb_match;
  assign proc_wb_entry = rpt_q_wb_entry;

  // unresolved lookups and parks hold park capacity
  reg [2:0] unresolved_count;
  reg [2:0] park_count;

  assign unresolved_lookups = unresolved_count;

  wire [9:0] rows_reserved = {6'd0, unresolved_count, 1'b0} + {7'd0, park_count} + ROW_MARGIN;

  // Room is judged one cycle ahead. After a lookup dispatch at this edge it must also cover that
  // lookup and the slot that a probe may take beside it. Otherwise one entry and one slot beyond
  // the unresolved lookups are enough, since a probe never takes the last such slot.
  wire n_lookup;
  wire [5:0] unresolved_wide = {3'd0, unresolved_count};
  wire room_now = ({1'b0, free_entries} > unresolved_wide) & (free_slots > unresolved_wide);
  wire room_after_dispatch = ({1'b0, free_entries} > unresolved_wide + 6'd1)
                           & (free_slots > unresolved_wide + 6'd2);
  reg lookup_room;
  reg park_room;

  always @(posedge clk) begin
    if (clear) begin
      lookup_room <= 1'b0;
      park_room <= 1'b0;
    end else begin
      lookup_room <= (n_lookup ? room_after_dispatch : room_now)
                   & ({1'b0, free_rows} >= rows_reserved + 10'd4);
      park_room <= {1'b0, free_rows} >= rows_reserved + 10'd3;
    end
  end

  // slice port model: bit k is the edge k cycles after the current one
  reg [3:0] tag_busy [0:3];
  reg [6:0] group_a_busy [0:3];
  reg [6:0] group_b_busy [0:3];
  reg [9:0] arrival_busy;
  reg [3:0] credits;
  reg [1:0] wb_free [0:3];

  wire credit_ok = credits != 4'd0;

  // lookup heads
  reg [3:0] head_valid;
  reg [3:0] head_ready_lookup;
  reg [3:0] head_ready_park;
  reg [3:0] head_forward;
  reg [3:0] head_unresolved;
  reg [11:0] head_track [0:3];

  always @* begin : head_checks
    integer i;
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      head_valid[s] = queue_valid[s][0] & ~queue_hold[4*s];
      head_track[s] = queue_track[4*s];
      // a lookup of this slice in stage 0 or 1 is the queue entry dispatched just before the head
      head_forward[s] = (w_lookup[0] & (w0_slice == s[1:0]) & (w_sa[0] == queue_sa[4*s]))
                      | (w_lookup[1] & (w1_slice == s[1:0]) & ~(w_valid[0] & (w_park[0] | w_lookup[0]) & (w0_slice == s[1:0]))
                         & (w_sa[1] == queue_sa[4*s]))
                      | (w_lookup[0] & (w0_slice == s[1:0]) & w_lookup[1] & (w1_slice == s[1:0]) & (w_sa[1] == queue_sa[4*s]));
      head_unresolved[s] = 1'b0;
      for (i = 0; i < 4; i = i + 1) begin
        if ((w_lookup[i] | w_replay[i]) & (w_sa[i] == queue_sa[4*s])) begin
          head_unresolved[s] = 1'b1;
        end
      end
    end
  end

  wire maint_urgent;

  always @* begin : head_decision
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      head_ready_park[s] = 1'b0;
      head_ready_lookup[s] = 1'b0;
      if (head_valid[s] & ~maint_urgent) begin
        if (head_track[s][11]) begin
          head_ready_park[s] = ~entry_hold[head_track[s][10:6]] & ~head_unresolved[s] & park_room;
        end else if (~(head_track[s][5] & slot_hold[head_track[s][4:0]])) begin
          head_ready_lookup[s] = ~tag_busy[s][3]
                               & ~group_a_busy[s][5]
                               & (head_forward[s] | ~group_b_busy[s][5])
                               & ~arrival_busy[(s < 2) ? 9 : 8]
                               & credit_ok
                               & lookup_room;
        end
      end
    end
  end

  wire [3:0] head_ready = head_ready_lookup | head_ready_park;

  // replay candidate
  wire [1:0] replay_slice = replay_sa[1:0];
  wire replay_is_skip = replay_kind == 2'd2;
  wire replay_is_error = replay_kind == 2'd1;
  wire replay_forward = ((w_lookup[0] | w_replay[0]) & (w_sa[0] == replay_sa))
                      | ((w_lookup[1] | w_replay[1]) & (w_sa[1] == replay_sa));
  wire replay_ports = replay_is_error ? ~tag_busy[replay_slice][3]
                                      : (~tag_busy[replay_slice][3]
                                       & ~group_a_busy[replay_slice][5]
                                       & (replay_forward | ~group_b_busy[replay_slice][5]));
  wire replay_ready = replay_valid & (replay_is_skip | (replay_ports & ~arrival_busy[replay_slice[1] ? 8 : 9] & credit_ok));

  // install candidate
  wire [1:0] inst_slice = park_inst_sa[1:0];
  wire install_ready = park_inst_ready & park_inst_fail
                     | park_inst_ready
                     & ~tag_busy[inst_slice][3]
                     & ~group_a_busy[inst_slice][5]
                     & ~group_b_busy[inst_slice][5]
                     & (wb_free[inst_slice] != 2'd0);

  // slices with a free write-back entry, where the park may choose its install head
  reg [3:0] install_room;

  always @(posedge clk) begin : install_rooms
    integer s;
    if (clear) begin
      install_room <= 4'b1111;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        install_room[s] <= wb_free[s] != 2'd0;
      end
    end
  end

  assign park_inst_room = install_room;

  // probe candidate
  wire [1:0] probe_slice = probe_sa[0][1:0];
  wire probe_ready = probe_valid[0] & ~tag_busy[probe_slice][3] & ~maint_urgent;

  // maintenance candidate
  reg [9:0] flush_index;
  wire [19:0] maint_op_sa = maint_flush ? {10'd0, flush_index[3:2], flush_index[9:4], flush_index[1:0]} : maint_sa;
  wire [1:0] maint_slice = maint_op_sa[1:0];
  wire maint_ready = (maint_state == MAINT_ISSUE)
                   & ~tag_busy[maint_slice][3]
                   & ~group_a_busy[maint_slice][5]
                   & ~group_b_busy[maint_slice][5]
                   & (wb_free[maint_slice] != 2'd0);
  reg maint_waited;
  assign maint_urgent = maint_ready & maint_waited;

  // pick: replay, install, lookups in turn, probe, maintenance
  reg [1:0] turn;
  reg pick_replay;
  reg pick_install;
  reg [3:0] pick_head;
  reg pick_probe;
  reg pick_maint;
  reg [1:0] pick_slice;
  reg pick_any_head;

  always @* begin : pick_logic
    integer i;
    pick_replay = 1'b0;
    pick_install = 1'b0;
    pick_head = 4'd0;
    pick_probe = 1'b0;
    pick_maint = 1'b0;
    pick_slice = 2'd0;
    pick_any_head = 1'b0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (head_ready[(turn + i[1:0]) & 2'd3]) begin
        pick_slice = (turn + i[1:0]) & 2'd3;
        pick_any_head = 1'b1;
      end
    end
    if (replay_ready) begin
      pick_replay = 1'b1;
    end else if (install_ready) begin
      pick_install = 1'b1;
    end else if (maint_urgent) begin
      pick_maint = 1'b1;
    end else if (pick_any_head) begin
      pick_head[pick_slice] = 1'b1;
    end else if (probe_ready) begin
      pick_probe = 1'b1;
    end else if (maint_ready) begin
      pick_maint = 1'b1;
    end
  end

  wire pick_lookup = |(pick_head & head_ready_lookup);
  wire pick_park = |(pick_head & head_ready_park);

  assign replay_take = pick_replay;
  assign park_inst_take = pick_install;

  // next op register content
  reg n_valid;
  reg n_slice_op;
  reg n_park;
  reg n_skip;
  reg n_fail;
  reg n_old;
  reg n_lock;
  reg n_epoch;
  reg n_unlock;
  reg n_forward;
  reg [2:0] n_kind;
  reg [19:0] n_sa;
  reg [13:0] n_len;
  reg [11:0] n_ctag;
  reg [11:0] n_track;
  reg [4:0] n_ref;
  reg [4:0] n_op_ref;
  reg [7:0] n_row;
  reg [7:0] n_next;

  reg [11:0] head_track_next [0:3];
  reg [11:0] probe_track_next [0:3];

  always @* begin : tracker_updates
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      head_track_next[s] = track_next(queue_track[4*s], queue_sa[4*s] == ev_alloc_sa, table_events);
      probe_track_next[s] = track_next(probe_track[s], probe_sa[s] == ev_alloc_sa, table_events);
    end
  end

  always @* begin
    n_valid = 1'b0;
    n_slice_op = 1'b0;
    n_park = 1'b0;
    n_skip = 1'b0;
    n_fail = 1'b0;
    n_old = 1'b0;
    n_lock = 1'b0;
    n_epoch = 1'b0;
    n_unlock = 1'b0;
    n_forward = 1'b0;
    n_kind = KIND_LOOKUP;
    n_sa = 20'd0;
    n_len = 14'd0;
    n_ctag = 12'd0;
    n_track = 12'd0;
    n_ref = 5'd0;
    n_op_ref = 5'd0;
    n_row = 8'd0;
    n_next = 8'd0;
    if (pick_replay) begin
      n_valid = 1'b1;
      n_slice_op = ~replay_is_skip;
      n_skip = replay_is_skip;
      n_kind = replay_is_error ? KIND_ERROR_REPLAY : KIND_REPLAY;
      n_sa = replay_sa;
      n_len = replay_len;
      n_ctag = replay_ctag;
      n_ref = replay_entry;
      n_op_ref = replay_entry;
      n_row = replay_row;
      n_next = replay_next;
      n_epoch = replay_epoch;
      n_unlock = replay_unlock;
      n_forward = replay_forward;
    end else if (pick_install) begin
      n_valid = 1'b1;
      n_slice_op = ~park_inst_fail;
      n_fail = park_inst_fail;
      n_kind = KIND_INSTALL;
      n_sa = park_inst_sa;
      n_ref = park_inst_slot;
      n_op_ref = park_inst_entry;
      n_lock = park_inst_lock;
    end else if (pick_maint) begin
      n_valid = 1'b1;
      n_slice_op = 1'b1;
      n_kind = maint_flush ? KIND_FLUSH : KIND_INVAL;
      n_sa = maint_op_sa;
    end else if (pick_any_head) begin
      n_valid = 1'b1;
      n_slice_op = pick_lookup;
      n_park = pick_park;
      n_kind = KIND_LOOKUP;
      n_sa = queue_sa[4*pick_slice];
      n_len = queue_len[4*pick_slice];
      n_ctag = queue_ctag[4*pick_slice];
      n_track = head_track_next[pick_slice];
      n_ref = queue_track[4*pick_slice][10:6];
      n_old = queue_old[4*pick_slice];
      n_forward = head_forward[pick_slice];
    end else if (pick_probe) begin
      n_valid = 1'b1;
      n_slice_op = 1'b1;
      n_kind = KIND_PROBE;
      n_sa = probe_sa[0];
      n_track = probe_track_next[0];
      n_old = probe_old[0];
    end
  end

  wire [1:0] n_slice = n_sa[1:0];
  wire n_data_op = n_slice_op & ((n_kind == KIND_LOOKUP) | (n_kind == KIND_REPLAY) | (n_kind == KIND_INSTALL) | (n_kind == KIND_INVAL) | (n_kind == KIND_FLUSH));
  wire n_counter_op = n_slice_op & ((n_kind == KIND_LOOKUP) | (n_kind == KIND_REPLAY));
  wire n_responds = n_slice_op & ((n_kind == KIND_LOOKUP) | (n_kind == KIND_REPLAY) | (n_kind == KIND_ERROR_REPLAY));
  wire n_install = n_slice_op & (n_kind == KIND_INSTALL);
  wire n_wb_user = n_slice_op & ((n_kind == KIND_INSTALL) | (n_kind == KIND_INVAL) | (n_kind == KIND_FLUSH));
  wire n_b_read = n_data_op & ~(n_counter_op & n_forward);
  assign n_lookup = n_slice_op & (n_kind == KIND_LOOKUP);

  // window and op register
  always @(posedge clk) begin : window_shift
    integer i;
    if (clear) begin
      w_valid <= 5'd0;
      w_slice_op <= 5'd0;
      w_park <= 5'd0;
      w_skip <= 5'd0;
      w_fail <= 5'd0;
      w_old <= 5'd0;
      w_lock <= 5'd0;
      w_epoch <= 5'd0;
      for (i = 0; i < 5; i = i + 1) begin
        w_kind[i] <= KIND_LOOKUP;
        w_sa[i] <= 20'd0;
        w_len[i] <= 14'd0;
        w_ctag[i] <= 12'd0;
        w_track[i] <= 12'd0;
        w_ref[i] <= 5'd0;
        w_row[i] <= 8'd0;
        w_next[i] <= 8'd0;
      end
      op_ref_q <= 5'd0;
      op_unlock_q <= 1'b0;
    end else begin
      w_valid <= {w_valid[3:0], n_valid};
      w_slice_op <= {w_slice_op[3:0], n_slice_op};
      w_park <= {w_park[3:0], n_park};
      w_skip <= {w_skip[3:0], n_skip};
      w_fail <= {w_fail[3:0], n_fail};
      w_old <= {w_old[3:0], n_old} | {5{cmd_drain}} & {w_valid[3:0], n_valid};
      w_lock <= {w_lock[3:0], n_lock};
      w_epoch <= {w_epoch[3:0], n_epoch};
      w_kind[0] <= n_kind;
      w_sa[0] <= n_sa;
      w_len[0] <= n_len;
      w_ctag[0] <= n_ctag;
      w_track[0] <= n_track;
      w_ref[0] <= n_ref;
      w_row[0] <= n_row;
      w_next[0] <= n_next;
      for (i = 1; i < 5; i = i + 1) begin
        w_kind[i] <= w_kind[i-1];
        w_sa[i] <= w_sa[i-1];
        w_len[i] <= w_len[i-1];
        w_ctag[i] <= w_ctag[i-1];
        w_track[i] <= track_next(w_track[i-1], w_sa[i-1] == ev_alloc_sa, table_events);
        w_ref[i] <= w_ref[i-1];
        w_row[i] <= w_row[i-1];
        w_next[i] <= w_next[i-1];
      end
      op_ref_q <= n_op_ref;
      op_unlock_q <= n_unlock;
    end
  end

  assign op_valid[0] = w_valid[0] & w_slice_op[0] & (w0_slice == 2'd0);
  assign op_valid[1] = w_valid[0] & w_slice_op[0] & (w0_slice == 2'd1);
  assign op_valid[2] = w_valid[0] & w_slice_op[0] & (w0_slice == 2'd2);
  assign op_valid[3] = w_valid[0] & w_slice_op[0] & (w0_slice == 2'd3);
  assign op_kind = w_kind[0];
  assign op_set = w_sa[0][7:2];
  assign op_tag = w_sa[0][19:8];
  assign op_len = w_len[0];
  assign op_ctag = w_ctag[0];
  assign op_ref = op_ref_q;
  assign op_lock = w_lock[0];
  assign op_unlock = op_unlock_q;
  assign inst_valid = w_valid[0] & w_slice_op[0] & (w_kind[0] == KIND_INSTALL);
  assign inst_slot = w_ref[0];

  // port model, merge arrivals, credits and write-back entries
  always @(posedge clk) begin : resource_update
    integer s;
    if (clear) begin
      for (s = 0; s < 4; s = s + 1) begin
        tag_busy[s] <= 4'd0;
        group_a_busy[s] <= 7'd0;
        group_b_busy[s] <= 7'd0;
        wb_free[s] <= WB_FREE_RESET;
      end
      arrival_busy <= 10'd0;
      credits <= 4'd12;
      unresolved_count <= 3'd0;
      park_count <= 3'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        tag_busy[s] <= {1'b0, tag_busy[s][3:1]}
                     | ({4{n_slice_op & (n_slice == s[1:0])}} & {n_install, 1'b1, 2'd0});
        group_a_busy[s] <= {1'b0, group_a_busy[s][6:1]}
                         | ({7{n_slice == s[1:0]}} & {n_install, 1'b0, n_data_op, 4'd0});
        group_b_busy[s] <= {1'b0, group_b_busy[s][6:1]}
                         | ({7{n_slice == s[1:0]}} & {n_install | n_counter_op, 1'b0, n_b_read, 4'd0});
        wb_free[s] <= wb_free[s]
                    - {1'b0, n_wb_user & (n_slice == s[1:0])}
                    + {1'b0, p_wb_user & ~rpt_q_evict & (w_sa[4][1:0] == s[1:0])}
                    + {1'b0, freed_map[4*s]}
                    + {1'b0, freed_map[4*s+1]}
                    + {1'b0, freed_map[4*s+2]}
                    + {1'b0, freed_map[4*s+3]};
      end
      arrival_busy <= {1'b0, arrival_busy[9:1]}
                    | ({10{n_responds}} & (n_slice[1] ? 10'b0010000000 : 10'b0100000000));
      credits <= credits - {3'd0, n_responds} + {3'd0, ctx_pop} + {3'd0, p_credit_back};
      unresolved_count <= unresolved_count + {2'd0, n_lookup} - {2'd0, p_lookup};
      park_count <= park_count + {2'd0, n_park} - {2'd0, w_park[4] & w_valid[4]};
    end
  end

  // lookup input register and ready
  reg room_ok;

  always @* begin : queue_room
    integer s;
    room_ok = 1'b1;
    for (s = 0; s < 4; s = s + 1) begin
      if ({1'b0, queue_count[s]}
          + {3'd0, lkp_q_valid & ~lkp_q_inject & (lkp_q_sa[1:0] == s[1:0])}
          + {3'd0, lkp_accept & (lkp_sa[1:0] == s[1:0])} > 4'd3) begin
        room_ok = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      lkp_ready_q <= 1'b0;
      lkp_q_valid <= 1'b0;
      lkp_q_inject <= 1'b0;
      lkp_q_old <= 1'b0;
      lkp_q_sa <= 20'd0;
      lkp_q_len <= 14'd0;
      lkp_q_tag <= 12'd0;
    end else begin
      lkp_ready_q <= enable & ~mbist_active & ~cmd_valid & room_ok;
      if (lkp_accept) begin
        lkp_q_valid <= 1'b1;
        lkp_q_inject <= 1'b0;
        lkp_q_old <= cmd_drain;
        lkp_q_sa <= lkp_sa;
        lkp_q_len <= lkp_len;
        lkp_q_tag <= lkp_tag;
      end else if (maint_inject) begin
        lkp_q_valid <= 1'b1;
        lkp_q_inject <= 1'b1;
        lkp_q_old <= 1'b0;
        lkp_q_sa <= maint_sa;
      end else begin
        lkp_q_valid <= 1'b0;
        lkp_q_inject <= 1'b0;
      end
    end
  end

  // arrival match with this cycle's table changes applied
  wire [11:0] arrival_track = track_next({lkp_park_hit, lkp_park_idx, lkp_slot_hit, lkp_slot_idx},
                                         lkp_q_sa == ev_alloc_sa, table_events);
  wire [11:0] doorbell_track = track_next({db_park_hit, db_park_idx, db_slot_hit, db_slot_idx},
                                          db_q_sa == ev_alloc_sa, table_events);

  // queue update
  wire [1:0] write_slice = lkp_q_sa[1:0];
  wire queue_write = lkp_q_valid & ~lkp_q_inject;
  wire write_hold = maint_holding & ~lkp_q_old & (maint_flush | (maint_sa == lkp_q_sa));

  always @(posedge clk) begin : queue_update
    integer i;
    integer s;
    if (clear) begin
      for (s = 0; s < 4; s = s + 1) begin
        queue_valid[s] <= 4'd0;
        queue_count[s] <= 3'd0;
      end
      for (i = 0; i < 16; i = i + 1) begin
        queue_track[i] <= 12'd0;
      end
      queue_old <= 16'd0;
      queue_hold <= 16'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin : queue_slice
        reg pop;
        reg push;
        reg [2:0] slot;
        pop = pick_head[s];
        push = queue_write & (write_slice == s[1:0]);
        slot = queue_count[s] - {2'd0, pop};
        for (i = 0; i < 4; i = i + 1) begin
          if (push & (slot == i[2:0])) begin
            queue_track[4*s+i] <= arrival_track;
            queue_old[4*s+i] <= lkp_q_old | cmd_drain;
            queue_hold[4*s+i] <= write_hold;
          end else if (pop & (i < 3)) begin
            queue_track[4*s+i] <= track_next(queue_track[4*s+i+1], queue_sa[4*s+i+1] == ev_alloc_sa, table_events);
            queue_old[4*s+i] <= (queue_old[4*s+i+1] | cmd_drain) & ~maint_done;
            queue_hold[4*s+i] <= queue_hold[4*s+i+1] & ~maint_done;
          end else begin
            queue_track[4*s+i] <= track_next(queue_track[4*s+i], queue_sa[4*s+i] == ev_alloc_sa, table_events);
            queue_old[4*s+i] <= (queue_old[4*s+i] | cmd_drain) & ~maint_done;
            queue_hold[4*s+i] <= queue_hold[4*s+i] & ~maint_done;
          end
        end
        queue_count[s] <= queue_count[s] - {2'd0, pop} + {2'd0, push};
        queue_valid[s] <= ((queue_valid[s] >> pop) & 4'hf) | ({3'd0, push} << slot);
      end
    end
  end

  // queue payloads, clocked only when an entry is written or shifted
  reg [15:0] queue_load;
  reg [15:0] queue_shift;

  always @* begin : queue_position
    integer i;
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        queue_load[4*s+i] = queue_write & (write_slice == s[1:0]) & (queue_count[s] - {2'd0, pick_head[s]} == i[2:0]);
        queue_shift[4*s+i] = pick_head[s] & (i < 3);
      end
    end
  end

  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_queue_payload
      wire load = queue_load[entry];
      wire payload_clk;
      reg [19:0] sa;
      reg [13:0] len;
      reg [11:0] ctag;

      sac_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | queue_shift[entry]),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      if (entry % 4 < 3) begin : g_shift
        always @(posedge payload_clk) begin
          sa <= load ? lkp_q_sa : queue_sa[entry + 1];
          len <= load ? lkp_q_len : queue_len[entry + 1];
          ctag <= load ? lkp_q_tag : queue_ctag[entry + 1];
        end
      end else begin : g_tail
        always @(posedge payload_clk) begin
          sa <= lkp_q_sa;
          len <= lkp_q_len;
          ctag <= lkp_q_tag;
        end
      end

      assign queue_sa[entry] = sa;
      assign queue_len[entry] = len;
      assign queue_ctag[entry] = ctag;
    end
  endgenerate

  // doorbells
  wire probe_pop = pick_probe;
  wire db_drop_now = db_q_valid & (~enable | mbist_active | (maint_holding & (maint_flush | (maint_sa == db_q_sa))) | (probe_count == 3'd4));
  wire probe_push = db_q_valid & ~db_drop_now;
  reg db_drop_q;

  always @(posedge clk) begin : probe_update
    integer i;
    if (clear) begin
      db_q_valid <= 1'b0;
      db_q_sa <= 20'd0;
      db_drop_q <= 1'b0;
      probe_valid <= 4'd0;
      probe_old <= 4'd0;
      probe_count <= 3'd0;
      for (i = 0; i < 4; i = i + 1) begin
        probe_sa[i] <= 20'd0;
        probe_track[i] <= 12'd0;
      end
    end else begin
      db_q_valid <= db_valid & db_ready;
      db_q_sa <= db_sa;
      db_drop_q <= db_drop_now | probe_drop;
      begin : probe_queue
        reg [2:0] slot;
        slot = probe_count - {2'd0, probe_pop};
        for (i = 0; i < 4; i = i + 1) begin
          if (probe_push & (slot == i[2:0])) begin
            probe_sa[i] <= db_q_sa;
            probe_track[i] <= doorbell_track;
            probe_old[i] <= cmd_drain;
          end else if (probe_pop & (i < 3)) begin
            probe_sa[i] <= probe_sa[i+1];
            probe_track[i] <= probe_track_next[i+1];
            probe_old[i] <= (probe_old[i+1] | cmd_drain) & ~maint_done;
          end else begin
            probe_track[i] <= probe_track_next[i];
            probe_old[i] <= (probe_old[i] | cmd_drain) & ~maint_done;
          end
        end
        probe_count <= probe_count - {2'd0, probe_pop} + {2'd0, probe_push};
        probe_valid <= ((probe_valid >> probe_pop) & 4'hf) | ({3'd0, probe_push} << slot);
      end
    end
  end

  // maintenance sequencer
  reg old_left;
  reg retry_q;
  reg cmd_done_q;
  reg [3:0] maint_wb_index;

  always @* begin : old_scan
    integer i;
    old_left = lkp_q_valid & lkp_q_old;
    for (i = 0; i < 16; i = i + 1) begin
      if (queue_valid[i/4][i%4] & queue_old[i]) begin
        old_left = 1'b1;
      end
    end
    for (i = 0; i < 4; i = i + 1) begin
      if (probe_valid[i] & probe_old[i]) begin
        old_left = 1'b1;
      end
    end
    if (|(w_valid & w_old)) begin
      old_left = 1'b1;
    end
  end

  wire drain_done = ~old_left & (maint_flush ? park_empty : (maint_track_valid & ~maint_track[11] & ~maint_track[5]));
  wire p_inval = w_valid[4] & w_slice_op[4] & (w_kind[4] == KIND_INVAL);

  always @(posedge clk) begin
    if (clear) begin
      maint_state <= MAINT_IDLE;
      maint_flush <= 1'b0;
      maint_sa <= 20'd0;
      maint_inject <= 1'b0;
      maint_track <= 12'd0;
      maint_track_valid <= 1'b0;
      maint_waited <= 1'b0;
      maint_wb_index <= 4'd0;
      flush_index <= 10'd0;
      retry_q <= 1'b0;
      cmd_done_q <= 1'b0;
    end else begin
      retry_q <= 1'b0;
      cmd_done_q <= 1'b0;
      maint_inject <= 1'b0;
      maint_waited <= maint_ready & ~pick_maint;
      maint_track <= track_next(maint_track, maint_sa == ev_alloc_sa, table_events);
      if (cmd_valid & (cmd_op == CMD_RETRY)) begin
        retry_q <= 1'b1;
      end
      if (lkp_q_valid & lkp_q_inject) begin
        maint_track <= arrival_track;
        maint_track_valid <= 1'b1;
      end
      case (maint_state)
        MAINT_IDLE: begin
          if (cmd_valid) begin
            maint_sa <= cmd_sa;
            maint_flush <= cmd_op == CMD_FLUSH;
            maint_track_valid <= 1'b0;
            flush_index <= 10'd0;
            if (cmd_op == CMD_RETRY) begin
              maint_state <= MAINT_DONE;
            end else if ((cmd_op == CMD_INVAL) | (cmd_op == CMD_FLUSH)) begin
              maint_inject <= cmd_op == CMD_INVAL;
              maint_state <= MAINT_DRAIN;
            end
          end
        end
        MAINT_DRAIN: begin
          if (drain_done) begin
            maint_state <= MAINT_ISSUE;
          end
        end
        MAINT_ISSUE: begin
          if (pick_maint) begin
            flush_index <= flush_index + 10'd1;
            if (~maint_flush) begin
              maint_state <= MAINT_REPORT;
            end else if (flush_index == 10'd1023) begin
              maint_state <= MAINT_FLUSH_TAIL;
            end
          end
        end
        MAINT_REPORT: begin
          if (p_inval) begin
            maint_wb_index <= {w_sa[4][1:0], rpt_q_evict_entry};
            maint_state <= rpt_q_evict ? MAINT_WB : MAINT_DONE;
          end
        end
        MAINT_WB: begin
          if (~live_map[maint_wb_index] | failed_map[maint_wb_index]) begin
            maint_state <= MAINT_DONE;
          end
        end
        MAINT_FLUSH_TAIL: begin
          if (~|w_flush) begin
            maint_state <= MAINT_FLUSH_WB;
          end
        end
        MAINT_FLUSH_WB: begin
          if (~|(wb_live_q & ~wb_failed_q)) begin
            maint_state <= MAINT_DONE;
          end
        end
        default: begin
          cmd_done_q <= 1'b1;
          maint_state <= MAINT_IDLE;
        end
      endcase
    end
  end

  assign cmd_busy = maint_state != MAINT_IDLE;
  assign wb_retry = retry_q;
  assign ev_cmd_done = cmd_done_q;

  // round-robin turn
  always @(posedge clk) begin
    if (clear) begin
      turn <= 2'd0;
    end else if (|pick_head) begin
      turn <= pick_slice + 2'd1;
    end
  end

  // events
  reg ev_lookup_q;
  reg ev_parity_q;
  reg [19:0] parity_sa_q;
  reg ev_miss_q;

  always @(posedge clk) begin
    if (clear) begin
      ev_lookup_q <= 1'b0;
      ev_parity_q <= 1'b0;
      parity_sa_q <= 20'd0;
      ev_miss_q <= 1'b0;
    end else begin
      ev_lookup_q <= lkp_accept;
      ev_parity_q <= p_parity;
      if (p_parity) begin
        parity_sa_q <= w_sa[4];
      end
      ev_miss_q <= proc_miss_event;
    end
  end

  assign ev_lookup = ev_lookup_q;
  assign ev_miss = ev_miss_q;
  assign ev_db_drop = db_drop_q;
  assign ev_parity = ev_parity_q;
  assign parity_sa = parity_sa_q;

  // memory test may start only when the block is empty
  reg idle_q;
  wire queues_empty = ~|queue_valid[0] & ~|queue_valid[1] & ~|queue_valid[2] & ~|queue_valid[3] & ~|probe_valid;

  always @(posedge clk) begin
    if (clear) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~enable
              & ~lkp_q_valid
              & ~db_q_valid
              & queues_empty
              & ~|w_valid
              & park_empty
              & ~park_inst_ready
              & ~|wb_live_q
              & (credits == 4'd12)
              & (maint_state == MAINT_IDLE);
    end
  end

  assign mbist_idle = idle_q;

endmodule
