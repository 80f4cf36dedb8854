// Hub port queue under the name of its release 1.1 view.
module allier_hub_port_queue_view
  import allier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [3:0]             push_bank,
  input  logic [BANK_ADDR_W-1:0] push_address,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [BANKS-1:0]       head_select,
  output logic [3:0]             head_bank,
  output logic [BANK_ADDR_W-1:0] head_address
);

  allier_hub_port_queue u_queue (.*);

endmodule
