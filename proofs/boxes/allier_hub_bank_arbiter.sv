// Black-box ports of the bank arbiter in a release 1.1 hub, with scan_en held low.
module allier_hub_bank_arbiter
  import allier_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en = 1'b0,
  input  logic [PORTS-1:0]             request,
  input  logic [PORTS*BANK_ADDR_W-1:0] request_address,
  input  logic                         write,
  input  logic [BANK_ADDR_W-1:0]       write_address,
  output logic [PORTS-1:0]             grant,
  output logic                         bank_enable,
  output logic                         bank_write,
  output logic                         bank_read,
  output logic [BANK_ADDR_W-1:0]       bank_address
);

endmodule
