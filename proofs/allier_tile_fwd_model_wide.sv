// Release 1.4's forward buffer and the tile proof's model of it, each at the tile's width.
module allier_chain_buffer_wide
  import allier_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic [FWD_W:0] in_data,
  output logic           in_ready,
  output logic           out_valid,
  output logic [FWD_W:0] out_data,
  input  logic           out_ready
);

  logic           skid_empty;   // named as in the model's wrapper
  logic [FWD_W:0] skid_data;

  allier_chain_buffer #(
    .WIDTH (FWD_W + 1)
  ) u_buffer (.*);

  assign skid_empty = u_buffer.skid_empty;
  assign skid_data = u_buffer.skid_data;

endmodule

module allier_tile_fwd_model_wide
  import allier_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic [FWD_W:0] in_data,
  output logic           in_ready,
  output logic           out_valid,
  output logic [FWD_W:0] out_data,
  input  logic           out_ready
);

  logic           skid_empty;
  logic [FWD_W:0] skid_data;

  // The inputs that carry the gated buffer's outputs feed only the checker's assertions. They
  // are tied off here, and the proof script stops if the model reads any of them.
  allier_tile_fwd_buffer_check #(
    .WIDTH (FWD_W + 1)
  ) u_model (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (1'b0),
    .out_valid  (1'b0),
    .out_data   ('0),
    .out_ready  (out_ready),
    .skid_empty (1'b1),
    .skid_data  ('0)
  );

  // MODEL REGISTERS
  assign out_valid = u_model.out_valid_1_4;
  assign out_data = u_model.out_data_1_4;
  assign skid_empty = u_model.skid_empty_1_4;
  assign skid_data = u_model.skid_data_1_4;

  // The checker compares the gated buffer's in_ready with skid_empty_1_4.
  assign in_ready = u_model.skid_empty_1_4;

endmodule
