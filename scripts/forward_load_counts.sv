module forward_load_counts (
  input logic clk,
  input logic push,
  input logic advance,
  input logic skid_empty,
  input logic out_valid
);
  longint running = 0, pushes = 0, advances = 0, skid_loads = 0, out_loads = 0;
  always @(posedge clk) begin
    running++;
    if (push) pushes++;
    if (advance) advances++;
    if (push & ~advance) skid_loads++;
    if (advance & (~skid_empty | push)) out_loads++;
  end
  final $display("LOADS %m running %0d push %0d advance %0d skid %0d out %0d", running, pushes, advances, skid_loads, out_loads);
endmodule

bind allier_chain_buffer forward_load_counts counts (.*);
