module sac_tap (
  input tck,
  input trst_n,
  input tms,
  input tdi,
  output tdo,
  output bist_start,
  input status_done,
  input status_fail,
  input [4:0] status_macro,
  input [7:0] status_addr,
  input status_running
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE = 4'hC;
  localparam [3:0] SELECT_DR_SCAN = 4'h7;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] SELECT_IR_SCAN = 4'h4;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] UPDATE_IR = 4'hD;

  localparam [3:0] INSTR_IDCODE = 4'b0001;
  localparam [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam [3:0] INSTR_MBIST_STATUS = 4'b1001;

  localparam [31:0] IDCODE = 32'h15AC_0E6F;

  // controller
  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  wire logic_reset = (state == TEST_LOGIC_RESET);

  // mbist status into tck
  wire done_sync;
  wire running_sync;

  sac_sync #(.WIDTH(2)) u_status_sync (
    .clk(tck),
    .rst(logic_reset),
    .d({status_running, status_done}),
    .q({running_sync, done_sync})
  );

  // The other fields are stable while done is high, so they are loaded on the
  // rising edge of the synchronized done, and done is reported one cycle later.
  reg done_held;
  reg fail_held;
  reg [4:0] macro_held;
  reg [7:0] addr_held;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_held <= 1'b0;
      fail_held <= 1'b0;
      macro_held <= 5'd0;
      addr_held <= 8'd0;
    end else begin
      done_held <= done_sync;
      if (done_sync && !done_held) begin
        fail_held <= status_fail;
        macro_held <= status_macro;
        addr_held <= status_addr;
      end
    end
  end

  // instruction register
  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // data registers, one shift path
  reg [31:0] dr_shift;
  reg start_level;

  wire [15:0] status_word = {addr_held, macro_held, running_sync, fail_held, done_held};

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
      start_level <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        case (instruction)
          INSTR_IDCODE: dr_shift <= IDCODE;
          INSTR_MBIST_CTRL: dr_shift <= {31'd0, start_level};
          INSTR_MBIST_STATUS: dr_shift <= {16'd0, status_word};
          default: dr_shift <= 32'd0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (instruction)
          INSTR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
          INSTR_MBIST_STATUS: dr_shift <= {16'd0, tdi, dr_shift[15:1]};
          default: dr_shift <= {31'd0, tdi};
        endcase
      end

      if (logic_reset)
        start_level <= 1'b0;
      else if (state == UPDATE_DR && instruction == INSTR_MBIST_CTRL)
        start_level <= dr_shift[0];
    end
  end

  assign bist_start = start_level;

  // tdo on the falling edge
  reg tdo_q;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_q <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_q <= dr_shift[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
