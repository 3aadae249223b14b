`timescale 1ns/1ps

// clk edges of each MBIST run in the RTL controller, each signal counted from the first edge
// that samples it high
module tap_mbist_cycles (
  input clk,
  input bist_start,
  input active,
  input done
);

  longint edge_count = 0;
  longint start_edge = -1;
  longint active_edge = -1;
  longint done_edge = -1;
  bit start_previous = 1'b0;
  bit active_previous = 1'b0;
  bit done_previous = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (bist_start && !start_previous)
      start_edge = edge_count;
    if (active && !active_previous)
      active_edge = edge_count;
    if (done && !done_previous) begin
      done_edge = edge_count;
      $display("FIGURE mbist_clk_edges start to active %0d, active to done %0d", active_edge - start_edge,
               done_edge - active_edge);
    end
    if (!active && active_previous)
      $display("FIGURE mbist_clk_cycles active %0d", edge_count - active_edge);
    start_previous = bist_start;
    active_previous = active;
    done_previous = done;
  end

endmodule

bind sac_mbist tap_mbist_cycles u_cycles (.clk(clk), .bist_start(bist_start), .active(active_q), .done(done_q));
