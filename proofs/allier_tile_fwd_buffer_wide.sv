// Forward buffer at the width and gate grouping that the tile uses.
module allier_tile_fwd_buffer_wide
  import allier_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [FWD_W:0]   in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [FWD_W:0]   out_data,
  input  logic             out_ready
);

  allier_tile_fwd_buffer #(
    .WIDTH (FWD_W + 1)
  ) u_fwd_buffer (.*);

endmodule
