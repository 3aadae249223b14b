module sac_sync #(
  parameter WIDTH = 1
) (
  input clk,
  input rst,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage_first;
  reg [WIDTH-1:0] stage_second;

  always @(posedge clk) begin
    if (rst) begin
      stage_first <= {WIDTH{1'b0}};
      stage_second <= {WIDTH{1'b0}};
    end else begin
      stage_first <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule
