// Hub without the bank addresses and write data, which the properties cover.
module allier_hub_view
  import allier_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             request_valid,
  input  logic [PORTS*4-1:0]           request_bank,
  input  logic [PORTS*BANK_ADDR_W-1:0] request_address,
  output logic [PORTS-1:0]             response_valid,
  output logic [PORTS*INTEGRAL_W-1:0]  response_data,
  output logic [PORTS-1:0]             credit,
  input  logic [BANKS-1:0]             write_select,
  input  logic [BANK_ADDR_W-1:0]       write_address,
  input  logic [INTEGRAL_W-1:0]        write_data,
  output logic [BANKS-1:0]             bank_enable,
  output logic [BANKS-1:0]             bank_write,
  output logic [BANKS-1:0]             bank_read,
  input  logic [BANKS*INTEGRAL_W-1:0]  bank_read_data
);

  logic [BANKS*BANK_ADDR_W-1:0] bank_address;        // left to the arbiters' property
  logic [INTEGRAL_W-1:0]        bank_write_data;     // left to the hub's property

  allier_hub u_hub (.*);

endmodule
