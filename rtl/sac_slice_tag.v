module sac_slice_tag (
  input         clk,
  input         rst,
  input  [5:0]  next_set,
  input         read_valid,
  input  [5:0]  read_set,
  input  [5:0]  lookup_set,
  input  [11:0] lookup_tag,
  output [3:0]  line_valid,
  output [3:0]  line_dirty,
  output [3:0]  line_lock,
  output [2:0]  lru,
  output        poison,
  output        parity_error,
  output        hit,
  output [1:0]  hit_way,
  output [47:0] way_tag,
  output [1:0]  victim_way,
  output        victim_found,
  input         state_write,
  input  [3:0]  valid_next,
  input  [3:0]  dirty_next,
  input  [3:0]  lock_next,
  input  [2:0]  lru_next,
  input         poison_next,
  input         tag_write_slot,
  input         tag_write,
  input  [1:0]  tag_write_way,
  input         cache_clear,
  input         bist_active,
  input         bist_ce,
  input         bist_we,
  input  [7:0]  bist_addr,
  input         bist_data,
  input         bist_cmp,
  input         bist_exp,
  output [1:0]  bist_fail
);

  reg  [255:0] valid_bits;
  reg  [255:0] dirty_bits;
  reg  [255:0] lock_bits;
  reg  [191:0] lru_bits;
  reg  [63:0]  poison_bits;
  reg          clear;

  // set predecoded one stage early, so the array read is a plain and-or
  reg  [7:0]  read_high;
  reg  [7:0]  read_low;
  reg  [3:0]  array_valid;
  reg  [3:0]  array_dirty;
  reg  [3:0]  array_lock;
  reg  [2:0]  array_lru;
  reg         array_poison;
  integer     line;

  always @(posedge clk) begin
    read_high <= 8'd1 << next_set[5:3];
    read_low <= 8'd1 << next_set[2:0];
  end

  always @(*) begin
    array_valid = 4'd0;
    array_dirty = 4'd0;
    array_lock = 4'd0;
    array_lru = 3'd0;
    array_poison = 1'b0;
    for (line = 0; line < 64; line = line + 1) begin
      if (read_high[line / 8] & read_low[line % 8]) begin
        array_valid = array_valid | valid_bits[line*4 +: 4];
        array_dirty = array_dirty | dirty_bits[line*4 +: 4];
        array_lock = array_lock | lock_bits[line*4 +: 4];
        array_lru = array_lru | lru_bits[line*3 +: 3];
        array_poison = array_poison | poison_bits[line];
      end
    end
  end

  // updates reach the arrays one edge late, which keeps the 64-set fanout off the tag compare
  reg        update_pending;
  reg  [5:0] update_set;
  reg  [3:0] update_valid;
  reg  [3:0] update_dirty;
  reg  [3:0] update_lock;
  reg  [2:0] update_lru;
  reg        update_poison;

  always @(posedge clk) begin
    if (rst | clear)
      update_pending <= 1'b0;
    else
      update_pending <= state_write;
  end

  always @(posedge clk) begin
    update_set <= lookup_set;
    update_valid <= valid_next;
    update_dirty <= dirty_next;
    update_lock <= lock_next;
    update_lru <= lru_next;
    update_poison <= poison_next;
  end

  // line state of the set, registered beside the sram read so the compare starts from flops
  reg  [3:0] set_valid;
  reg  [3:0] set_dirty;
  reg  [3:0] set_lock;
  reg  [2:0] set_lru;
  reg        set_poison;
  wire       bypass_now;
  wire       bypass_pending;

  // the newest update of the same set wins: the one made at this edge, then the one not yet written
  assign bypass_now = state_write && lookup_set == read_set;
  assign bypass_pending = update_pending && update_set == read_set;

  always @(posedge clk) begin
    if (rst | clear) begin
      set_valid <= 4'd0;
      set_dirty <= 4'd0;
      set_lock <= 4'd0;
      set_poison <= 1'b0;
    end else if (bypass_now) begin
      set_valid <= valid_next;
      set_dirty <= dirty_next;
      set_lock <= lock_next;
      set_poison <= poison_next;
    end else if (bypass_pending) begin
      set_valid <= update_valid;
      set_dirty <= update_dirty;
      set_lock <= update_lock;
      set_poison <= update_poison;
    end else begin
      set_valid <= array_valid;
      set_dirty <= array_dirty;
      set_lock <= array_lock;
      set_poison <= array_poison;
    end
  end

  always @(posedge clk) begin
    if (bypass_now)
      set_lru <= lru_next;
    else if (bypass_pending)
      set_lru <= update_lru;
    else
      set_lru <= array_lru;
  end

  assign line_valid = set_valid;
  assign line_dirty = set_dirty;
  assign line_lock = set_lock;
  assign lru = set_lru;
  assign poison = set_poison;

  // tag srams: ways 0,1 in word_low, ways 2,3 in word_high
  wire [27:0] word_low;
  wire [27:0] word_high;
  wire [5:0]  tag_addr;
  wire [13:0] tag_entry;
  wire [27:0] tag_wdata_low;
  wire [27:0] tag_wdata_high;
  wire        write_low;
  wire        write_high;

  assign tag_addr = tag_write_slot ? lookup_set : read_set;

  assign write_low = tag_write & ~tag_write_way[1];
  assign write_high = tag_write & tag_write_way[1];

  assign tag_entry[11:0] = lookup_tag;
  assign tag_entry[12] = ^(lookup_tag & 12'h555);
  assign tag_entry[13] = ^(lookup_tag & 12'haaa);

  // keep the other way of the word, the sram has no write mask
  assign tag_wdata_low = tag_write_way[0] ? {tag_entry, word_low[13:0]} : {word_low[27:14], tag_entry};
  assign tag_wdata_high = tag_write_way[0] ? {tag_entry, word_high[13:0]} : {word_high[27:14], tag_entry};

  sac_sram_64x28 u_tag0 (
    .clk         (clk),
    .ce          (read_valid | tag_write_slot),
    .we          (write_low),
    .addr        (tag_addr),
    .wdata       (tag_wdata_low),
    .rdata       (word_low),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_fail   (bist_fail[0])
  );

  sac_sram_64x28 u_tag1 (
    .clk         (clk),
    .ce          (read_valid | tag_write_slot),
    .we          (write_high),
    .addr        (tag_addr),
    .wdata       (tag_wdata_high),
    .rdata       (word_high),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_fail   (bist_fail[1])
  );

  // compare and parity
  wire [55:0] way_word;
  wire [3:0]  way_parity_bad;
  wire [3:0]  way_hit;

  assign way_word = {word_high, word_low};

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire [13:0] entry;
      assign entry = way_word[way*14 +: 14];
      assign way_tag[way*12 +: 12] = entry[11:0];
      assign way_parity_bad[way] = (entry[12] ^ (^(entry[11:0] & 12'h555))) | (entry[13] ^ (^(entry[11:0] & 12'haaa)));
      assign way_hit[way] = line_valid[way] & (entry[11:0] == lookup_tag);
    end
  endgenerate

  assign parity_error = |(way_parity_bad & line_valid);
  assign hit = |way_hit;
  assign hit_way[1] = way_hit[2] | way_hit[3];
  assign hit_way[0] = way_hit[1] | way_hit[3];

  // victim: first free way, else pseudo-lru among unlocked ways
  wire [3:0] unlocked;
  wire [3:0] empty;
  wire       left_open;
  wire       right_open;
  wire       go_right;
  wire [1:0] left_pick;
  wire [1:0] right_pick;
  reg  [1:0] empty_pick;

  assign unlocked = ~line_lock;
  assign empty = ~line_valid & unlocked;
  assign left_open = unlocked[0] | unlocked[1];
  assign right_open = unlocked[2] | unlocked[3];
  assign go_right = lru[0] ? right_open : ~left_open;
  assign left_pick = (lru[1] ? unlocked[1] : ~unlocked[0]) ? 2'd1 : 2'd0;
  assign right_pick = (lru[2] ? unlocked[3] : ~unlocked[2]) ? 2'd3 : 2'd2;

  always @(*) begin
    if (empty[0])
      empty_pick = 2'd0;
    else if (empty[1])
      empty_pick = 2'd1;
    else if (empty[2])
      empty_pick = 2'd2;
    else
      empty_pick = 2'd3;
  end

  assign victim_found = |unlocked;
  assign victim_way = (|empty) ? empty_pick : (go_right ? right_pick : left_pick);

  // state flops, cleared one cycle after the cache clear pulse to keep its fanout off the input
  always @(posedge clk) begin
    if (rst)
      clear <= 1'b0;
    else
      clear <= cache_clear;
  end

  // the set's field as a shifted mask, because Yosys turns a variable part-select write
  // into a negative-offset select that Verilator reads wrongly
  wire [255:0] update_field = {252'd0, 4'hf} << {update_set, 2'b00};
  wire [191:0] update_lru_field = {189'd0, 3'h7} << (update_set * 3);

  always @(posedge clk) begin
    if (rst | clear) begin
      valid_bits <= 256'd0;
      dirty_bits <= 256'd0;
      lock_bits <= 256'd0;
      poison_bits <= 64'd0;
    end else if (update_pending) begin
      valid_bits <= (valid_bits & ~update_field) | ({64{update_valid}} & update_field);
      dirty_bits <= (dirty_bits & ~update_field) | ({64{update_dirty}} & update_field);
      lock_bits <= (lock_bits & ~update_field) | ({64{update_lock}} & update_field);
      poison_bits[update_set] <= update_poison;
    end
  end

  // no reset: every way of a set is installed, and so touched, before the tree is consulted
  always @(posedge clk) begin
    if (update_pending)
      lru_bits <= (lru_bits & ~update_lru_field) | ({64{update_lru}} & update_lru_field);
  end

endmodule
