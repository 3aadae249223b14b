module sac_mbist (
  input clk,
  input rst,
  input bist_start,
  input mbist_idle,
  output mbist_active,
  output mbist_clear,
  output mbist_done,
  output bist_active,
  output bist_ce,
  output bist_we,
  output [7:0] bist_addr,
  output bist_data,
  output bist_cmp,
  output bist_exp,
  input [25:0] bist_fail,
  output done,
  output fail,
  output [4:0] fail_macro,
  output [7:0] fail_addr,
  output running
);

  // Edges from the broadcast register to the fail register here: unit input
  // register, collar register, macro, collar compare, unit fail register, and this one.
  localparam LATENCY = 6;

  // The last read reaches the fail register at drain count LATENCY. The
  // collars hand the macros back two edges after bist_active falls, before
  // mbist_active falls.
  localparam [3:0] DRAIN_RELEASE = LATENCY;
  localparam [3:0] DRAIN_END = LATENCY + 2;

  localparam PHASE_IDLE = 2'd0;
  localparam PHASE_MARCH = 2'd1;
  localparam PHASE_DRAIN = 2'd2;
  localparam PHASE_FINISH = 2'd3;

  // start level from the tck domain
  wire start_level;

  sac_sync #(.WIDTH(1)) u_start_sync (
    .clk(clk),
    .rst(rst),
    .d(bist_start),
    .q(start_level)
  );

  // A start level already high when reset ends must not start a run, so the
  // edge detector looks only after the synchronizer has refilled.
  reg [1:0] settle;
  reg start_previous;

  always @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
      start_previous <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1])
        start_previous <= start_level;
    end
  end

  wire start_rise = settle[1] & start_level & ~start_previous;

  // sequencer
  reg [1:0] phase;
  reg [2:0] element;
  reg [7:0] address;
  reg second;
  reg [3:0] drain_count;

  wire idle = (phase == PHASE_IDLE);
  wire accept = idle & start_rise & mbist_idle;
  wire refuse = idle & start_rise & ~mbist_idle;

  wire two_ops = (element != 3'd0) & (element != 3'd5);
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire is_read = (element != 3'd0) & ~second;
  wire last_op = ~two_ops | second;
  wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
  wire element_end = last_op & last_address;
  wire next_descending = (element == 3'd2) | (element == 3'd3);
  wire turn = next_descending != descending;
  wire [7:0] address_step = descending ? address - 8'd1 : address + 8'd1;

  // background per element
  wire write_data = (element == 3'd1) | (element == 3'd3);
  wire read_expect = (element == 3'd2) | (element == 3'd4);

  always @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          element <= 3'd0;
          address <= 8'd0;
          second <= 1'b0;
          drain_count <= 4'd0;
          if (accept)
            phase <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= address_step;
            end else if (element == 3'd5) begin
              phase <= PHASE_DRAIN;
            end else begin
              element <= element + 3'd1;
              if (!turn)
                address <= address_step;
            end
          end
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_END)
            phase <= PHASE_FINISH;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // broadcast register
  reg broadcast_active;
  reg broadcast_ce;
  reg broadcast_we;
  reg [7:0] broadcast_addr;
  reg broadcast_data;
  reg broadcast_cmp;
  reg broadcast_exp;

  wire marching = (phase == PHASE_MARCH);

  always @(posedge clk) begin
    if (rst) begin
      broadcast_active <= 1'b0;
      broadcast_ce <= 1'b0;
      broadcast_we <= 1'b0;
      broadcast_addr <= 8'd0;
      broadcast_data <= 1'b0;
      broadcast_cmp <= 1'b0;
      broadcast_exp <= 1'b0;
    end else begin
      broadcast_active <= marching | (phase == PHASE_DRAIN && drain_count < DRAIN_RELEASE);
      broadcast_ce <= marching;
      broadcast_we <= marching & ~is_read;
      broadcast_addr <= marching ? address : 8'd0;
      broadcast_data <= marching & write_data;
      broadcast_cmp <= marching & is_read;
      broadcast_exp <= marching & read_expect;
    end
  end

  assign bist_active = broadcast_active;
  assign bist_ce = broadcast_ce;
  assign bist_we = broadcast_we;
  assign bist_addr = broadcast_addr;
  assign bist_data = broadcast_data;
  assign bist_cmp = broadcast_cmp;
  assign bist_exp = broadcast_exp;

  // address delayed to the fail register
  reg [7:0] address_delay [0:LATENCY-1];
  integer stage;

  always @(posedge clk) begin
    address_delay[0] <= broadcast_addr;
    for (stage = 1; stage < LATENCY; stage = stage + 1)
      address_delay[stage] <= address_delay[stage-1];
  end

  // fail capture
  reg [25:0] fail_in;

  always @(posedge clk) begin
    if (rst)
      fail_in <= 26'd0;
    else
      fail_in <= bist_fail;
  end

  reg [4:0] first_macro;
  integer index;

  always @(*) begin
    first_macro = 5'd0;
    for (index = 25; index >= 0; index = index - 1) begin
      if (fail_in[index])
        first_macro = index[4:0];
    end
  end

  wire checking = marching | (phase == PHASE_DRAIN);

  // status
  reg active_q;
  reg clear_q;
  reg done_event_q;
  reg done_q;
  reg fail_q;
  reg [4:0] fail_macro_q;
  reg [7:0] fail_addr_q;

  always @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      clear_q <= 1'b0;
      done_event_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 5'd0;
      fail_addr_q <= 8'd0;
    end else begin
      clear_q <= (phase == PHASE_DRAIN) && (drain_count == DRAIN_END);
      done_event_q <= (phase == PHASE_DRAIN) && (drain_count == DRAIN_END);

      if (accept)
        active_q <= 1'b1;
      else if (phase == PHASE_FINISH)
        active_q <= 1'b0;

      if (accept || refuse)
        done_q <= 1'b0;
      else if ((phase == PHASE_DRAIN) && (drain_count == DRAIN_END))
        done_q <= 1'b1;

      if (accept) begin
        fail_q <= 1'b0;
        fail_macro_q <= 5'd0;
        fail_addr_q <= 8'd0;
      end else if (checking && !fail_q && (fail_in != 26'd0)) begin
        fail_q <= 1'b1;
        fail_macro_q <= first_macro;
        fail_addr_q <= address_delay[LATENCY-1];
      end
    end
  end

  assign mbist_active = active_q;
  assign mbist_clear = clear_q;
  assign mbist_done = done_event_q;
  assign done = done_q;
  assign fail = fail_q;
  assign fail_macro = fail_macro_q;
  assign fail_addr = fail_addr_q;
  assign running = active_q;

endmodule
