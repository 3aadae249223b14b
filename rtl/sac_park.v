module sac_park #(
  parameter WB_DEPTH = 2
) (
  input             clk,
  input             rst,
  input             scan_en,
  input             mbist_clear,

  // arrival match
  input      [19:0] lkp_match_sa,
  output            lkp_park_hit,
  output     [4:0]  lkp_park_idx,
  output            lkp_slot_hit,
  output     [4:0]  lkp_slot_idx,
  input      [19:0] db_match_sa,
  output            db_park_hit,
  output     [4:0]  db_park_idx,
  output            db_slot_hit,
  output     [4:0]  db_slot_idx,

  // table changes seen by the intake trackers
  output            ev_entry_alloc,
  output     [4:0]  ev_entry_alloc_idx,
  output            ev_slot_alloc,
  output     [4:0]  ev_slot_alloc_idx,
  output     [19:0] ev_alloc_sa,
  output            ev_entry_free,
  output     [4:0]  ev_entry_free_idx,
  output            ev_slot_free,
  output     [4:0]  ev_slot_free_idx,

  // table state for dispatch
  output     [23:0] entry_hold,
  output     [31:0] slot_hold,
  output     [4:0]  free_entries,
  output     [5:0]  free_slots,
  output     [8:0]  free_rows,
  output            park_empty,
  input      [2:0]  unresolved_lookups,

  // processed op and its report
  input             proc_valid,
  input             proc_slice_op,
  input      [2:0]  proc_kind,
  input             proc_park,
  input             proc_skip,
  input             proc_fail,
  input      [19:0] proc_sa,
  input      [13:0] proc_len,
  input      [11:0] proc_ctag,
  input      [11:0] proc_track,
  input      [4:0]  proc_ref,
  input      [7:0]  proc_row,
  input      [7:0]  proc_next,
  input             proc_epoch,
  input             proc_lock,
  input             proc_answered,
  input             proc_parity,
  input             proc_wb_match,
  input      [1:0]  proc_wb_entry,
  output            proc_miss_event,
  output            probe_drop,

  // write-back state of the slices
  input      [4*WB_DEPTH-1:0] wb_live,
  input      [4*WB_DEPTH-1:0] wb_failed,

  // install queue head
  input      [3:0]  inst_room,
  output            inst_ready,
  output            inst_fail,
  output     [4:0]  inst_slot,
  output     [19:0] inst_sa,
  output            inst_lock,
  output     [4:0]  inst_entry,
  input             inst_take,

  // replay queue head
  output            replay_valid,
  output     [1:0]  replay_kind,
  output     [19:0] replay_sa,
  output     [13:0] replay_len,
  output     [11:0] replay_ctag,
  output     [4:0]  replay_entry,
  output     [7:0]  replay_row,
  output     [7:0]  replay_next,
  output            replay_epoch,
  output            replay_unlock,
  input             replay_take,

  // fetch requests and fill completions
  output            fetch_valid,
  input             fetch_ready,
  output     [4:0]  fetch_slot,
  output     [19:0] fetch_sa,
  input             fill_done_valid,
  input      [4:0]  fill_done_slot,
  input             fill_done_err,
  input      [4:0]  r_slot,
  output     [19:0] r_slot_sa,

  // memory test
  input             bist_active,
  input             bist_ce,
  input             bist_we,
  input      [7:0]  bist_addr,
  input             bist_data,
  input             bist_cmp,
  input             bist_exp,
  output            bist_fail
);

  localparam ENTRIES = 24;
  localparam SLOTS = 32;

  localparam [2:0] KIND_LOOKUP = 3'd0;
  localparam [2:0] KIND_REPLAY = 3'd1;
  localparam [2:0] KIND_PROBE = 3'd2;
  localparam [2:0] KIND_INSTALL = 3'd3;
  localparam [2:0] KIND_ERROR_REPLAY = 3'd6;

  localparam [2:0] SLOT_FREE = 3'd0;
  localparam [2:0] SLOT_WAIT_WB = 3'd1;
  localparam [2:0] SLOT_FETCH = 3'd2;
  localparam [2:0] SLOT_FLIGHT = 3'd3;
  localparam [2:0] SLOT_FILLED = 3'd4;
  localparam [2:0] SLOT_QUEUED = 3'd5;
  localparam [2:0] SLOT_ISSUED = 3'd6;
  localparam [2:0] SLOT_FAILED = 3'd7;

  localparam [1:0] ROW_REQUEST = 2'd0;
  localparam [1:0] ROW_SKIP = 2'd1;

  wire clear = rst | mbist_clear;

  function [4:0] first24;
    input [23:0] vector;
    integer k;
    begin
      first24 = 5'd0;
      for (k = 23; k >= 0; k = k - 1) begin
        if (vector[k]) begin
          first24 = k[4:0];
        end
      end
    end
  endfunction

  function [4:0] first32;
    input [31:0] vector;
    integer k;
    begin
      first32 = 5'd0;
      for (k = 31; k >= 0; k = k - 1) begin
        if (vector[k]) begin
          first32 = k[4:0];
        end
      end
    end
  endfunction

  function [3:0] first16;
    input [15:0] vector;
    integer k;
    begin
      first16 = 4'd0;
      for (k = 15; k >= 0; k = k - 1) begin
        if (vector[k]) begin
          first16 = k[3:0];
        end
      end
    end
  endfunction

  function [3:0] last16;
    input [15:0] vector;
    integer k;
    begin
      last16 = 4'd0;
      for (k = 0; k < 16; k = k + 1) begin
        if (vector[k]) begin
          last16 = k[3:0];
        end
      end
    end
  endfunction

  // round-robin choice: the first request above the last one taken, else the first of all
  function [4:0] next24;
    input [23:0] vector;
    input [23:0] above;
    begin
      next24 = |(vector & above) ? first24(vector & above) : first24(vector);
    end
  endfunction

  function [4:0] next32;
    input [31:0] vector;
    input [31:0] above;
    begin
      next32 = |(vector & above) ? first32(vector & above) : first32(vector);
    end
  endfunction

  // write-back bits at {slice, entry}, four places per slice
  reg [15:0] live_map;
  reg [15:0] failed_map;

  always @* begin : wb_maps
    integer k;
    live_map = 16'd0;
    failed_map = 16'd0;
    for (k = 0; k < 4 * WB_DEPTH; k = k + 1) begin
      live_map[4 * (k / WB_DEPTH) + k % WB_DEPTH] = wb_live[k];
      failed_map[4 * (k / WB_DEPTH) + k % WB_DEPTH] = wb_failed[k];
    end
  end

  // entry table
  reg [ENTRIES-1:0] entry_valid;
  reg [ENTRIES-1:0] entry_replay;
  reg [ENTRIES-1:0] entry_issued;
  reg [ENTRIES-1:0] entry_locked;
  reg [ENTRIES-1:0] entry_error;
  reg [ENTRIES-1:0] entry_epoch;
  reg [ENTRIES-1:0] entry_started;
  reg [ENTRIES-1:0] entry_need_slot;
  reg [ENTRIES-1:0] entry_wb_valid;
  wire [19:0] entry_sa [0:ENTRIES-1];
  reg [1:0] entry_wb_entry [0:ENTRIES-1];
  reg [7:0] entry_head [0:ENTRIES-1];
  reg [7:0] entry_tail [0:ENTRIES-1];

  // fetch slot table
  reg [2:0] slot_state [0:SLOTS-1];
  wire [19:0] slot_sa [0:SLOTS-1];
  reg [SLOTS-1:0] slot_linked;
  reg [4:0] slot_entry [0:SLOTS-1];
  reg [1:0] slot_wb_entry [0:SLOTS-1];

  reg [4:0] entry_free_count;
  reg [5:0] slot_free_count;
  reg [8:0] row_free_count;

  // arrival match
  reg [ENTRIES-1:0] lkp_entry_equal;
  reg [SLOTS-1:0] lkp_slot_equal;
  reg [ENTRIES-1:0] db_entry_equal;
  reg [SLOTS-1:0] db_slot_equal;
  reg [4:0] lkp_entry_code;
  reg [4:0] lkp_slot_code;
  reg [4:0] db_entry_code;
  reg [4:0] db_slot_code;

  always @* begin : arrival_compare
    integer i;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      lkp_entry_equal[i] = entry_valid[i] & (entry_sa[i] == lkp_match_sa);
      db_entry_equal[i] = entry_valid[i] & (entry_sa[i] == db_match_sa);
    end
    for (i = 0; i < SLOTS; i = i + 1) begin
      lkp_slot_equal[i] = (slot_state[i] != SLOT_FREE) & (slot_sa[i] == lkp_match_sa);
      db_slot_equal[i] = (slot_state[i] != SLOT_FREE) & (slot_sa[i] == db_match_sa);
    end
    // at most one entry and one slot hold an SA, so an OR encoder is enough
    lkp_entry_code = 5'd0;
    db_entry_code = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      lkp_entry_code = lkp_entry_code | ({5{lkp_entry_equal[i]}} & i[4:0]);
      db_entry_code = db_entry_code | ({5{db_entry_equal[i]}} & i[4:0]);
    end
    lkp_slot_code = 5'd0;
    db_slot_code = 5'd0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      lkp_slot_code = lkp_slot_code | ({5{lkp_slot_equal[i]}} & i[4:0]);
      db_slot_code = db_slot_code | ({5{db_slot_equal[i]}} & i[4:0]);
    end
  end

  assign lkp_park_hit = |lkp_entry_equal;
  assign lkp_park_idx = lkp_entry_code;
  assign lkp_slot_hit = |lkp_slot_equal;
  assign lkp_slot_idx = lkp_slot_code;
  assign db_park_hit = |db_entry_equal;
  assign db_park_idx = db_entry_code;
  assign db_slot_hit = |db_slot_equal;
  assign db_slot_idx = db_slot_code;

  // free park rows, two offers a cycle
  reg [255:0] row_free;
  reg [7:0] row_low;
  reg [7:0] row_high;
  reg row_low_valid;
  reg row_high_valid;
  reg [255:0] row_low_mask;
  reg [255:0] row_high_mask;
  reg [255:0] row_search;
  reg [15:0] group_any;
  reg [3:0] group_first [0:15];
  reg [3:0] group_last [0:15];
  reg [3:0] low_group;
  reg [3:0] high_group;
  reg [7:0] next_row_low;
  reg [7:0] next_row_high;
  reg next_low_valid;
  reg next_high_valid;

  // offered rows are masked so that an offer taken this cycle is not offered again
  always @* begin : row_offer
    integer i;
    for (i = 0; i < 256; i = i + 1) begin
      row_low_mask[i] = row_low_valid & (row_low == i[7:0]);
      row_high_mask[i] = row_high_valid & (row_high == i[7:0]);
    end
    row_search = row_free & ~row_low_mask & ~row_high_mask;
    for (i = 0; i < 16; i = i + 1) begin
      group_any[i] = |row_search[16*i +: 16];
      group_first[i] = first16(row_search[16*i +: 16]);
      group_last[i] = last16(row_search[16*i +: 16]);
    end
    low_group = first16(group_any);
    high_group = last16(group_any);
    next_row_low = {low_group, group_first[low_group]};
    next_row_high = {high_group, group_last[high_group]};
    next_low_valid = |group_any;
    next_high_valid = |group_any & (next_row_high != next_row_low);
  end

  // processed op
  wire track_park_hit = proc_track[11];
  wire [4:0] track_park_idx = proc_track[10:6];
  wire track_slot_hit = proc_track[5];
  wire [4:0] track_slot_idx = proc_track[4:0];
  wire [1:0] proc_slice = proc_sa[1:0];

  wire is_lookup = proc_valid & proc_slice_op & (proc_kind == KIND_LOOKUP);
  wire is_probe = proc_valid & proc_slice_op & (proc_kind == KIND_PROBE);
  wire is_install = proc_valid & proc_slice_op & (proc_kind == KIND_INSTALL);
  wire is_replay_op = proc_valid & proc_slice_op & ((proc_kind == KIND_REPLAY) | (proc_kind == KIND_ERROR_REPLAY));
  wire is_park = proc_valid & ~proc_slice_op & proc_park;
  wire is_skip = proc_valid & ~proc_slice_op & proc_skip;
  wire is_fail = proc_valid & ~proc_slice_op & proc_fail;

  wire replay_current = entry_valid[proc_ref] & (entry_epoch[proc_ref] == proc_epoch);
  wire lookup_miss = is_lookup & ~proc_answered;
  wire replay_miss = is_replay_op & replay_current & ~proc_answered & (proc_kind == KIND_REPLAY);
  wire replay_done = (is_replay_op | is_skip) & replay_current & ~replay_miss;
  wire orphan_answered = is_replay_op & ~replay_current & proc_answered;
  wire probe_miss = is_probe & ~proc_answered & ~track_park_hit & ~track_slot_hit;

  // slot allocations keep one slot per unresolved lookup, plus one for the lookup dispatched this cycle
  wire slot_spare = slot_free_count > ({3'd0, unresolved_lookups} + 6'd1);
  wire [3:0] proc_slice_live = live_map[{proc_slice, 2'b00} +: 4];
  // a prefetch never waits on a write-back: with any live entry in its slice it is dropped
  wire probe_wb_clear = ~proc_wb_match & (proc_slice_live == 4'd0);

  wire join_entry = (lookup_miss & track_park_hit) | is_park;
  wire new_entry = lookup_miss & ~track_park_hit;
  wire new_entry_new_slot = new_entry & ~track_slot_hit;
  wire replay_new_slot = replay_miss & slot_spare;
  wire probe_new_slot = probe_miss & slot_spare & probe_wb_clear;
  wire proc_slot_alloc = new_entry_new_slot | replay_new_slot | probe_new_slot;
  wire [4:0] join_idx = is_park ? proc_ref : track_park_idx;

  wire [ENTRIES-1:0] entry_idle = ~entry_valid;
  wire [4:0] alloc_entry_idx = first24(entry_idle);
  reg [SLOTS-1:0] slot_idle;
  reg [SLOTS-1:0] slot_failed;
  reg [SLOTS-1:0] slot_fetch;
  reg [SLOTS-1:0] slot_filled;

  always @* begin : slot_decode
    integer i;
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_idle[i] = slot_state[i] == SLOT_FREE;
      slot_failed[i] = slot_state[i] == SLOT_FAILED;
      slot_fetch[i] = slot_state[i] == SLOT_FETCH;
      slot_filled[i] = slot_state[i] == SLOT_FILLED;
    end
  end

  wire [4:0] alloc_slot_idx = first32(slot_idle);

  // structural work of the processed op blocks the background handlers
  wire proc_structural = lookup_miss | is_park | is_replay_op | is_skip | is_probe | is_install | is_fail;

  // entries waiting for a slot
  reg [ENTRIES-1:0] need_above;
  wire need_pending = |entry_need_slot;
  wire [4:0] need_idx = next24(entry_need_slot, need_above);
  wire need_run = need_pending & ~proc_structural & slot_spare;

  wire slot_alloc = proc_slot_alloc | need_run;
  wire [19:0] slot_alloc_sa = need_run ? entry_sa[need_idx] : proc_sa;

  // install or failed fetch reported
  wire [4:0] install_slot = proc_ref;
  wire slot_done = is_install | is_fail;
  wire install_linked = slot_linked[install_slot];
  wire [4:0] install_entry = slot_entry[install_slot];

  // replay progress
  wire [4:0] replay_idx = proc_ref;
  // the last request links to the empty row kept as the entry's tail
  wire replay_last = proc_next == entry_tail[replay_idx];
  wire entry_release = replay_done & replay_last;

  // park SRAM port
  reg sram_write;
  reg [7:0] sram_write_addr;
  reg [63:0] sram_write_data;
  reg take_low;
  reg take_high;

  always @* begin
    sram_write = 1'b0;
    sram_write_addr = 8'd0;
    sram_write_data = 64'd0;
    take_low = 1'b0;
    take_high = 1'b0;
    if (join_entry) begin
      sram_write = 1'b1;
      sram_write_addr = entry_tail[join_idx];
      sram_write_data = {ROW_REQUEST, proc_sa, proc_len, proc_ctag, row_low, 8'd0};
      take_low = 1'b1;
    end else if (new_entry) begin
      sram_write = 1'b1;
      sram_write_addr = row_low;
      sram_write_data = {ROW_REQUEST, proc_sa, proc_len, proc_ctag, row_high, 8'd0};
      take_low = 1'b1;
      take_high = 1'b1;
    end else if (orphan_answered) begin
      sram_write = 1'b1;
      sram_write_addr = proc_row;
      sram_write_data = {ROW_SKIP, proc_sa, proc_len, proc_ctag, proc_next, 8'd0};
    end
  end

  // replay reader
  reg reader_active;
  reg [4:0] reader_entry;
  reg [7:0] reader_cursor;
  reg [7:0] reader_tail;
  reg reader_epoch;
  reg reader_error;
  reg reader_locked;
  reg read_pending;
  reg [7:0] read_row;

  reg [1:0] queue_valid;
  reg [1:0] queue_kind [0:1];
  reg [19:0] queue_sa [0:1];
  reg [13:0] queue_len [0:1];
  reg [11:0] queue_ctag [0:1];
  reg [4:0] queue_entry [0:1];
  reg [7:0] queue_row [0:1];
  reg [7:0] queue_next [0:1];
  reg queue_epoch [0:1];
  reg queue_unlock [0:1];

  wire [ENTRIES-1:0] replay_waiting = entry_valid & entry_replay & ~entry_started;
  reg [ENTRIES-1:0] start_above;
  wire reader_start = ~reader_active & (|replay_waiting);
  wire [4:0] start_idx = next24(replay_waiting, start_above);

  wire abort_reader = replay_miss & reader_active & (reader_entry == replay_idx);
  wire [1:0] queue_used = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, read_pending};
  wire read_request = reader_active & ~abort_reader & ~read_pending & (reader_cursor != reader_tail) & (queue_used < 2'd2) & ~sram_write;

  wire sram_ce = sram_write | read_request;
  wire [7:0] sram_addr = sram_write ? sram_write_addr : reader_cursor;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // memory test registers at the unit boundary
  reg bist_active_q;
  reg bist_ce_q;
  reg bist_we_q;
  reg [7:0] bist_addr_q;
  reg bist_data_q;
  reg bist_cmp_q;
  reg bist_exp_q;
  reg bist_fail_q;
  wire macro_fail;

  always @(posedge clk) begin
    if (rst) begin
      bist_active_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_exp_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_exp_q <= bist_exp;
      bist_fail_q <= macro_fail;
    end
  end

  assign bist_fail = bist_fail_q;

  sac_sram_256x64 u_park_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_write),
    .addr(sram_addr),
    .wdata(sram_write_data),
    .rdata(sram_rdata),
    .bist_active(bist_active_q),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_exp(bist_exp_q),
    .bist_fail(macro_fail)
  );

  wire [1:0] read_kind = sram_rdata[63:62];
  wire [19:0] read_sa = sram_rdata[61:42];
  wire [13:0] read_len = sram_rdata[41:28];
  wire [11:0] read_ctag = sram_rdata[27:16];
  wire [7:0] read_next = sram_rdata[15:8];
  wire read_last = read_next == reader_tail;

  // rows of an aborted entry are dropped from the queue and from the read in flight
  wire read_arrives = read_pending & ~abort_reader;
  wire [1:0] queue_drop;
  assign queue_drop[0] = queue_valid[0] & replay_miss & (queue_entry[0] == replay_idx);
  assign queue_drop[1] = queue_valid[1] & replay_miss & (queue_entry[1] == replay_idx);

  wire [1:0] arrive_kind = (read_kind == ROW_SKIP) ? 2'd2 : {1'b0, reader_error};

  // install queue head
  reg inst_valid_q;
  reg [4:0] inst_slot_q;
  reg [19:0] inst_sa_q;
  reg lock_room_q;
  reg lock_fresh_q;
  reg [4:0] lock_count;

  always @* begin : lock_scan
    integer i;
    lock_count = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (entry_valid[i] & entry_locked[i] & (entry_sa[i][7:0] == inst_sa_q[7:0])) begin
        lock_count = lock_count + 5'd1;
      end
    end
  end

  // failed slots pass the dispatch point too, so that ops dispatched before them are processed first.
  // they have their own head, because an install held for a write-back entry must not delay their
  // error answers until after a retry has cleared the failed entry.
  reg fail_valid_q;
  reg [4:0] fail_slot_q;
  reg [19:0] fail_sa_q;

  // A filled slot whose slice has no free write-back entry is passed over. A head whose slice
  // has none goes back to FILLED when a slot of another slice can be installed, so that only
  // its own slice waits, and otherwise stays and keeps its turn. A head held by the lock check
  // always stays, because only replays, which never wait for an install, end that wait.
  reg [SLOTS-1:0] slot_room;

  always @* begin : room_decode
    integer i;
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_room[i] = inst_room[slot_sa[i][1:0]];
    end
  end

  reg [SLOTS-1:0] inst_above;
  reg [SLOTS-1:0] fail_above;
  wire [SLOTS-1:0] inst_wanted = slot_filled & slot_room;
  wire fail_take = inst_take & fail_valid_q;
  wire install_take = inst_take & ~fail_valid_q;
  wire inst_drop = inst_valid_q & ~install_take & ~inst_room[inst_sa_q[1:0]] & (|inst_wanted);
  wire inst_load = (~inst_valid_q | install_take | inst_drop) & (|inst_wanted);
  wire [4:0] inst_pick = next32(inst_wanted, inst_above);
  wire fail_load = (~fail_valid_q | fail_take) & (|slot_failed);
  wire [4:0] fail_pick = next32(slot_failed, fail_above);
  wire [4:0] head_slot = fail_valid_q ? fail_slot_q : inst_slot_q;

  assign inst_ready = fail_valid_q | (inst_valid_q & lock_room_q & lock_fresh_q);
  assign inst_fail = fail_valid_q;
  assign inst_slot = head_slot;
  assign inst_sa = fail_valid_q ? fail_sa_q : inst_sa_q;
  assign inst_lock = slot_linked[head_slot];
  assign inst_entry = slot_entry[head_slot];

  // fetch request register
  reg fetch_valid_q;
  reg [4:0] fetch_slot_q;
  reg [19:0] fetch_sa_q;
  reg [SLOTS-1:0] fetch_above;
  wire fetch_load = (~fetch_valid_q | fetch_ready) & (|slot_fetch);
  wire [4:0] fetch_pick = next32(slot_fetch, fetch_above);

  assign fetch_valid = fetch_valid_q;
  assign fetch_slot = fetch_slot_q;
  assign fetch_sa = fetch_sa_q;

  // SA of the slot whose read beat is at the fill buffer, for the read error address
  assign r_slot_sa = slot_sa[r_slot];

  // slot table update
  always @(posedge clk) begin : slot_table_update
    integer i;
    if (clear) begin
      for (i = 0; i < SLOTS; i = i + 1) begin
        slot_state[i] <= SLOT_FREE;
      end
      slot_linked <= {SLOTS{1'b0}};
    end else begin
      for (i = 0; i < SLOTS; i = i + 1) begin
        case (slot_state[i])
          SLOT_WAIT_WB: begin
            if (failed_map[{slot_sa[i][1:0], slot_wb_entry[i]}]) begin
              slot_state[i] <= SLOT_FAILED;
            end else if (~live_map[{slot_sa[i][1:0], slot_wb_entry[i]}]) begin
              slot_state[i] <= SLOT_FETCH;
            end
          end
          SLOT_FETCH: begin
            if (fetch_load & (fetch_pick == i[4:0])) begin
              slot_state[i] <= SLOT_FLIGHT;
            end
          end
          SLOT_FLIGHT: begin
            if (fill_done_valid & (fill_done_slot == i[4:0])) begin
              slot_state[i] <= fill_done_err ? SLOT_FAILED : SLOT_FILLED;
            end
          end
          SLOT_FILLED: begin
            if (inst_load & (inst_pick == i[4:0])) begin
              slot_state[i] <= SLOT_QUEUED;
            end
          end
          SLOT_FAILED: begin
            if (fail_load & (fail_pick == i[4:0])) begin
              slot_state[i] <= SLOT_QUEUED;
            end
          end
          SLOT_QUEUED: begin
            if (inst_take & (head_slot == i[4:0])) begin
              slot_state[i] <= SLOT_ISSUED;
            end else if (inst_drop & (inst_slot_q == i[4:0])) begin
              slot_state[i] <= SLOT_FILLED;
            end
          end
          SLOT_ISSUED: begin
            if (slot_done & (install_slot == i[4:0])) begin
              slot_state[i] <= SLOT_FREE;
              slot_linked[i] <= 1'b0;
            end
          end
          default: begin
            if (slot_alloc & (alloc_slot_idx == i[4:0])) begin
              if (need_run) begin
                slot_state[i] <= entry_wb_valid[need_idx] ? SLOT_WAIT_WB : SLOT_FETCH;
                slot_wb_entry[i] <= entry_wb_entry[need_idx];
                slot_linked[i] <= 1'b1;
                slot_entry[i] <= need_idx;
              end else begin
                slot_state[i] <= proc_wb_match ? SLOT_WAIT_WB : SLOT_FETCH;
                slot_wb_entry[i] <= proc_wb_entry;
                slot_linked[i] <= ~is_probe;
                slot_entry[i] <= replay_miss ? replay_idx : alloc_entry_idx;
              end
            end
          end
        endcase
        // a new entry joins a slot that fetches its SA
        if (new_entry & track_slot_hit & (track_slot_idx == i[4:0])) begin
          slot_linked[i] <= 1'b1;
          slot_entry[i] <= alloc_entry_idx;
        end
      end
    end
  end

  // SAs of slots and entries, clocked only when allocated
  genvar index;

  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_slot_sa
      reg [19:0] sa;
      wire sa_clk;

      sac_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_alloc & slot_idle[index] & (alloc_slot_idx == index)),
        .test_enable (scan_en),
        .gated_clk   (sa_clk)
      );

      always @(posedge sa_clk) begin
        sa <= slot_alloc_sa;
      end

      assign slot_sa[index] = sa;
    end

    for (index = 0; index < ENTRIES; index = index + 1) begin : g_entry_sa
      reg [19:0] sa;
      wire sa_clk;

      sac_clock_gate u_gate (
        .clk         (clk),
        .enable      (new_entry & (alloc_entry_idx == index)),
        .test_enable (scan_en),
        .gated_clk   (sa_clk)
      );

      always @(posedge sa_clk) begin
        sa <= proc_sa;
      end

      assign entry_sa[index] = sa;
    end
  endgenerate

  // entry table update
  always @(posedge clk) begin : entry_table_update
    integer i;
    if (clear) begin
      entry_valid <= {ENTRIES{1'b0}};
      entry_replay <= {ENTRIES{1'b0}};
      entry_issued <= {ENTRIES{1'b0}};
      entry_locked <= {ENTRIES{1'b0}};
      entry_error <= {ENTRIES{1'b0}};
      entry_epoch <= {ENTRIES{1'b0}};
      entry_started <= {ENTRIES{1'b0}};
      entry_need_slot <= {ENTRIES{1'b0}};
      entry_wb_valid <= {ENTRIES{1'b0}};
    end else begin
      for (i = 0; i < ENTRIES; i = i + 1) begin
        // new entry with its first request
        if (new_entry & (alloc_entry_idx == i[4:0])) begin
          entry_valid[i] <= 1'b1;
          entry_replay[i] <= 1'b0;
          entry_issued[i] <= track_slot_hit & ((slot_state[track_slot_idx] == SLOT_ISSUED) | (inst_take & (head_slot == track_slot_idx)));
          entry_locked[i] <= 1'b0;
          entry_error[i] <= 1'b0;
          entry_started[i] <= 1'b0;
          entry_need_slot[i] <= 1'b0;
          entry_head[i] <= row_low;
          entry_tail[i] <= row_high;
        end

        // appended request
        if (join_entry & (join_idx == i[4:0])) begin
          entry_tail[i] <= row_low;
        end

        // install issued
        if (inst_take & slot_linked[head_slot] & (slot_entry[head_slot] == i[4:0])) begin
          entry_issued[i] <= 1'b1;
          entry_locked[i] <= ~fail_valid_q;
        end

        // install reported: replay the parked requests
        if (is_install & install_linked & (install_entry == i[4:0])) begin
          entry_replay[i] <= 1'b1;
          entry_issued[i] <= 1'b1;
          entry_started[i] <= 1'b0;
          entry_locked[i] <= entry_locked[i] & proc_lock & ~proc_parity;
        end

        // failed fetch: answer the parked requests with errors
        if (is_fail & install_linked & (install_entry == i[4:0])) begin
          entry_replay[i] <= 1'b1;
          entry_issued[i] <= 1'b1;
          entry_started[i] <= 1'b0;
          entry_error[i] <= 1'b1;
          entry_locked[i] <= 1'b0;
        end

        // reader picks an entry
        if (reader_start & (start_idx == i[4:0])) begin
          entry_started[i] <= 1'b1;
        end

        // replay progress
        if (replay_done & (replay_idx == i[4:0])) begin
          entry_head[i] <= proc_next;
          if (replay_last) begin
            entry_valid[i] <= 1'b0;
            entry_replay[i] <= 1'b0;
            entry_issued[i] <= 1'b0;
            entry_locked[i] <= 1'b0;
            entry_error[i] <= 1'b0;
          end
        end

        // a replay missed: park the entry again and fetch once more
        if (replay_miss & (replay_idx == i[4:0])) begin
          entry_replay[i] <= 1'b0;
          entry_issued[i] <= 1'b0;
          entry_locked[i] <= 1'b0;
          entry_started[i] <= 1'b0;
          entry_epoch[i] <= ~entry_epoch[i];
          entry_need_slot[i] <= ~slot_spare;
          entry_wb_valid[i] <= proc_wb_match;
          entry_wb_entry[i] <= proc_wb_entry;
        end

        if (need_run & (need_idx == i[4:0])) begin
          entry_need_slot[i] <= 1'b0;
        end
      end
    end
  end

  // free rows
  reg [255:0] row_taken;
  reg [255:0] row_released;

  always @* begin : row_changes
    integer i;
    for (i = 0; i < 256; i = i + 1) begin
      row_taken[i] = (take_low & (row_low == i[7:0])) | (take_high & (row_high == i[7:0]));
      row_released[i] = (replay_done & (proc_row == i[7:0])) | (entry_release & (entry_tail[replay_idx] == i[7:0]));
    end
  end

  wire [1:0] rows_taken = {1'b0, take_low} + {1'b0, take_high};
  wire [1:0] rows_released = {1'b0, replay_done} + {1'b0, entry_release};

  // the free row count follows one cycle late to keep it off the report path
  reg [1:0] rows_taken_q;
  reg [1:0] rows_released_q;

  always @(posedge clk) begin
    if (clear) begin
      row_free <= {256{1'b1}};
      row_low_valid <= 1'b0;
      row_high_valid <= 1'b0;
      row_low <= 8'd0;
      row_high <= 8'd0;
      row_free_count <= 9'd256;
      rows_taken_q <= 2'd0;
      rows_released_q <= 2'd0;
    end else begin
      row_free <= (row_free & ~row_taken) | row_released;
      row_low <= next_row_low;
      row_high <= next_row_high;
      row_low_valid <= next_low_valid;
      row_high_valid <= next_high_valid;
      rows_taken_q <= rows_taken;
      rows_released_q <= rows_released;
      row_free_count <= row_free_count - {7'd0, rows_taken_q} + {7'd0, rows_released_q};
    end
  end

  // free counts
  wire [1:0] slots_released = {1'b0, slot_done};

  always @(posedge clk) begin
    if (clear) begin
      entry_free_count <= 5'd24;
      slot_free_count <= 6'd32;
    end else begin
      entry_free_count <= entry_free_count - {4'd0, new_entry} + {4'd0, entry_release};
      slot_free_count <= slot_free_count - {5'd0, slot_alloc} + {4'd0, slots_released};
    end
  end

  // replay reader and queue
  always @(posedge clk) begin
    if (clear) begin
      reader_active <= 1'b0;
      read_pending <= 1'b0;
      queue_valid <= 2'b00;
      reader_entry <= 5'd0;
      reader_cursor <= 8'd0;
      reader_tail <= 8'd0;
      reader_epoch <= 1'b0;
      reader_error <= 1'b0;
      reader_locked <= 1'b0;
      read_row <= 8'd0;
    end else begin
      if (reader_start) begin
        reader_active <= 1'b1;
        reader_entry <= start_idx;
        reader_cursor <= entry_head[start_idx];
        reader_tail <= entry_tail[start_idx];
        reader_epoch <= entry_epoch[start_idx];
        reader_error <= entry_error[start_idx];
        reader_locked <= entry_locked[start_idx];
      end else if (abort_reader) begin
        reader_active <= 1'b0;
      end else if (read_arrives) begin
        reader_cursor <= read_next;
        if (read_last) begin
          reader_active <= 1'b0;
        end
      end

      read_pending <= read_request;
      if (read_request) begin
        read_row <= reader_cursor;
      end

      // two-entry queue, entry 0 is the head
      begin : replay_queue
        reg [1:0] valid_now;
        valid_now = queue_valid & ~queue_drop;
        if (replay_take) begin
          valid_now[0] = 1'b0;
        end
        if (~valid_now[0] & valid_now[1]) begin
          valid_now[0] = 1'b1;
          valid_now[1] = 1'b0;
          queue_kind[0] <= queue_kind[1];
          queue_sa[0] <= queue_sa[1];
          queue_len[0] <= queue_len[1];
          queue_ctag[0] <= queue_ctag[1];
          queue_entry[0] <= queue_entry[1];
          queue_row[0] <= queue_row[1];
          queue_next[0] <= queue_next[1];
          queue_epoch[0] <= queue_epoch[1];
          queue_unlock[0] <= queue_unlock[1];
        end
        if (read_arrives) begin
          if (~valid_now[0]) begin
            valid_now[0] = 1'b1;
            queue_kind[0] <= arrive_kind;
            queue_sa[0] <= read_sa;
            queue_len[0] <= read_len;
            queue_ctag[0] <= read_ctag;
            queue_entry[0] <= reader_entry;
            queue_row[0] <= read_row;
            queue_next[0] <= read_next;
            queue_epoch[0] <= reader_epoch;
            queue_unlock[0] <= read_last & reader_locked;
          end else begin
            valid_now[1] = 1'b1;
            queue_kind[1] <= arrive_kind;
            queue_sa[1] <= read_sa;
            queue_len[1] <= read_len;
            queue_ctag[1] <= read_ctag;
            queue_entry[1] <= reader_entry;
            queue_row[1] <= read_row;
            queue_next[1] <= read_next;
            queue_epoch[1] <= reader_epoch;
            queue_unlock[1] <= read_last & reader_locked;
          end
        end
        queue_valid <= valid_now;
      end
    end
  end

  assign replay_valid = queue_valid[0];
  assign replay_kind = queue_kind[0];
  assign replay_sa = queue_sa[0];
  assign replay_len = queue_len[0];
  assign replay_ctag = queue_ctag[0];
  assign replay_entry = queue_entry[0];
  assign replay_row = queue_row[0];
  assign replay_next = queue_next[0];
  assign replay_epoch = queue_epoch[0];
  assign replay_unlock = queue_unlock[0];

  // install and failure heads, and the lock check
  always @(posedge clk) begin
    if (clear) begin
      inst_valid_q <= 1'b0;
      inst_slot_q <= 5'd0;
      inst_sa_q <= 20'd0;
      fail_valid_q <= 1'b0;
      fail_slot_q <= 5'd0;
      fail_sa_q <= 20'd0;
      lock_room_q <= 1'b0;
      lock_fresh_q <= 1'b0;
    end else begin
      if (inst_load) begin
        inst_valid_q <= 1'b1;
        inst_slot_q <= inst_pick;
        inst_sa_q <= slot_sa[inst_pick];
      end else if (install_take | inst_drop) begin
        inst_valid_q <= 1'b0;
      end
      if (fail_load) begin
        fail_valid_q <= 1'b1;
        fail_slot_q <= fail_pick;
        fail_sa_q <= slot_sa[fail_pick];
      end else if (fail_take) begin
        fail_valid_q <= 1'b0;
      end
      lock_room_q <= lock_count < 5'd4;
      lock_fresh_q <= inst_valid_q & ~install_take & ~inst_drop;
    end
  end

  // round-robin places, kept as masks of the requests above the last one taken
  always @(posedge clk) begin
    if (clear) begin
      inst_above <= {SLOTS{1'b0}};
      fail_above <= {SLOTS{1'b0}};
      fetch_above <= {SLOTS{1'b0}};
      start_above <= {ENTRIES{1'b0}};
      need_above <= {ENTRIES{1'b0}};
    end else begin
      if (inst_load) begin
        inst_above <= {{SLOTS-1{1'b1}}, 1'b0} << inst_pick;
      end
      if (fail_load) begin
        fail_above <= {{SLOTS-1{1'b1}}, 1'b0} << fail_pick;
      end
      if (fetch_load) begin
        fetch_above <= {{SLOTS-1{1'b1}}, 1'b0} << fetch_pick;
      end
      if (reader_start) begin
        start_above <= {{ENTRIES-1{1'b1}}, 1'b0} << start_idx;
      end
      if (need_run) begin
        need_above <= {{ENTRIES-1{1'b1}}, 1'b0} << need_idx;
      end
    end
  end

  // fetch request
  always @(posedge clk) begin
    if (clear) begin
      fetch_valid_q <= 1'b0;
      fetch_slot_q <= 5'd0;
      fetch_sa_q <= 20'd0;
    end else begin
      if (fetch_load) begin
        fetch_valid_q <= 1'b1;
        fetch_slot_q <= fetch_pick;
        fetch_sa_q <= slot_sa[fetch_pick];
      end else if (fetch_ready) begin
        fetch_valid_q <= 1'b0;
      end
    end
  end

  // events for the trackers
  assign ev_entry_alloc = new_entry;
  assign ev_entry_alloc_idx = alloc_entry_idx;
  assign ev_slot_alloc = slot_alloc;
  assign ev_slot_alloc_idx = alloc_slot_idx;
  assign ev_alloc_sa = slot_alloc_sa;
  assign ev_entry_free = entry_release;
  assign ev_entry_free_idx = replay_idx;
  assign ev_slot_free = slot_done;
  assign ev_slot_free_idx = install_slot;

  reg [SLOTS-1:0] slot_issued_vector;

  always @* begin : issued_decode
    integer i;
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_issued_vector[i] = slot_state[i] == SLOT_ISSUED;
    end
  end

  assign entry_hold = entry_issued;
  assign slot_hold = slot_issued_vector;
  assign free_entries = entry_free_count;
  assign free_slots = slot_free_count;
  assign free_rows = row_free_count;
  assign park_empty = (entry_free_count == 5'd24) & (slot_free_count == 6'd32) & ~queue_valid[0] & ~queue_valid[1] & ~reader_active & ~read_pending;
  assign proc_miss_event = lookup_miss;
  assign probe_drop = probe_miss & ~probe_new_slot;

endmodule
