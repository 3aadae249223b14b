module sac_slice_rmw (
  input          clk,
  input          rst,
  input  [511:0] lane_data,
  input          forward_recent,
  input          forward_older,
  input          active,
  input          force_error,
  input  [13:0]  len,
  output [511:0] context_now,
  output [255:0] update_lanes,
  output [2:0]   rsp_status,
  output [511:0] rsp_data
);

  localparam OK      = 3'd0;
  localparam EXPIRED = 3'd1;
  localparam INVALID = 3'd2;
  localparam ERROR   = 3'd3;

  reg [511:0] old_context;
  reg [63:0]  new_counter;
  reg [63:0]  new_bytes;
  reg [63:0]  new_life;
  reg [2:0]   status;
  reg         served;
  reg         failed;
  reg [255:0] older_lanes;
  reg [2:0]   response_status;
  reg [511:0] response_data;

  // lanes 2 and 3, newest copy first
  wire [255:0] counter_lanes;

  assign counter_lanes = forward_recent ? update_lanes : (forward_older ? older_lanes : lane_data[511:256]);
  assign context_now = {counter_lanes, lane_data[255:0]};

  // context fields
  wire        flag_valid;
  wire [63:0] counter;
  wire [63:0] bytes;
  wire [63:0] life;

  assign flag_valid = counter_lanes[32];
  assign counter = counter_lanes[127:64];
  assign bytes = counter_lanes[191:128];
  assign life = counter_lanes[255:192];

  // status and update
  reg [2:0] status_next;

  always @(*) begin
    if (!active)
      status_next = OK;
    else if (force_error)
      status_next = ERROR;
    else if (!flag_valid)
      status_next = INVALID;
    else if (life == 64'd0 || &counter)
      status_next = EXPIRED;
    else
      status_next = OK;
  end

  always @(posedge clk) begin
    old_context <= context_now;
    new_counter <= counter + 64'd1;
    new_bytes <= bytes + {50'd0, len};
    new_life <= life - 64'd1;
  end

  // decoded copies of the status drive the wide selects below
  always @(posedge clk) begin
    if (rst) begin
      status <= OK;
      served <= 1'b1;
      failed <= 1'b0;
    end else begin
      status <= status_next;
      served <= status_next == OK;
      failed <= status_next == ERROR;
    end
  end

  // lanes as written back, unchanged unless served
  assign update_lanes = served ? {new_life, new_bytes, new_counter, old_context[319:256]} : old_context[511:256];

  // response and older forwarding copy
  always @(posedge clk) begin
    if (rst)
      response_status <= OK;
    else
      response_status <= status;
  end

  always @(posedge clk) begin
    older_lanes <= update_lanes;
    response_data <= failed ? 512'd0 : old_context;
  end

  assign rsp_status = response_status;
  assign rsp_data = response_data;

endmodule
