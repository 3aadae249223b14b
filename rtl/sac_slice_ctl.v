module sac_slice_ctl (
  input         clk,
  input         rst,
  input         op_valid,
  input  [2:0]  op_kind,
  input  [5:0]  op_set,
  input  [11:0] op_tag,
  input  [13:0] op_len,
  input  [11:0] op_ctag,
  input  [4:0]  op_ref,
  input         op_lock,
  input         op_unlock,
  output        rpt_valid,
  output [2:0]  rpt_kind,
  output [5:0]  rpt_set,
  output [11:0] rpt_tag,
  output [13:0] rpt_len,
  output [11:0] rpt_ctag,
  output [4:0]  rpt_ref,
  output        rpt_hit,
  output [1:0]  rpt_way,
  output        rpt_dropped,
  output        rpt_parity,
  output        rpt_evict,
  output [1:0]  rpt_evict_entry,
  output        rpt_wb_match,
  output [1:0]  rpt_wb_entry,
  output        rsp_valid,
  output [11:0] rsp_ctag,
  output [17:0] rsp_sa_high,
  output        tag_read_valid,
  output [5:0]  tag_read_set,
  output [5:0]  lookup_set,
  output [11:0] lookup_tag,
  input  [3:0]  line_valid,
  input  [3:0]  line_dirty,
  input  [3:0]  line_lock,
  input  [2:0]  lru,
  input         poison,
  input         parity_error,
  input         hit,
  input  [1:0]  hit_way,
  input  [47:0] way_tag,
  input  [1:0]  victim_way,
  input         victim_found,
  output        state_write,
  output [3:0]  valid_next,
  output [3:0]  dirty_next,
  output [3:0]  lock_next,
  output [2:0]  lru_next,
  output        poison_next,
  output        tag_write_slot,
  output        tag_write,
  output [1:0]  tag_write_way,
  output        wb_alloc_valid,
  output [17:0] wb_alloc_sa,
  input  [1:0]  wb_alloc_entry,
  output        wb_capture_valid,
  output [1:0]  wb_capture_entry,
  input         wb_match_valid,
  input  [1:0]  wb_match_entry,
  output        group_a_ce,
  output        group_a_we,
  output [7:0]  group_a_addr,
  output        group_b_ce,
  output        group_b_we,
  output [7:0]  group_b_addr,
  output        group_b_fill,
  output        forward_recent,
  output        forward_older,
  output        rmw_active,
  output        rmw_force_error,
  output [13:0] rmw_len
);

  localparam LOOKUP       = 3'd0;
  localparam REPLAY       = 3'd1;
  localparam PROBE        = 3'd2;
  localparam INSTALL      = 3'd3;
  localparam INVAL        = 3'd4;
  localparam FLUSH        = 3'd5;
  localparam ERROR_REPLAY = 3'd6;

  function [2:0] touch;
    input [2:0] state;
    input [1:0] way;
    begin
      touch = state;
      touch[0] = ~way[1];
      if (way[1])
        touch[2] = ~way[0];
      else
        touch[1] = ~way[0];
    end
  endfunction

  // p0: op register
  reg        p0_valid;
  reg [2:0]  p0_kind;
  reg [5:0]  p0_set;
  reg [11:0] p0_tag;
  reg [13:0] p0_len;
  reg [11:0] p0_ctag;
  reg [4:0]  p0_ref;
  reg        p0_lock;
  reg        p0_unlock;

  always @(posedge clk) begin
    if (rst)
      p0_valid <= 1'b0;
    else
      p0_valid <= op_valid;
  end

  always @(posedge clk) begin
    p0_kind <= op_kind;
    p0_set <= op_set;
    p0_tag <= op_tag;
    p0_len <= op_len;
    p0_ctag <= op_ctag;
    p0_ref <= op_ref;
    p0_lock <= op_lock;
    p0_unlock <= op_unlock;
  end

  assign tag_read_valid = p0_valid;
  assign tag_read_set = p0_set;

  // p1: tag read
  reg        p1_valid;
  reg [2:0]  p1_kind;
  reg [5:0]  p1_set;
  reg [11:0] p1_tag;
  reg [13:0] p1_len;
  reg [11:0] p1_ctag;
  reg [4:0]  p1_ref;
  reg        p1_lock;
  reg        p1_unlock;

  always @(posedge clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= p0_valid;
  end

  always @(posedge clk) begin
    p1_kind <= p0_kind;
    p1_set <= p0_set;
    p1_tag <= p0_tag;
    p1_len <= p0_len;
    p1_ctag <= p0_ctag;
    p1_ref <= p0_ref;
    p1_lock <= p0_lock;
    p1_unlock <= p0_unlock;
  end

  assign lookup_set = p1_set;
  assign lookup_tag = p1_tag;

  // outcome
  wire kind_lookup;
  wire kind_probe;
  wire kind_install;
  wire kind_inval;
  wire kind_flush;
  wire kind_error_replay;
  wire unlock_request;

  assign kind_lookup = p1_valid & (p1_kind == LOOKUP || p1_kind == REPLAY);
  assign kind_probe = p1_valid & (p1_kind == PROBE);
  assign kind_install = p1_valid & (p1_kind == INSTALL);
  assign kind_inval = p1_valid & (p1_kind == INVAL);
  assign kind_flush = p1_valid & (p1_kind == FLUSH);
  assign kind_error_replay = p1_valid & (p1_kind == ERROR_REPLAY);
  assign unlock_request = p1_unlock & (p1_kind == REPLAY || p1_kind == ERROR_REPLAY);

  wire       poisoned;
  wire       clean_hit;
  wire [1:0] flush_way;
  wire       flush_present;
  wire       miss_match;
  wire       install_go;
  wire [1:0] data_way;
  wire       way_dirty;
  wire       evict;
  wire       lookup_write;
  wire       respond;
  wire       force_error;

  assign poisoned = p1_valid & (poison | parity_error);
  assign clean_hit = p1_valid & hit & ~poisoned;
  assign flush_way = p1_tag[1:0];
  assign flush_present = line_valid[flush_way];
  assign miss_match = ~hit & ~poisoned & wb_match_valid;
  assign install_go = kind_install & ~hit & ~poisoned & victim_found;

  assign data_way = kind_flush ? flush_way : ((kind_install & ~hit) ? victim_way : hit_way);
  assign way_dirty = line_valid[data_way] & line_dirty[data_way];
  assign evict = way_dirty & (install_go | (kind_inval & clean_hit) | (kind_flush & ~poisoned));

  assign lookup_write = kind_lookup & clean_hit;
  assign respond = kind_error_replay | (kind_lookup & (hit | poisoned));
  assign force_error = kind_error_replay | poisoned;

  // line state of the set after this op
  wire [3:0] hit_bit;
  wire [3:0] victim_bit;
  wire [3:0] flush_bit;

  assign hit_bit = 4'b0001 << hit_way;
  assign victim_bit = 4'b0001 << victim_way;
  assign flush_bit = 4'b0001 << flush_way;

  reg [3:0] valid_word;
  reg [3:0] dirty_word;
  reg [3:0] lock_word;
  reg [2:0] lru_word;
  reg       poison_word;

  always @(*) begin
    valid_word = line_valid;
    dirty_word = line_dirty;
    lock_word = line_lock;
    lru_word = lru;
    poison_word = poisoned;

    if (kind_lookup & clean_hit) begin
      dirty_word = line_dirty | hit_bit;
      lru_word = touch(lru, hit_way);
    end

    if (kind_probe & clean_hit)
      lru_word = touch(lru, hit_way);

    if ((kind_lookup | kind_error_replay) & clean_hit & unlock_request)
      lock_word = line_lock & ~hit_bit;

    if (kind_install & clean_hit & p1_lock)
      lock_word = line_lock | hit_bit;

    if (install_go) begin
      valid_word = line_valid | victim_bit;
      dirty_word = line_dirty & ~victim_bit;
      lock_word = p1_lock ? (line_lock | victim_bit) : (line_lock & ~victim_bit);
      lru_word = touch(lru, victim_way);
    end

    if (kind_inval & clean_hit) begin
      valid_word = line_valid & ~hit_bit;
      dirty_word = line_dirty & ~hit_bit;
      lock_word = line_lock & ~hit_bit;
    end

    if (kind_flush & ~poisoned) begin
      valid_word = line_valid & ~flush_bit;
      dirty_word = line_dirty & ~flush_bit;
      lock_word = line_lock & ~flush_bit;
    end

    // a poisoned set is recovered whole, dirty lines are lost
    if ((kind_inval | kind_flush) & poisoned) begin
      valid_word = 4'd0;
      dirty_word = 4'd0;
      lock_word = 4'd0;
      poison_word = 1'b0;
    end
  end

  assign state_write = p1_valid;
  assign valid_next = valid_word;
  assign dirty_next = dirty_word;
  assign lock_next = lock_word;
  assign lru_next = lru_word;
  assign poison_next = poison_word;

  // install tag word, written at the next edge
  assign tag_write_slot = kind_install;
  assign tag_write = install_go;
  assign tag_write_way = victim_way;

  // write-back entry for a dirty line
  assign wb_alloc_valid = evict;
  assign wb_alloc_sa = {way_tag[data_way*12 +: 12], p1_set};

  // p2: outcome and report
  reg        p2_valid;
  reg [2:0]  p2_kind;
  reg [5:0]  p2_set;
  reg [11:0] p2_tag;
  reg [13:0] p2_len;
  reg [11:0] p2_ctag;
  reg [4:0]  p2_ref;
  reg        p2_hit;
  reg [1:0]  p2_way;
  reg        p2_dropped;
  reg        p2_parity;
  reg        p2_evict;
  reg [1:0]  p2_evict_entry;
  reg        p2_wb_match;
  reg [1:0]  p2_wb_entry;
  reg        p2_read;
  reg        p2_lookup_write;
  reg        p2_install_write;
  reg        p2_respond;
  reg        p2_force_error;

  always @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_hit <= 1'b0;
      p2_dropped <= 1'b0;
      p2_parity <= 1'b0;
      p2_evict <= 1'b0;
      p2_wb_match <= 1'b0;
      p2_read <= 1'b0;
      p2_lookup_write <= 1'b0;
      p2_install_write <= 1'b0;
      p2_respond <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_hit <= kind_flush ? (flush_present & ~poisoned) : clean_hit;
      p2_dropped <= (kind_lookup & poisoned) | (kind_probe & poisoned) | (kind_install & ~install_go);
      p2_parity <= poisoned;
      p2_evict <= evict;
      p2_wb_match <= (kind_lookup | kind_probe) & miss_match;
      p2_read <= lookup_write | evict;
      p2_lookup_write <= lookup_write;
      p2_install_write <= install_go;
      p2_respond <= respond;
    end
  end

  always @(posedge clk) begin
    p2_kind <= p1_kind;
    p2_set <= p1_set;
    p2_tag <= p1_tag;
    p2_len <= p1_len;
    p2_ctag <= p1_ctag;
    p2_ref <= p1_ref;
    p2_way <= data_way;
    p2_evict_entry <= wb_alloc_entry;
    p2_wb_entry <= wb_match_entry;
    p2_force_error <= force_error;
  end

  assign rpt_valid = p2_valid;
  assign rpt_kind = p2_kind;
  assign rpt_set = p2_set;
  assign rpt_tag = p2_tag;
  assign rpt_len = p2_len;
  assign rpt_ctag = p2_ctag;
  assign rpt_ref = p2_ref;
  assign rpt_hit = p2_hit;
  assign rpt_way = p2_way;
  assign rpt_dropped = p2_dropped;
  assign rpt_parity = p2_parity;
  assign rpt_evict = p2_evict;
  assign rpt_evict_entry = p2_evict_entry;
  assign rpt_wb_match = p2_wb_match;
  assign rpt_wb_entry = p2_wb_entry;

  // p3: data read
  reg        p3_lookup_write;
  reg        p3_install_write;
  reg        p3_respond;
  reg        p3_evict;
  reg [5:0]  p3_set;
  reg [1:0]  p3_way;
  reg [13:0] p3_len;
  reg [11:0] p3_ctag;
  reg [17:0] p3_sa_high;
  reg        p3_force_error;
  reg [1:0]  p3_evict_entry;
  reg        p3_forward_recent;
  reg        p3_forward_older;

  // p4: update
  reg        p4_lookup_write;
  reg        p4_install_write;
  reg        p4_respond;
  reg [5:0]  p4_set;
  reg [1:0]  p4_way;
  reg [11:0] p4_ctag;
  reg [17:0] p4_sa_high;

  // forwarding picks the newest write of the same line
  wire match_recent;
  wire match_older;

  assign match_recent = p3_lookup_write & ({p3_set, p3_way} == {p2_set, p2_way});
  assign match_older = p4_lookup_write & ({p4_set, p4_way} == {p2_set, p2_way});

  always @(posedge clk) begin
    if (rst) begin
      p3_lookup_write <= 1'b0;
      p3_install_write <= 1'b0;
      p3_respond <= 1'b0;
      p3_evict <= 1'b0;
      p3_forward_recent <= 1'b0;
      p3_forward_older <= 1'b0;
    end else begin
      p3_lookup_write <= p2_lookup_write;
      p3_install_write <= p2_install_write;
      p3_respond <= p2_respond;
      p3_evict <= p2_evict;
      p3_forward_recent <= match_recent;
      p3_forward_older <= match_older & ~match_recent;
    end
  end

  always @(posedge clk) begin
    p3_set <= p2_set;
    p3_way <= p2_way;
    p3_len <= p2_len;
    p3_ctag <= p2_ctag;
    p3_sa_high <= {p2_tag, p2_set};
    p3_force_error <= p2_force_error;
    p3_evict_entry <= p2_evict_entry;
  end

  assign forward_recent = p3_forward_recent;
  assign forward_older = p3_forward_older;
  assign rmw_active = p3_respond;
  assign rmw_force_error = p3_force_error;
  assign rmw_len = p3_len;

  assign wb_capture_valid = p3_evict;
  assign wb_capture_entry = p3_evict_entry;

  always @(posedge clk) begin
    if (rst) begin
      p4_lookup_write <= 1'b0;
      p4_install_write <= 1'b0;
      p4_respond <= 1'b0;
    end else begin
      p4_lookup_write <= p3_lookup_write;
      p4_install_write <= p3_install_write;
      p4_respond <= p3_respond;
    end
  end

  always @(posedge clk) begin
    p4_set <= p3_set;
    p4_way <= p3_way;
    p4_ctag <= p3_ctag;
    p4_sa_high <= p3_sa_high;
  end

  // data srams: a write from p4 wins over a read for p2
  wire group_a_write;
  wire group_b_write;

  assign group_a_write = p4_install_write;
  assign group_b_write = p4_install_write | p4_lookup_write;

  assign group_a_ce = group_a_write | p2_read;
  assign group_a_we = group_a_write;
  assign group_a_addr = group_a_write ? {p4_set, p4_way} : {p2_set, p2_way};
  assign group_b_ce = group_b_write | p2_read;
  assign group_b_we = group_b_write;
  assign group_b_addr = group_b_write ? {p4_set, p4_way} : {p2_set, p2_way};
  assign group_b_fill = p4_install_write;

  // p5: response
  reg        p5_valid;
  reg [11:0] p5_ctag;
  reg [17:0] p5_sa_high;

  always @(posedge clk) begin
    if (rst)
      p5_valid <= 1'b0;
    else
      p5_valid <= p4_respond;
  end

  always @(posedge clk) begin
    p5_ctag <= p4_ctag;
    p5_sa_high <= p4_sa_high;
  end

  assign rsp_valid = p5_valid;
  assign rsp_ctag = p5_ctag;
  assign rsp_sa_high = p5_sa_high;

endmodule
