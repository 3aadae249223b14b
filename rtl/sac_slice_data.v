module sac_slice_data (
  input          clk,
  input          group_a_ce,
  input          group_a_we,
  input  [7:0]   group_a_addr,
  input          group_b_ce,
  input          group_b_we,
  input  [7:0]   group_b_addr,
  input          group_b_fill,
  input  [255:0] update_lanes,
  input  [255:0] fill_data,
  output [511:0] lane_data,
  input          bist_active,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  input          bist_cmp,
  input          bist_exp,
  output [3:0]   bist_fail
);

  // fill beats, beat 0 one cycle ahead of beat 1
  reg [255:0] fill_last;
  reg [255:0] fill_first;

  always @(posedge clk) begin
    fill_last <= fill_data;
    fill_first <= fill_last;
  end

  wire [511:0] write_data;

  assign write_data[255:0] = fill_first;
  assign write_data[511:256] = group_b_fill ? fill_last : update_lanes;

  sac_sram_256x128 u_lane0 (
    .clk         (clk),
    .ce          (group_a_ce),
    .we          (group_a_we),
    .addr        (group_a_addr),
    .wdata       (write_data[127:0]),
    .rdata       (lane_data[127:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_fail   (bist_fail[0])
  );

  sac_sram_256x128 u_lane1 (
    .clk         (clk),
    .ce          (group_a_ce),
    .we          (group_a_we),
    .addr        (group_a_addr),
    .wdata       (write_data[255:128]),
    .rdata       (lane_data[255:128]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_fail   (bist_fail[1])
  );

  sac_sram_256x128 u_lane2 (
    .clk         (clk),
    .ce          (group_b_ce),
    .we          (group_b_we),
    .addr        (group_b_addr),
    .wdata       (write_data[383:256]),
    .rdata       (lane_data[383:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_fail   (bist_fail[2])
  );

  sac_sram_256x128 u_lane3 (
    .clk         (clk),
    .ce          (group_b_ce),
    .we          (group_b_we),
    .addr        (group_b_addr),
    .wdata       (write_data[511:384]),
    .rdata       (lane_data[511:384]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_fail   (bist_fail[3])
  );

endmodule
