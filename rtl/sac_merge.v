module sac_merge (
  input           clk,
  input           rst,
  input           scan_en,

  input  [3:0]    rsp_valid,
  input  [47:0]   rsp_ctag,
  input  [71:0]   rsp_sa_high,
  input  [11:0]   rsp_status,
  input  [2047:0] rsp_data,

  output          ctx_valid,
  input           ctx_ready,
  output [11:0]   ctx_tag,
  output [19:0]   ctx_sa,
  output [2:0]    ctx_status,
  output [511:0]  ctx_data,
  output          ctx_pop
);

  // response word: {ctag, sa, status, data}
  localparam WIDTH = 547;
  localparam BODY_DEPTH = 11;

  integer i;

  // masked slice words
  wire [WIDTH-1:0] slice_word [0:3];

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_word
      wire [1:0] number = slice;
      assign slice_word[slice] = {WIDTH{rsp_valid[slice]}}
                               & {rsp_ctag[12*slice +: 12], rsp_sa_high[18*slice +: 18], number,
                                  rsp_status[3*slice +: 3], rsp_data[512*slice +: 512]};
    end
  endgenerate

  // chain register beside slice 1
  wire            near_load = rsp_valid[0] | rsp_valid[1];
  wire            near_clk;
  reg             near_valid;
  reg [WIDTH-1:0] near_word;

  sac_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_load),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= near_load;
    end
  end

  always @(posedge near_clk) begin
    near_word <= slice_word[0] | slice_word[1];
  end

  // arrivals at the east end
  wire             arrive = near_valid | rsp_valid[2] | rsp_valid[3];
  wire [WIDTH-1:0] arrive_word = ({WIDTH{near_valid}} & near_word) | slice_word[2] | slice_word[3];

  // fifo control
  // the output register is the fifo head. it takes an arrival directly while the
  // body is empty and then stands as the east chain register.
  reg                  out_valid;
  reg [BODY_DEPTH-1:0] read_select;
  reg [BODY_DEPTH-1:0] write_select;
  reg                  body_empty;
  reg                  read_arrival;

  wire pop = out_valid & ctx_ready;
  wire out_open = !out_valid | pop;
  wire take_body = out_open & !body_empty;
  wire take_arrive = out_open & body_empty & arrive;
  wire keep_arrive = arrive & !take_arrive;

  // the read select is held at zero while the body is empty, which lets it drive the
  // read without a further gate. one entry is left when the write pointer follows it.
  wire [BODY_DEPTH-1:0] read_rotate = {read_select[BODY_DEPTH-2:0], read_select[BODY_DEPTH-1]};
  wire [BODY_DEPTH-1:0] read_next = take_body ? read_rotate : (body_empty ? write_select : read_select);
  wire                  body_single = |(read_rotate & write_select);
  wire                  empty_next = !keep_arrive & (body_empty | (body_single & take_body));

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      read_select <= {BODY_DEPTH{1'b0}};
      write_select <= {{(BODY_DEPTH-1){1'b0}}, 1'b1};
      body_empty <= 1'b1;
      read_arrival <= 1'b1;
    end else begin
      out_valid <= !out_open | take_body | take_arrive;
      read_select <= empty_next ? {BODY_DEPTH{1'b0}} : read_next;
      if (keep_arrive) begin
        write_select <= {write_select[BODY_DEPTH-2:0], write_select[BODY_DEPTH-1]};
      end
      body_empty <= empty_next;
      read_arrival <= empty_next;
    end
  end

  // body entries, one clock gate each
  // credits keep the entry under the write pointer free on every arrival. it is
  // clocked on each arrival, and only the pointer waits for ctx_ready.
  wire [BODY_DEPTH*WIDTH-1:0] body;

  genvar entry;
  generate
    for (entry = 0; entry < BODY_DEPTH; entry = entry + 1) begin : g_body
      wire            entry_clk;
      reg [WIDTH-1:0] word;

      sac_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive & write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= arrive_word;
      end

      assign body[WIDTH*entry +: WIDTH] = word;
    end
  endgenerate

  // head register
  // the read is a one-hot and-or with every select from a flip-flop. read_arrival is
  // a copy of body_empty that keeps the control off the select's buffer tree.
  wire                  head_load = take_body | take_arrive;
  wire                  head_clk;
  reg  [WIDTH-1:0]      head_next;
  reg  [WIDTH-1:0]      out_word_n;

  always @(*) begin
    head_next = {WIDTH{read_arrival}} & arrive_word;
    for (i = 0; i < BODY_DEPTH; i = i + 1) begin
      head_next = head_next | ({WIDTH{read_select[i]}} & body[WIDTH*i +: WIDTH]);
    end
  end

  sac_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // the head is held inverted because the kit's flip-flops have only an inverted
  // output. this saves an inverter at each port and at each input.
  always @(posedge head_clk) begin
    out_word_n <= ~head_next;
  end

  wire [WIDTH-1:0] out_word = ~out_word_n;

  // outputs
  reg pop_q;

  always @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  assign ctx_valid = out_valid;
  assign ctx_tag = out_word[546:535];
  assign ctx_sa = out_word[534:515];
  assign ctx_status = out_word[514:512];
  assign ctx_data = out_word[511:0];
  assign ctx_pop = pop_q;

endmodule
