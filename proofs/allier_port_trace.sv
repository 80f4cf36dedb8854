`timescale 1ps/1ps

// Trace of every port of allier_top, sampled just after each edge of clk and cfg_clk.
module allier_port_trace (
  input logic        clk,
  input logic        cfg_clk,
  input logic        rst_n,
  input logic        cfg_rst_n,
  input logic        scan_en,
  input logic        test_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,
  input logic [7:0]  s_axis_pix_tdata,
  input logic        s_axis_pix_tvalid,
  input logic        s_axis_pix_tready,
  input logic        s_axis_pix_tuser,
  input logic        s_axis_pix_tlast,
  input logic [31:0] m_axis_det_tdata,
  input logic        m_axis_det_tvalid,
  input logic        m_axis_det_tready,
  input logic [13:0] s_axil_awaddr,
  input logic [2:0]  s_axil_awprot,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [13:0] s_axil_araddr,
  input logic [2:0]  s_axil_arprot,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready
);

  localparam int PORTS = 35;
  localparam int WIDTH = 184;

  // PORT TABLE
  // The names and widths follow the order of the sample word below, so the comparison can
  // name the port that differs.
  string port_name [PORTS] = '{
    "clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out",
    "s_axis_pix_tdata", "s_axis_pix_tvalid", "s_axis_pix_tready", "s_axis_pix_tuser", "s_axis_pix_tlast",
    "m_axis_det_tdata", "m_axis_det_tvalid", "m_axis_det_tready",
    "s_axil_awaddr", "s_axil_awprot", "s_axil_awvalid", "s_axil_awready", "s_axil_wdata", "s_axil_wstrb",
    "s_axil_wvalid", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_bready", "s_axil_araddr",
    "s_axil_arprot", "s_axil_arvalid", "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid",
    "s_axil_rready"
  };
  int port_width [PORTS] = '{
    1, 1, 1, 1, 1, 1, 8, 8,
    8, 1, 1, 1, 1,
    32, 1, 1,
    14, 3, 1, 1, 32, 4,
    1, 1, 2, 1, 1, 14,
    3, 1, 1, 32, 2, 1,
    1
  };

  logic [WIDTH-1:0] sample;

  assign sample = {
    clk, cfg_clk, rst_n, cfg_rst_n, scan_en, test_mode, scan_in, scan_out,
    s_axis_pix_tdata, s_axis_pix_tvalid, s_axis_pix_tready, s_axis_pix_tuser, s_axis_pix_tlast,
    m_axis_det_tdata, m_axis_det_tvalid, m_axis_det_tready,
    s_axil_awaddr, s_axil_awprot, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb,
    s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr,
    s_axil_arprot, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid,
    s_axil_rready
  };

  // TRACE FILE
  int               trace;
  string            trace_path;
  logic [WIDTH-1:0] last_sample;
  longint           samples = 0;
  longint           clk_cycles = 0;
  bit               started = 1'b0;

  initial begin
    int total;
    total = 0;
    foreach (port_width[i]) total += port_width[i];
    if (total != WIDTH) $fatal(1, "port trace: the port table holds %0d bits, not %0d", total, WIDTH);
    if (!$value$plusargs("port_trace=%s", trace_path)) $fatal(1, "port trace: no +port_trace=FILE");
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "port trace: cannot write %s", trace_path);
    foreach (port_name[i]) $fwrite(trace, "port %s %0d\n", port_name[i], port_width[i]);
  end

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // Each sample is taken 1 ps after the edge, once the edge's register updates and the
  // bench's blocking drives at that time have settled. An edge of cfg_clk falls on a rising
  // edge of clk and gives no second sample. A sample is written with its time only where a
  // port other than the two clocks changed, so the file still gives every port at every edge.
  always @(posedge clk or negedge clk or posedge cfg_clk or negedge cfg_clk) begin
    #1;
    samples++;
    if (!started || sample[WIDTH-3:0] !== last_sample[WIDTH-3:0]) begin
      $fwrite(trace, "%0t %b\n", $time, sample);
      last_sample = sample;
      started = 1'b1;
    end
  end

  final begin
    if (trace != 0) begin
      $fwrite(trace, "end %0d samples %0d clk cycles\n", samples, clk_cycles);
      $fclose(trace);
    end
  end

endmodule

bind allier_top allier_port_trace u_port_trace (.*);
