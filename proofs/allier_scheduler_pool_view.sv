// Window pool whose early insert is insert or any other cycle, as the scheduler may give it.
module allier_scheduler_pool_view
  import allier_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            insert,
  input  logic                            insert_spare,   // early insert beyond insert
  input  logic [STAGE_W-1:0]              insert_stage,
  input  logic [X_W-2:0]                  insert_column,
  input  logic [Y_W-2:0]                  insert_row,
  input  logic                            select,
  input  logic [STAGE_W-1:0]              select_stage,
  input  logic                            take,
  output logic                            marked,
  output logic [X_W-2:0]                  take_column,
  output logic [Y_W-2:0]                  take_row,
  output logic [$clog2(POOL_DEPTH+1)-1:0] count,
  output logic                            full_found,
  output logic [STAGE_W-1:0]              full_stage,
  output logic [STAGE_W-1:0]              deepest_stage
);

  logic insert_early;

  assign insert_early = insert || insert_spare;

  allier_scheduler_pool u_pool (.*);

endmodule
