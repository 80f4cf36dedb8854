// Formal check that the gated forward buffer shows what release 1.4's buffer shows wherever it is read.
module allier_tile_fwd_buffer_check #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             in_ready,
  input logic             out_valid,
  input logic [WIDTH-1:0] out_data,
  input logic             out_ready,
  input logic             skid_empty,
  input logic [WIDTH-1:0] skid_data
);

  // RELEASE 1.4 BUFFER
  // The four registers of allier_chain_buffer, loaded as release 1.4 loads them.
  logic             out_valid_1_4;
  logic [WIDTH-1:0] out_data_1_4;
  logic             skid_empty_1_4;
  logic [WIDTH-1:0] skid_data_1_4;
  logic             push_1_4;
  logic             advance_1_4;
  logic             armed = 1'b0;   // a reset has acted

  assign push_1_4 = in_valid & skid_empty_1_4;
  assign advance_1_4 = out_ready | ~out_valid_1_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid_1_4 <= 1'b0;
    else if (advance_1_4)
      out_valid_1_4 <= ~skid_empty_1_4 | push_1_4;
  end

  always_ff @(posedge clk) begin
    if (advance_1_4) begin
      if (!skid_empty_1_4)
        out_data_1_4 <= skid_data_1_4;
      else if (push_1_4)
        out_data_1_4 <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skid_empty_1_4 <= 1'b1;
    else if (advance_1_4)
      skid_empty_1_4 <= 1'b1;
    else if (push_1_4)
      skid_empty_1_4 <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push_1_4 & ~advance_1_4)
      skid_data_1_4 <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b1;
    else
      armed <= armed;
  end

  // PROPERTY
  // The skid entry is compared while it is full. Nothing outside reads it, but the induction
  // needs it to carry the out entry's agreement from one cycle to the next.
  allier_clock_steps u_steps (.clk(clk));

  always_comb assume (!scan_en);

  always @(posedge clk) begin
    if (armed) begin
      ready_held: assert (in_ready == skid_empty_1_4);
      valid_held: assert (out_valid == out_valid_1_4);
      if (out_valid) out_data_held: assert (out_data == out_data_1_4);
      if (!skid_empty) skid_data_held: assert (skid_data == skid_data_1_4);
    end
  end

endmodule

bind allier_tile_fwd_buffer allier_tile_fwd_buffer_check #(.WIDTH(WIDTH)) u_check (.*);
