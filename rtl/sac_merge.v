module sac_merge (
  input           clk,
  input           rst,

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
  reg             near_valid;
  reg [WIDTH-1:0] near_word;

  always @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= rsp_valid[0] | rsp_valid[1];
    end
  end

  always @(posedge clk) begin
    if (rsp_valid[0] | rsp_valid[1]) begin
      near_word <= slice_word[0] | slice_word[1];
    end
  end

  // arrivals at the east end
  wire             arrive = near_valid | rsp_valid[2] | rsp_valid[3];
  wire [WIDTH-1:0] arrive_word = ({WIDTH{near_valid}} & near_word) | slice_word[2] | slice_word[3];

  // the output register takes an arrival directly while nothing waits, so it stands
  // as the east chain register then, and the ports are driven from flip-flops
  reg             out_valid;
  reg [WIDTH-1:0] out_word;
  reg [WIDTH-1:0] body [0:BODY_DEPTH-1];
  reg [3:0]       body_read;
  reg [3:0]       body_write;
  reg [3:0]       body_count;
  reg [WIDTH-1:0] body_head;

  wire pop = out_valid & ctx_ready;
  wire out_open = !out_valid | pop;
  wire body_empty = body_count == 4'd0;
  wire take_body = out_open & !body_empty;
  wire take_arrive = out_open & body_empty & arrive;
  wire keep_arrive = arrive & !take_arrive;

  always @(*) begin
    body_head = body[0];
    for (i = 1; i < BODY_DEPTH; i = i + 1) begin
      if (body_read == i[3:0]) begin
        body_head = body[i];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      body_read <= 4'd0;
      body_write <= 4'd0;
      body_count <= 4'd0;
    end else begin
      out_valid <= !out_open | take_body | take_arrive;
      if (take_body) begin
        body_read <= (body_read == BODY_DEPTH - 1) ? 4'd0 : body_read + 4'd1;
      end
      if (keep_arrive) begin
        body_write <= (body_write == BODY_DEPTH - 1) ? 4'd0 : body_write + 4'd1;
      end
      body_count <= body_count + {3'd0, keep_arrive} - {3'd0, take_body};
    end
  end

  // the tail entry is always free when a response arrives (credits), so it is
  // written on every arrival and only the pointer waits for ctx_ready
  always @(posedge clk) begin
    if (take_body) begin
      out_word <= body_head;
    end else if (take_arrive) begin
      out_word <= arrive_word;
    end
    for (i = 0; i < BODY_DEPTH; i = i + 1) begin
      if (arrive && body_write == i[3:0]) begin
        body[i] <= arrive_word;
      end
    end
  end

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
