// Black-box ports of the window scheduler in the release 1.1 top.
module allier_scheduler
  import allier_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [5:0]       stage_count,
  input  logic [3:0]       scale_tag,
  output logic             busy,
  output logic [3:0]       latency_max,
  input  logic             latency_clear,
  input  logic             stripe_start,
  input  logic             row_done,
  input  logic             flush_request,
  output logic             drained,
  output logic [10:0]      row_limit,
  input  logic             lifetime_stall,
  output logic             seq_start,
  output logic [4:0]       seq_stage,
  input  logic             seq_valid,
  input  logic [143:0]     seq_data,
  output logic             seq_ready,
  output logic             fwd_valid,
  output logic             fwd_kind,
  output logic [FWD_W-1:0] fwd_data,
  input  logic             fwd_ready,
  input  logic             ret_valid,
  input  logic [RET_W-1:0] ret_data,
  output logic             ret_ready,
  output logic [31:0]      det_tdata,
  output logic             det_tvalid,
  input  logic             det_tready
);

endmodule
