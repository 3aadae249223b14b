module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  localparam WIDTH = 64;
  localparam DEPTH = 256;

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg fault_here;
  reg second_here;
  integer fault_addr;
  integer second_addr;
  integer index;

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

  // access
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in] ^ {{(WIDTH-1){1'b0}}, fault_bit};
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      rd_out <= {WIDTH{1'bx}};
      if (^addr_in === 1'bx) begin
        for (index = 0; index < DEPTH; index = index + 1)
          mem[index] <= {WIDTH{1'bx}};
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
