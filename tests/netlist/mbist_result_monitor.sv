`timescale 1ns/1ps

// MBIST results as the tester and software read them, taken at the bench's TAP and APB ports
module mbist_result_monitor (
  input tck,
  input trst_n,
  input tms,
  input tdi,
  input tdo,
  input pclk,
  input psel,
  input penable,
  input pwrite,
  input pready,
  input [11:0] paddr,
  input [31:0] prdata
);

  localparam logic [11:0] BIST_RESULT = 12'h028;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  typedef enum {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = RESET;
  logic [3:0] ir = 4'b0000;
  logic [3:0] instruction = 4'b0001;
  logic [15:0] status = '0;
  int shifted = 0;

  // the controller followed from tms
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
      instruction <= 4'b0001;
    end else begin
      case (state)
        SHIFT_IR: ir <= {tdi, ir[3:1]};
        UPDATE_IR: instruction <= ir;
        RESET: instruction <= 4'b0001;
        CAPTURE_DR: shifted <= 0;
        SHIFT_DR: begin
          if (shifted < 16)
            status[shifted] <= tdo;
          shifted <= shifted + 1;
        end
        UPDATE_DR:
          if (instruction == MBIST_STATUS && shifted >= 16 && status[0])
            $display("MBIST RESULT tap done %0d fail %0d macro %0d address %0d", status[0], status[1],
                     status[7:3], status[15:8]);
        default: ;
      endcase
      case (state)
        RESET: state <= tms ? RESET : IDLE;
        IDLE: state <= tms ? SELECT_DR : IDLE;
        SELECT_DR: state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: state <= tms ? SELECT_DR : IDLE;
        SELECT_IR: state <= tms ? RESET : CAPTURE_IR;
        CAPTURE_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR: state <= tms ? SELECT_DR : IDLE;
      endcase
    end
  end

  // BIST_RESULT reads
  always @(posedge pclk)
    if (psel && penable && pready && !pwrite && paddr == BIST_RESULT)
      $display("MBIST RESULT apb done %0d fail %0d macro %0d address %0d", prdata[0], prdata[1], prdata[8:4],
               prdata[23:16]);

endmodule

bind sac_tb mbist_result_monitor u_result_monitor (
  .tck(tck), .trst_n(trst_n), .tms(jtag_tms), .tdi(jtag_tdi), .tdo(jtag_tdo),
  .pclk(pclk), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .pready(apb_pready),
  .paddr(apb_paddr), .prdata(apb_prdata)
);
