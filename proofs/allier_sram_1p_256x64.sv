// Proof view of the single-port 256x64 SRAM wrapper: pins the macro does not read are shown as 0.
module allier_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        writing;

  assign writing = enable && write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(writing),
    .A_REN(enable && read),
    .A_ADDR(enable ? address : 8'd0),
    .A_DIN(writing ? write_data & bit_mask : 64'd0),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(writing ? bit_mask : 64'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
