module sac_slice_wb #(
  parameter WB_DEPTH = 2
) (
  input                 clk,
  input                 rst,
  input                 alloc_valid,
  input  [17:0]         alloc_sa,
  output [1:0]          alloc_entry,
  input                 capture_valid,
  input  [1:0]          capture_entry,
  input  [511:0]        capture_data,
  input  [17:0]         match_sa,
  output                match_valid,
  output [1:0]          match_entry,
  output [WB_DEPTH-1:0] wb_pending,
  output [WB_DEPTH-1:0] wb_live,
  output [WB_DEPTH-1:0] wb_failed,
  input                 wb_rd_valid,
  input  [1:0]          wb_rd_entry,
  input                 wb_rd_beat,
  output [255:0]        wb_rd_data,
  output [17:0]         wb_rd_sa_high,
  input                 wb_issue_valid,
  input  [1:0]          wb_issue_entry,
  input                 wb_resp_valid,
  input  [1:0]          wb_resp_entry,
  input                 wb_resp_err,
  input                 wb_retry
);

  localparam FREE    = 3'd0;
  localparam LOADING = 3'd1;
  localparam PENDING = 3'd2;
  localparam ISSUED  = 3'd3;
  localparam FAILED  = 3'd4;

  reg [2:0]   state [0:WB_DEPTH-1];
  reg [17:0]  entry_sa [0:WB_DEPTH-1];
  reg [511:0] entry_data [0:WB_DEPTH-1];
  reg         loaded;
  reg [1:0]   loaded_entry;
  reg [255:0] read_data;
  reg [17:0]  read_sa;

  reg [1:0] free_entry;
  reg       match_found;
  reg [1:0] match_index;

  integer i;

  // lowest free entry and miss compare
  always @(*) begin
    free_entry = 2'd0;
    for (i = WB_DEPTH - 1; i >= 0; i = i - 1) begin
      if (state[i] == FREE)
        free_entry = i[1:0];
    end
  end

  always @(*) begin
    match_found = 1'b0;
    match_index = 2'd0;
    for (i = WB_DEPTH - 1; i >= 0; i = i - 1) begin
      if (state[i] != FREE && entry_sa[i] == match_sa) begin
        match_found = 1'b1;
        match_index = i[1:0];
      end
    end
  end

  assign alloc_entry = free_entry;
  assign match_valid = match_found;
  assign match_entry = match_index;

  // entry state
  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < WB_DEPTH; i = i + 1)
        state[i] <= FREE;
    end else begin
      for (i = 0; i < WB_DEPTH; i = i + 1) begin
        if (alloc_valid && free_entry == i[1:0] && state[i] == FREE)
          state[i] <= LOADING;
        else if (loaded && loaded_entry == i[1:0])
          state[i] <= PENDING;
        else if (wb_issue_valid && wb_issue_entry == i[1:0] && state[i] == PENDING)
          state[i] <= ISSUED;
        else if (wb_resp_valid && wb_resp_entry == i[1:0] && state[i] == ISSUED)
          state[i] <= wb_resp_err ? FAILED : FREE;
        else if (wb_retry && state[i] == FAILED)
          state[i] <= PENDING;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else
      loaded <= capture_valid;
  end

  always @(posedge clk) begin
    loaded_entry <= capture_entry;
  end

  // address and data
  always @(posedge clk) begin
    for (i = 0; i < WB_DEPTH; i = i + 1) begin
      if (alloc_valid && free_entry == i[1:0] && state[i] == FREE)
        entry_sa[i] <= alloc_sa;
      if (capture_valid && capture_entry == i[1:0])
        entry_data[i] <= capture_data;
    end
  end

  // read port, zero unless selected
  reg [255:0] beat_or;
  reg [17:0]  sa_or;

  always @(*) begin
    beat_or = 256'd0;
    sa_or = 18'd0;
    for (i = 0; i < WB_DEPTH; i = i + 1) begin
      if (wb_rd_valid && wb_rd_entry == i[1:0]) begin
        beat_or = beat_or | (wb_rd_beat ? entry_data[i][511:256] : entry_data[i][255:0]);
        sa_or = sa_or | entry_sa[i];
      end
    end
  end

  always @(posedge clk) begin
    read_data <= beat_or;
    read_sa <= sa_or;
  end

  assign wb_rd_data = read_data;
  assign wb_rd_sa_high = read_sa;

  genvar entry;
  generate
    for (entry = 0; entry < WB_DEPTH; entry = entry + 1) begin : g_flags
      assign wb_pending[entry] = state[entry] == PENDING;
      assign wb_live[entry] = state[entry] != FREE;
      assign wb_failed[entry] = state[entry] == FAILED;
    end
  endgenerate

endmodule
