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
  integer fault_addr;
  integer index;

  // fault injection
  initial begin : fault_setup
    string path;
    string text;
    integer i;
    fault_here = 1'b0;
    fault_addr = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", text) && text.len() > 0) begin
      for (i = 0; i + text.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + text.len() - 1) == text)
          fault_here = 1'b1;
      end
    end
    if (!$value$plusargs("sram_fault_addr=%d", fault_addr))
      fault_addr = 0;
  end

  wire fault_bit = fault_here && (addr_in == fault_addr[7:0]) && (fault_addr >= 0) && (fault_addr < DEPTH);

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
