module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [27:0] wd_in,
  input clk,
  input ce_in
);

  localparam WIDTH = 28;
  localparam DEPTH = 64;

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg fault_here;
  reg second_here;
  integer fault_addr;
  integer second_addr;
  integer index;
  reg upset_here;
  reg glitch_here;
  reg glitch_armed;
  integer upset_addr;
  integer upset_bit;
  integer upset_write;
  integer upset_count;

  // the instance path must contain every comma-separated part of the text
  function automatic bit path_has(input string path, input string text);
    string part;
    int start;
    bit found;
    if (text.len() == 0)
      return 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        part = text.substr(start, i - 1);
        found = 0;
        for (int j = 0; j + part.len() <= path.len(); j++)
          if (path.substr(j, j + part.len() - 1) == part)
            found = 1;
        if (part.len() == 0 || !found)
          return 0;
        start = i + 1;
      end
    end
    return 1;
  endfunction

  // read faults, at most two
  initial begin : fault_setup
    string text;
    fault_here = 1'b0;
    second_here = 1'b0;
    if ($value$plusargs("sram_fault=%s", text))
      fault_here = path_has($sformatf("%m"), text);
    if ($value$plusargs("sram_fault2=%s", text))
      second_here = path_has($sformatf("%m"), text);
    if (!$value$plusargs("sram_fault_addr=%d", fault_addr))
      fault_addr = 0;
    if (!$value$plusargs("sram_fault2_addr=%d", second_addr))
      second_addr = 0;
  end

  wire fault_bit = (fault_here && fault_addr == addr_in) || (second_here && second_addr == addr_in);

  // Single-event upsets in one word. With +sram_upset the chosen write stores one bit
  // inverted. With +sram_glitch that write is stored intact and the next read of the
  // word returns the bit inverted, once.
  initial begin : upset_setup
    string text;
    upset_here = 1'b0;
    glitch_here = 1'b0;
    glitch_armed = 1'b0;
    upset_count = 0;
    if ($value$plusargs("sram_upset=%s", text))
      upset_here = path_has($sformatf("%m"), text);
    if ($value$plusargs("sram_glitch=%s", text))
      glitch_here = path_has($sformatf("%m"), text);
    if (!$value$plusargs("sram_upset_addr=%d", upset_addr))
      upset_addr = 0;
    if (!$value$plusargs("sram_upset_bit=%d", upset_bit))
      upset_bit = 0;
    if (!$value$plusargs("sram_upset_write=%d", upset_write))
      upset_write = 1;
  end

  wire [WIDTH-1:0] upset_mask = {{(WIDTH-1){1'b0}}, 1'b1} << upset_bit;

  // access
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (glitch_armed && upset_addr == addr_in) begin
        rd_out <= mem[addr_in] ^ {{(WIDTH-1){1'b0}}, fault_bit} ^ upset_mask;
        glitch_armed = 1'b0;
      end else begin
        rd_out <= mem[addr_in] ^ {{(WIDTH-1){1'b0}}, fault_bit};
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      rd_out <= {WIDTH{1'bx}};
      if (^addr_in === 1'bx) begin
        for (index = 0; index < DEPTH; index = index + 1)
          mem[index] <= {WIDTH{1'bx}};
      end else if ((upset_here || glitch_here) && upset_addr == addr_in) begin
        upset_count = upset_count + 1;
        if (upset_here && upset_count == upset_write)
          mem[addr_in] <= wd_in ^ upset_mask;
        else
          mem[addr_in] <= wd_in;
        glitch_armed = glitch_here && upset_count == upset_write;
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {WIDTH{1'bx}};
      // an unknown enable may have written anything
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (index = 0; index < DEPTH; index = index + 1)
          mem[index] <= {WIDTH{1'bx}};
      end
    end
  end

endmodule
