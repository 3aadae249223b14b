module sac_fill (
  input          clk,
  input          rst,

  input          r_valid,
  output         r_ready,
  input  [4:0]   r_slot,
  input          r_beat,
  input  [255:0] r_data,
  input          r_err,

  input          inst_valid,
  input  [4:0]   inst_slot,
  output [255:0] fill_data,

  output         fill_done_valid,
  output [4:0]   fill_done_slot,
  output         fill_done_err,

  input          bist_active,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  input          bist_cmp,
  input          bist_exp,
  output         bist_fail
);

  // install read pipeline
  reg       read0_valid;
  reg [4:0] read0_slot;
  reg       read1_valid;
  reg [4:0] read1_slot;
  reg       read_done;

  always @(posedge clk) begin
    if (rst) begin
      read0_valid <= 1'b0;
      read0_slot <= 5'd0;
      read1_valid <= 1'b0;
      read1_slot <= 5'd0;
      read_done <= 1'b0;
    end else begin
      read0_valid <= inst_valid;
      read0_slot <= inst_slot;
      read1_valid <= read0_valid;
      read1_slot <= read0_slot;
      read_done <= read0_valid | read1_valid;
    end
  end

  // mbist boundary registers
  reg       bist_active_q;
  reg       bist_ce_q;
  reg       bist_we_q;
  reg [7:0] bist_addr_q;
  reg       bist_data_q;
  reg       bist_cmp_q;
  reg       bist_exp_q;
  reg       bist_fail_q;
  wire      bist_fail_collar;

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
      bist_fail_q <= bist_fail_collar;
    end
  end

  assign bist_fail = bist_fail_q;

  // install reads before R beats
  wire       reading = read0_valid | read1_valid;
  wire       writing = r_valid & !reading;
  wire       sram_ce = reading | writing;
  wire [5:0] sram_addr = read1_valid ? {read1_slot, 1'b1} : read0_valid ? {read0_slot, 1'b0} : {r_slot, r_beat};

  assign r_ready = !reading;

  wire [255:0] sram_rdata;

  sac_sram_64x256 u_sram (
    .clk         (clk),
    .ce          (sram_ce),
    .we          (writing),
    .addr        (sram_addr),
    .wdata       (r_data),
    .rdata       (sram_rdata),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_cmp    (bist_cmp_q),
    .bist_exp    (bist_exp_q),
    .bist_fail   (bist_fail_collar)
  );

  // fill bus register
  reg [255:0] fill_data_q;

  always @(posedge clk) begin
    if (read_done) begin
      fill_data_q <= sram_rdata;
    end
  end

  assign fill_data = fill_data_q;

  // slot completion
  reg [31:0] beat0_err;
  reg        done_valid;
  reg [4:0]  done_slot;
  reg        done_err;

  always @(posedge clk) begin
    if (rst) begin
      beat0_err <= 32'd0;
      done_valid <= 1'b0;
      done_slot <= 5'd0;
      done_err <= 1'b0;
    end else begin
      done_valid <= writing & r_beat;
      if (writing & !r_beat) begin
        beat0_err[r_slot] <= r_err;
      end
      if (writing & r_beat) begin
        done_slot <= r_slot;
        done_err <= r_err | beat0_err[r_slot];
      end
    end
  end

  assign fill_done_valid = done_valid;
  assign fill_done_slot = done_slot;
  assign fill_done_err = done_err;

endmodule
