// Proof view of the band bank wrapper, whose address and write data the hub's properties cover.
module allier_sram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        writing;
  logic [39:0] unused_pins;

  assign writing = enable && write;
  assign unused_pins = {address, write_data};

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(writing),
    .A_REN(enable && read),
    .A_ADDR(8'd0),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(writing ? {32{1'b1}} : 32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
