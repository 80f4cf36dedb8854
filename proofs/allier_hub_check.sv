// Formal check that a writing bank sees the data release 1.1 would have registered for it.
module allier_hub_check
  import allier_pkg::*;
(
  input logic                  clk,
  input logic                  scan_en,
  input logic [INTEGRAL_W-1:0] write_data,
  input logic [BANKS-1:0]      bank_write,
  input logic [INTEGRAL_W-1:0] bank_write_data
);

  // RELEASE 1.1 WRITE DATA
  // Each of the sixteen registers of release 1.1 loaded the write bus at every edge, so all
  // held the value below.
  logic [INTEGRAL_W-1:0] write_data_1_1;
  logic                  loaded = 1'b0;

  always_ff @(posedge clk) begin
    write_data_1_1 <= write_data;
    loaded <= 1'b1;
  end

  // PROPERTY
  allier_clock_steps u_steps (.clk(clk));

  always_comb assume (!scan_en);

  always @(posedge clk) begin
    if (loaded && |bank_write) write_data_held: assert (bank_write_data == write_data_1_1);
  end

endmodule

bind allier_hub allier_hub_check u_check (.*);
