// Release 1.1 detection queue with the scan enable that release 1.2 added to its ports.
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

  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  allier_scheduler_detections u_detections (.*);

endmodule
