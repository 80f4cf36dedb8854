// Formal check that an enabled bank sees the address release 1.1 would have registered.
module allier_hub_bank_arbiter_check
  import allier_pkg::*;
(
  input logic                   clk,
  input logic                   scan_en,
  input logic                   write,
  input logic [BANK_ADDR_W-1:0] write_address,
  input logic [BANK_ADDR_W-1:0] granted_address,
  input logic                   bank_enable,
  input logic [BANK_ADDR_W-1:0] bank_address
);

  // RELEASE 1.1 ADDRESS
  // Release 1.1 loaded the address register at every edge, so it always held the value below.
  logic [BANK_ADDR_W-1:0] address_1_1;
  logic                   loaded = 1'b0;

  always_ff @(posedge clk) begin
    address_1_1 <= write ? write_address : granted_address;
    loaded <= 1'b1;
  end

  // PROPERTY
  allier_clock_steps u_steps (.clk(clk));

  always_comb assume (!scan_en);

  always @(posedge clk) begin
    if (loaded && bank_enable) address_held: assert (bank_address == address_1_1);
  end

endmodule

bind allier_hub_bank_arbiter allier_hub_bank_arbiter_check u_check (.*);
