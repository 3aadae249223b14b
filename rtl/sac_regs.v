module sac_regs (
  input         pclk,
  input         prst,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apb_irq,

  input         clk,
  input         rst,
  output        enable,
  output [63:0] ctx_base,
  output        cmd_valid,
  output [1:0]  cmd_op,
  output [19:0] cmd_sa,
  output        cmd_pending,
  input         cmd_busy,
  input         wb_failed,

  input         ev_lookup,
  input         ev_miss,
  input         ev_db_drop,
  input         ev_read_err,
  input         ev_wb_err,
  input         ev_parity,
  input         ev_cmd_done,
  input  [19:0] err_sa,

  input         mbist_running,
  input         mbist_done,
  input         mbist_fail,
  input  [4:0]  mbist_fail_macro,
  input  [7:0]  mbist_fail_addr,
  input         ev_mbist_done
);

  // register index, paddr[5:2]
  localparam [3:0] REG_ID          = 4'd0;
  localparam [3:0] REG_CTRL        = 4'd1;
  localparam [3:0] REG_BASE_LO     = 4'd2;
  localparam [3:0] REG_BASE_HI     = 4'd3;
  localparam [3:0] REG_CMD         = 4'd4;
  localparam [3:0] REG_CMD_SA      = 4'd5;
  localparam [3:0] REG_STATUS      = 4'd6;
  localparam [3:0] REG_IRQ_STATUS  = 4'd7;
  localparam [3:0] REG_IRQ_ENABLE  = 4'd8;
  localparam [3:0] REG_ERR_SA      = 4'd9;
  localparam [3:0] REG_BIST_RESULT = 4'd10;
  localparam [3:0] REG_LOOKUPS     = 4'd12;
  localparam [3:0] REG_MISSES      = 4'd13;
  localparam [3:0] REG_DB_DROPPED  = 4'd14;

  localparam [31:0] ID_VALUE = 32'h5AC0_0100;

  // stretched clk reset
  reg  clk_reset_hold;
  wire clk_reset_ack_c;
  wire clk_in_reset;

  always @(posedge clk) begin
    clk_reset_hold <= rst | (clk_reset_hold & !clk_reset_ack_c);
  end

  sac_sync u_sync_clk_reset (
    .rst (prst),
    .clk (pclk),
    .d   (clk_reset_hold),
    .q   (clk_in_reset)
  );

  reg clk_reset_ack_p;

  always @(posedge pclk) begin
    if (prst) begin
      clk_reset_ack_p <= 1'b0;
    end else begin
      clk_reset_ack_p <= clk_in_reset;
    end
  end

  sac_sync u_sync_clk_reset_ack (
    .rst (rst),
    .clk (clk),
    .d   (clk_reset_ack_p),
    .q   (clk_reset_ack_c)
  );

  wire prst_c;

  sac_sync u_sync_prst (
    .rst (1'b0),
    .clk (clk),
    .d   (prst),
    .q   (prst_c)
  );

  // apb decode
  wire       access = apb_psel & apb_penable & !apb_pready;
  wire [3:0] index = apb_paddr[5:2];
  wire       aligned = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0);
  wire       local_reg = aligned & ((index == REG_ID) | (index == REG_STATUS));
  wire       clk_reg = aligned & (index != REG_ID) & (index != REG_STATUS) & (index != 4'd11) & (index != 4'd15);

  // status levels from clk
  reg  [4:0] status_c;
  wire [4:0] status_p;

  always @(posedge clk) begin
    if (rst) begin
      status_c <= 5'd0;
    end else begin
      status_c <= {wb_failed, mbist_fail, mbist_done, mbist_running, cmd_busy};
    end
  end

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_status_sync
      sac_sync u_sync (
        .rst (prst),
        .clk (pclk),
        .d   (status_c[bit_index]),
        .q   (status_p[bit_index])
      );
    end
  endgenerate

  // pclk handshake side
  reg        req_p;
  reg [3:0]  req_index;
  reg        req_write;
  reg [31:0] req_wdata;
  reg        pready_q;
  reg        pslverr_q;
  reg [31:0] prdata_q;
  reg        clk_reset_seen;
  wire       ack_p;
  reg        ack_err_c;
  reg [31:0] ack_rdata_c;

  wire [4:0]  status_live = clk_in_reset ? 5'd0 : status_p;
  wire [31:0] status_word = {26'd0, status_live[4:1], clk_reset_seen, status_live[0]};
  wire [31:0] local_rdata = (index == REG_ID) ? ID_VALUE : status_word;
  wire        seen_clear = access & local_reg & apb_pwrite & (index == REG_STATUS) & apb_pwdata[1];

  always @(posedge pclk) begin
    if (prst) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      // set, because clk may have been reset unseen while pclk was
      clk_reset_seen <= 1'b1;
    end else begin
      pready_q <= 1'b0;
      clk_reset_seen <= clk_in_reset | (clk_reset_seen & !seen_clear);
      if (access & !clk_reg) begin
        pready_q <= 1'b1;
        pslverr_q <= !local_reg;
        prdata_q <= (local_reg & !apb_pwrite) ? local_rdata : 32'd0;
      end else if (access & clk_in_reset) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= 32'd0;
      end else if (req_p & ack_p) begin
        pready_q <= 1'b1;
        pslverr_q <= ack_err_c;
        prdata_q <= req_write ? 32'd0 : ack_rdata_c;
      end
    end
  end

  // a request starts only after the previous acknowledge has fallen
  wire start = access & clk_reg & !clk_in_reset & !req_p & !ack_p;

  always @(posedge pclk) begin
    if (prst | clk_in_reset) begin
      req_p <= 1'b0;
    end else if (start) begin
      req_p <= 1'b1;
    end else if (ack_p) begin
      req_p <= 1'b0;
    end
  end

  // The request fields have no reset and load only with a new request, so that a pclk reset
  // never changes them while clk may be acting on them. req_p, which the reset clears,
  // qualifies them.
  always @(posedge pclk) begin
    if (start) begin
      req_index <= index;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  wire req_c;

  sac_sync u_sync_req (
    .rst (rst | prst_c),
    .clk (clk),
    .d   (req_p),
    .q   (req_c)
  );

  // clk handshake side
  reg  ack_c;
  reg  armed_c;
  wire handshake_reset_c = rst | prst_c;

  sac_sync u_sync_ack (
    .rst (prst | clk_in_reset),
    .clk (pclk),
    .d   (ack_c),
    .q   (ack_p)
  );

  // after a clk reset, requests are acknowledged with no effect until pclk has seen the reset
  // and a low request has followed, because pclk may abort them meanwhile
  wire execute = req_c & !ack_c & armed_c;
  wire do_write = execute & req_write;

  // clk registers
  reg        enable_q;
  reg [57:0] base_q;
  reg [19:0] cmd_sa_q;
  reg        cmd_valid_q;
  reg [1:0]  cmd_op_q;
  reg [5:0]  irq_status;
  reg [5:0]  irq_enable;
  reg [19:0] err_sa_q;
  reg [31:0] lookups;
  reg [31:0] misses;
  reg [31:0] db_dropped;
  reg        irq_c;

  // a retry is taken while another command is busy, since that command may wait on a failed entry
  wire        cmd_refused = cmd_valid_q | mbist_running | (cmd_busy & (req_wdata[1:0] != 2'd3));
  wire        cmd_issue = do_write & (req_index == REG_CMD) & !cmd_refused & (req_wdata[1:0] != 2'd0);
  wire [5:0]  irq_events = {ev_db_drop, ev_mbist_done, ev_cmd_done, ev_parity, ev_read_err, ev_wb_err};
  wire [5:0]  irq_clear = (do_write && req_index == REG_IRQ_STATUS) ? req_wdata[5:0] : 6'd0;
  reg  [31:0] read_value;

  always @(*) begin
    case (req_index)
      REG_CTRL:        read_value = {31'd0, enable_q};
      REG_BASE_LO:     read_value = {base_q[25:0], 6'd0};
      REG_BASE_HI:     read_value = base_q[57:26];
      REG_CMD_SA:      read_value = {12'd0, cmd_sa_q};
      REG_IRQ_STATUS:  read_value = {26'd0, irq_status};
      REG_IRQ_ENABLE:  read_value = {26'd0, irq_enable};
      REG_ERR_SA:      read_value = {12'd0, err_sa_q};
      REG_BIST_RESULT: read_value = {8'd0, mbist_fail_addr, 7'd0, mbist_fail_macro, 2'd0, mbist_fail, mbist_done};
      REG_LOOKUPS:     read_value = lookups;
      REG_MISSES:      read_value = misses;
      REG_DB_DROPPED:  read_value = db_dropped;
      default:         read_value = 32'd0;
    endcase
  end

  // The answer has no reset and is loaded only by a request that is acted on. A clk reset
  // clears ack_c while pclk may still be taking the last answer, and pclk aborts a request that
  // is acknowledged before it has seen the reset, so that acknowledge leaves the answer alone.
  always @(posedge clk) begin
    if (handshake_reset_c) begin
      ack_c <= 1'b0;
      armed_c <= 1'b0;
    end else begin
      if (!req_c) begin
        armed_c <= armed_c | !clk_reset_hold;
        ack_c <= 1'b0;
      end else if (!ack_c) begin
        ack_c <= 1'b1;
        if (armed_c) begin
          ack_err_c <= req_write & (req_index == REG_CMD) & cmd_refused;
          ack_rdata_c <= req_write ? 32'd0 : read_value;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      base_q <= 58'd0;
      cmd_sa_q <= 20'd0;
      cmd_valid_q <= 1'b0;
      cmd_op_q <= 2'd0;
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      err_sa_q <= 20'd0;
      lookups <= 32'd0;
      misses <= 32'd0;
      db_dropped <= 32'd0;
      irq_c <= 1'b0;
    end else begin
      cmd_valid_q <= 1'b0;
      if (do_write) begin
        case (req_index)
          REG_CTRL: begin
            enable_q <= req_wdata[0];
          end
          REG_BASE_LO: begin
            base_q[25:0] <= req_wdata[31:6];
          end
          REG_BASE_HI: begin
            base_q[57:26] <= req_wdata;
          end
          REG_CMD: begin
            if (cmd_issue) begin
              cmd_valid_q <= 1'b1;
              cmd_op_q <= req_wdata[1:0];
            end
          end
          REG_CMD_SA: begin
            cmd_sa_q <= req_wdata[19:0];
          end
          REG_IRQ_ENABLE: begin
            irq_enable <= req_wdata[5:0];
          end
          default: begin
          end
        endcase
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (ev_wb_err | ev_read_err | ev_parity) begin
        err_sa_q <= err_sa;
      end
      lookups <= lookups + {31'd0, ev_lookup};
      misses <= misses + {31'd0, ev_miss};
      db_dropped <= db_dropped + {31'd0, ev_db_drop};
      irq_c <= |(irq_status & irq_enable);
    end
  end

  assign enable = enable_q;
  assign ctx_base = {base_q, 6'd0};
  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;
  assign cmd_sa = cmd_sa_q;

  // The MBIST idle check is a registered copy of the command state and shows a command only from
  // the third cycle after its write is acted on. cmd_pending refuses a start until then, and a
  // command written once a start is accepted is refused through mbist_running.
  assign cmd_pending = cmd_issue | cmd_valid_q | cmd_busy;

  // interrupt into pclk
  wire irq_p;
  reg  irq_q;

  sac_sync u_sync_irq (
    .rst (prst),
    .clk (pclk),
    .d   (irq_c),
    .q   (irq_p)
  );

  always @(posedge pclk) begin
    if (prst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_p;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_irq = irq_q;

endmodule
