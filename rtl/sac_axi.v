module sac_axi #(parameter WB_DEPTH = 2) (
  input                     clk,
  input                     rst,
  input                     scan_en,
  input  [63:0]             ctx_base,

  input                     fetch_valid,
  output                    fetch_ready,
  input  [4:0]              fetch_slot,
  input  [19:0]             fetch_sa,

  output                    axi_arvalid,
  input                     axi_arready,
  output [5:0]              axi_arid,
  output [63:0]             axi_araddr,
  output [7:0]              axi_arlen,
  output [2:0]              axi_arsize,
  output [1:0]              axi_arburst,
  input                     axi_rvalid,
  output                    axi_rready,
  input  [5:0]              axi_rid,
  input  [255:0]            axi_rdata,
  input  [1:0]              axi_rresp,
  input                     axi_rlast,
  output                    axi_awvalid,
  input                     axi_awready,
  output [5:0]              axi_awid,
  output [63:0]             axi_awaddr,
  output [7:0]              axi_awlen,
  output [2:0]              axi_awsize,
  output [1:0]              axi_awburst,
  output                    axi_wvalid,
  input                     axi_wready,
  output [255:0]            axi_wdata,
  output [31:0]             axi_wstrb,
  output                    axi_wlast,
  input                     axi_bvalid,
  output                    axi_bready,
  input  [5:0]              axi_bid,
  input  [1:0]              axi_bresp,

  output                    r_valid,
  input                     r_ready,
  output [4:0]              r_slot,
  output                    r_beat,
  output [255:0]            r_data,
  output                    r_err,
  input  [19:0]             r_slot_sa,

  input  [4*WB_DEPTH-1:0]   wb_pending,
  output [3:0]              wb_rd_valid,
  output [1:0]              wb_rd_entry,
  output                    wb_rd_beat,
  input  [1023:0]           wb_rd_data,
  input  [71:0]             wb_rd_sa_high,
  output [3:0]              wb_issue_valid,
  output [1:0]              wb_issue_entry,
  output [3:0]              wb_resp_valid,
  output [1:0]              wb_resp_entry,
  output                    wb_resp_err,

  output                    busy,
  output                    ev_read_err,
  output                    ev_wb_err,
  output [19:0]             err_sa
);

  // write sequence states, one bit each
  localparam W_IDLE  = 0;
  localparam W_READ0 = 1;
  localparam W_DATA0 = 2;
  localparam W_ADDR  = 3;
  localparam W_SEND0 = 4;
  localparam W_READ1 = 5;
  localparam W_DATA1 = 6;
  localparam W_SEND1 = 7;

  integer i;

  // fixed burst shape
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = {32{1'b1}};

  // fetch queue and address register
  reg        queue0_valid;
  reg [4:0]  queue0_slot;
  reg [19:0] queue0_sa;
  reg        queue1_valid;
  reg [4:0]  queue1_slot;
  reg [19:0] queue1_sa;
  reg        ar_valid;
  reg [4:0]  ar_slot;
  reg [63:0] ar_addr;

  // the address register loads only while empty, so arready drives ar_valid alone.
  // an AR every second cycle still keeps up with the two R beats of a burst.
  wire fetch_take = fetch_valid & !queue1_valid;
  wire queue_pop = queue0_valid & !ar_valid;

  always @(posedge clk) begin
    if (rst) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else if (queue_pop) begin
      queue0_valid <= queue1_valid | fetch_take;
      queue1_valid <= 1'b0;
    end else if (fetch_take) begin
      queue0_valid <= 1'b1;
      queue1_valid <= queue0_valid;
    end
  end

  always @(posedge clk) begin
    if (queue_pop | !queue0_valid) begin
      queue0_slot <= queue1_valid ? queue1_slot : fetch_slot;
      queue0_sa <= queue1_valid ? queue1_sa : fetch_sa;
    end
    if (fetch_take & queue0_valid & !queue_pop) begin
      queue1_slot <= fetch_slot;
      queue1_sa <= fetch_sa;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ar_slot <= 5'd0;
    end else if (ar_valid) begin
      ar_valid <= !axi_arready;
    end else begin
      ar_valid <= queue0_valid;
      if (queue0_valid) begin
        ar_slot <= queue0_slot;
      end
    end
  end

  wire ar_clk;

  sac_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always @(posedge ar_clk) begin
    ar_addr <= ctx_base + {38'd0, queue0_sa, 6'd0};
  end

  assign fetch_ready = !queue1_valid;
  assign axi_arvalid = ar_valid;
  assign axi_arid = {1'b0, ar_slot};
  assign axi_araddr = ar_addr;

  // read data buffer
  reg         r_ready_out;
  reg         head_valid;
  reg [4:0]   head_slot;
  reg         head_last;
  reg         head_resp_err;
  reg [255:0] head_data;
  reg         skid_valid;
  reg [4:0]   skid_slot;
  reg         skid_last;
  reg         skid_resp_err;
  reg [255:0] skid_data;
  reg [31:0]  beat_count;

  // ids above 31 were never issued, so such beats are taken and dropped
  wire rd_keep = axi_rvalid & r_ready_out & !axi_rid[5];
  wire rd_resp_err = axi_rresp != 2'b00;

  wire head_free = !head_valid | r_ready;
  wire skid_next = head_free ? 1'b0 : (skid_valid | rd_keep);

  always @(posedge clk) begin
    if (rst) begin
      r_ready_out <= 1'b0;
      head_valid <= 1'b0;
      head_slot <= 5'd0;
      head_last <= 1'b0;
      head_resp_err <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      r_ready_out <= !skid_next;
      skid_valid <= skid_next;
      if (head_free) begin
        head_valid <= skid_valid | rd_keep;
        head_slot <= skid_valid ? skid_slot : axi_rid[4:0];
        head_last <= skid_valid ? skid_last : axi_rlast;
        head_resp_err <= skid_valid ? skid_resp_err : rd_resp_err;
      end
    end
  end

  // data registers load without regard to rvalid, which keeps its fanout small
  wire head_clk;
  wire skid_clk;

  sac_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sac_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!head_free & !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : axi_rdata;
  end

  always @(posedge skid_clk) begin
    skid_slot <= axi_rid[4:0];
    skid_last <= axi_rlast;
    skid_resp_err <= rd_resp_err;
    skid_data <= axi_rdata;
  end

  // beats are counted per id as they leave, in arrival order. an early rlast
  // closes the burst as a failed beat 1, so the slot still completes.
  wire head_count = beat_count[head_slot];
  wire head_beat = head_count | head_last;
  wire head_err = head_resp_err | (head_last != head_count);
  wire hand_over = head_valid & r_ready;

  always @(posedge clk) begin
    if (rst) begin
      beat_count <= 32'd0;
    end else if (hand_over) begin
      beat_count[head_slot] <= !head_beat;
    end
  end

  assign axi_rready = r_ready_out;
  assign r_valid = head_valid;
  assign r_slot = head_slot;
  assign r_beat = head_beat;
  assign r_err = head_err;
  assign r_data = head_data;

  // outstanding reads
  reg [5:0]  reads_open;
  reg [31:0] slot_failed;

  wire burst_done = hand_over & head_beat;

  always @(posedge clk) begin
    if (rst) begin
      reads_open <= 6'd0;
      slot_failed <= 32'd0;
    end else begin
      reads_open <= reads_open + {5'd0, fetch_take} - {5'd0, burst_done};
      if (hand_over) begin
        slot_failed[head_slot] <= !head_beat & head_err;
      end
    end
  end

  // round-robin write-back pick
  // the pending bits come from all four slices across the band and are registered
  // first. in_flight masks an entry until its response, which covers the added cycle.
  localparam [1:0] DEPTH = WB_DEPTH;

  reg [15:0] pending_map;
  reg [15:0] pending_all;
  reg [15:0] in_flight;
  reg [3:0]  pick_index;
  reg [3:0]  last_pick;

  always @(*) begin
    pending_map = 16'd0;
    for (i = 0; i < 4 * WB_DEPTH; i = i + 1) begin
      pending_map[4 * (i / WB_DEPTH) + (i % WB_DEPTH)] = wb_pending[i];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pending_all <= 16'd0;
    end else begin
      pending_all <= pending_map;
    end
  end

  wire [15:0] candidates = pending_all & ~in_flight;
  wire [15:0] after_last = candidates & (16'hfffe << last_pick);
  wire [15:0] pick_from = (|after_last) ? after_last : candidates;
  wire [15:0] pick_onehot = pick_from & (~pick_from + 16'd1);
  wire        pick_found = |candidates;

  always @(*) begin
    pick_index = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (pick_onehot[i]) begin
        pick_index = pick_index | i[3:0];
      end
    end
  end

  // write sequence
  reg [7:0]   write_state;
  reg [1:0]   write_slice;
  reg [1:0]   write_entry;
  reg [3:0]   rd_first;
  reg [17:0]  write_sa_high;
  reg         aw_valid;
  reg [63:0]  aw_addr;
  reg         w_valid;
  reg         w_last;
  reg [255:0] w_data;
  reg [3:0]   issue_valid;
  reg [1:0]   issue_entry;
  wire [19:0] entry_sa [0:15];

  wire [255:0] rd_data_or = wb_rd_data[255:0] | wb_rd_data[511:256] | wb_rd_data[767:512] | wb_rd_data[1023:768];
  wire [17:0]  rd_sa_or = wb_rd_sa_high[17:0] | wb_rd_sa_high[35:18] | wb_rd_sa_high[53:36] | wb_rd_sa_high[71:54];
  wire [63:0]  write_addr = ctx_base + {38'd0, write_sa_high, write_slice, 6'd0};
  wire [3:0]   slice_select = 4'b0001 << write_slice;

  // the ready inputs arrive late from the north edge and steer only the last gate of
  // a few registers. the states follow the W channel alone (w_valid is always set in
  // W_SEND0 and W_SEND1), and a new pick waits until the address is taken.
  wire pick_go = write_state[W_IDLE] & pick_found & !aw_valid;

  always @(posedge clk) begin
    if (rst) begin
      write_state <= 8'd1 << W_IDLE;
      write_slice <= 2'd0;
      write_entry <= 2'd0;
      last_pick <= 4'd15;
      rd_first <= 4'd0;
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      w_last <= 1'b0;
      issue_valid <= 4'd0;
      issue_entry <= 2'd0;
    end else begin
      write_state[W_IDLE] <= (write_state[W_IDLE] & !pick_go) | (write_state[W_SEND1] & axi_wready);
      write_state[W_READ0] <= pick_go;
      write_state[W_DATA0] <= write_state[W_READ0];
      write_state[W_ADDR] <= write_state[W_DATA0];
      write_state[W_SEND0] <= write_state[W_ADDR] | (write_state[W_SEND0] & !axi_wready);
      write_state[W_READ1] <= write_state[W_SEND0] & axi_wready;
      write_state[W_DATA1] <= write_state[W_READ1];
      write_state[W_SEND1] <= write_state[W_DATA1] | (write_state[W_SEND1] & !axi_wready);
      if (pick_go) begin
        write_slice <= pick_index[3:2];
        write_entry <= pick_index[1:0];
        last_pick <= pick_index;
      end

      rd_first <= {4{pick_go}} & (4'b0001 << pick_index[3:2]);

      // axi write channels
      aw_valid <= write_state[W_ADDR] | (aw_valid & !axi_awready);
      w_valid <= write_state[W_ADDR] | write_state[W_DATA1] | (w_valid & !axi_wready);
      w_last <= write_state[W_DATA1] | (w_last & !axi_wready);
      issue_valid <= {4{aw_valid & axi_awready}} & slice_select;
      issue_entry <= write_entry;
    end
  end

  wire w_clk;
  wire aw_clk;

  sac_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (write_state[W_DATA0] | write_state[W_DATA1]),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  sac_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (write_state[W_ADDR]),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always @(posedge w_clk) begin
    w_data <= rd_data_or;
  end

  always @(posedge aw_clk) begin
    aw_addr <= write_addr;
  end

  always @(posedge clk) begin
    if (write_state[W_DATA0]) begin
      write_sa_high <= rd_sa_or;
    end
  end

  // error address per entry
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry_sa
      if (entry % 4 < WB_DEPTH) begin : g_used
        reg [19:0] sa;
        wire       sa_clk;

        sac_clock_gate u_sa_gate (
          .clk         (clk),
          .enable      (write_state[W_ADDR] && {write_slice, write_entry} == entry),
          .test_enable (scan_en),
          .gated_clk   (sa_clk)
        );

        always @(posedge sa_clk) begin
          sa <= {write_sa_high, write_slice};
        end
        assign entry_sa[entry] = sa;
      end else begin : g_unused
        assign entry_sa[entry] = 20'd0;
      end
    end
  endgenerate

  // slice read requests, beat 0 after the pick and beat 1 in W_READ1
  assign wb_rd_valid = rd_first | ({4{write_state[W_READ1]}} & slice_select);
  assign wb_rd_entry = write_entry;
  assign wb_rd_beat = write_state[W_READ1];
  assign wb_issue_valid = issue_valid;
  assign wb_issue_entry = issue_entry;
  assign axi_awvalid = aw_valid;
  assign axi_awid = {2'b10, write_slice, write_entry};
  assign axi_awaddr = aw_addr;
  assign axi_wvalid = w_valid;
  assign axi_wlast = w_last;
  assign axi_wdata = w_data;

  // write responses
  reg        b_ready;
  reg [3:0]  resp_valid;
  reg [1:0]  resp_entry;
  reg        resp_err;
  reg [3:0]  resp_index;
  reg        read_err_event;
  reg        write_err_event;
  reg [19:0] event_sa;
  reg        b_valid;
  reg [5:0]  b_id;
  reg        b_err;

  // response input register
  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_id <= 6'd0;
      b_err <= 1'b0;
    end else begin
      b_valid <= axi_bvalid & b_ready;
      b_id <= axi_bid;
      b_err <= axi_bresp != 2'b00;
    end
  end

  wire [3:0] b_index = b_id[3:0];
  wire       b_take = b_valid & b_id[5] & !b_id[4] & (b_id[1:0] < DEPTH);
  wire read_failed = burst_done & (head_err | slot_failed[head_slot]);

  // an entry stays masked until its response has reached the slice, so a pending
  // bit that the slice has not yet dropped after wb_issue is never picked again
  wire [15:0] flight_set = pick_go ? pick_onehot : 16'd0;
  wire [15:0] flight_clear = (|resp_valid) ? (16'd1 << resp_index) : 16'd0;

  always @(posedge clk) begin
    if (rst) begin
      b_ready <= 1'b0;
      resp_valid <= 4'd0;
      resp_entry <= 2'd0;
      resp_err <= 1'b0;
      resp_index <= 4'd0;
      in_flight <= 16'd0;
      read_err_event <= 1'b0;
      write_err_event <= 1'b0;
      event_sa <= 20'd0;
    end else begin
      b_ready <= 1'b1;
      resp_valid <= b_take ? (4'b0001 << b_id[3:2]) : 4'd0;
      if (b_take) begin
        resp_entry <= b_id[1:0];
        resp_err <= b_err;
        resp_index <= b_index;
      end
      in_flight <= (in_flight | flight_set) & ~flight_clear;
      read_err_event <= read_failed;
      write_err_event <= b_take & b_err;
      if (b_take & b_err) begin
        event_sa <= entry_sa[b_index];
      end else if (read_failed) begin
        event_sa <= r_slot_sa;
      end
    end
  end

  assign axi_bready = b_ready;
  assign wb_resp_valid = resp_valid;
  assign wb_resp_entry = resp_entry;
  assign wb_resp_err = resp_err;
  assign ev_read_err = read_err_event;
  assign ev_wb_err = write_err_event;
  assign err_sa = event_sa;

  // idle check
  reg busy_out;

  always @(posedge clk) begin
    if (rst) begin
      busy_out <= 1'b0;
    end else begin
      busy_out <= (reads_open != 6'd0) | (|in_flight) | !write_state[W_IDLE] | (|resp_valid);
    end
  end

  assign busy = busy_out;

endmodule
