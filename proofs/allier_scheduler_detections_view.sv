// Detection queue under the name of its release 1.1 view.
module allier_scheduler_detections_view
  import allier_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,
  input  logic        drop,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic        room,
  output logic        pending,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready
);

  allier_scheduler_detections u_detections (.*);

endmodule
