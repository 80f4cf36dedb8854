// Bank arbiter without the bank address, which the property covers.
module allier_hub_bank_arbiter_view
  import allier_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             request,
  input  logic [PORTS*BANK_ADDR_W-1:0] request_address,
  input  logic                         write,
  input  logic [BANK_ADDR_W-1:0]       write_address,
  output logic [PORTS-1:0]             grant,
  output logic                         bank_enable,
  output logic                         bank_write,
  output logic                         bank_read
);

  logic [BANK_ADDR_W-1:0] bank_address;   // left to the arbiter's property

  allier_hub_bank_arbiter u_arbiter (.*);

endmodule
