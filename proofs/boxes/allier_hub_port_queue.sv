// Black-box ports of the hub port queue in a release 1.1 hub, with scan_en held low.
module allier_hub_port_queue
  import allier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en = 1'b0,
  input  logic                   push,
  input  logic [3:0]             push_bank,
  input  logic [BANK_ADDR_W-1:0] push_address,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [BANKS-1:0]       head_select,
  output logic [3:0]             head_bank,
  output logic [BANK_ADDR_W-1:0] head_address
);

endmodule
