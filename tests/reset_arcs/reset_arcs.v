// Reset handshakes of allier_top in kit cells, with a slow branch of the core reset to core_in_reset.
module allier_top (clk, cfg_clk, rst_n, cfg_rst_n, test_mode, aborted, state, macro_read, s_axil_awready);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input test_mode;
  output aborted;
  output state;
  output [63:0] macro_read;
  output s_axil_awready;

  wire high;
  wire core_first;
  wire core_synchronised;
  wire core_rst_n;
  wire config_first;
  wire config_synchronised;
  wire config_rst_n;
  wire core_running;
  wire core_in_reset;
  wire request;
  wire macro_enable;
  wire macro_write;
  wire [12:0] core_branch;

  // SYNCHRONISERS
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_core_reset.u_sync.first_stage$_DFF_P_  (.CLK(clk), .D(rst_n), .RESET_B(high), .Q(core_first));
  sg13g2_dfrbpq_1 \u_core_reset.u_sync.data_out$_DFF_P_  (.CLK(clk), .D(core_first), .RESET_B(high), .Q(core_synchronised));
  sg13g2_mux2_1 core_bypass (.A0(core_synchronised), .A1(rst_n), .S(test_mode), .X(core_rst_n));
  sg13g2_dfrbpq_1 \u_config_reset.u_sync.first_stage$_DFF_P_  (.CLK(cfg_clk), .D(cfg_rst_n), .RESET_B(high), .Q(config_first));
  sg13g2_dfrbpq_1 \u_config_reset.u_sync.data_out$_DFF_P_  (.CLK(cfg_clk), .D(config_first), .RESET_B(high), .Q(config_synchronised));
  sg13g2_mux2_1 config_bypass (.A0(config_synchronised), .A1(cfg_rst_n), .S(test_mode), .X(config_rst_n));

  // CORE RESET INDICATION
  assign core_branch[0] = core_rst_n;
  sg13g2_dlygate4sd3_1 core_branch_0 (.A(core_branch[0]), .X(core_branch[1]));
  sg13g2_dlygate4sd3_1 core_branch_1 (.A(core_branch[1]), .X(core_branch[2]));
  sg13g2_dlygate4sd3_1 core_branch_2 (.A(core_branch[2]), .X(core_branch[3]));
  sg13g2_dlygate4sd3_1 core_branch_3 (.A(core_branch[3]), .X(core_branch[4]));
  sg13g2_dlygate4sd3_1 core_branch_4 (.A(core_branch[4]), .X(core_branch[5]));
  sg13g2_dlygate4sd3_1 core_branch_5 (.A(core_branch[5]), .X(core_branch[6]));
  sg13g2_dlygate4sd3_1 core_branch_6 (.A(core_branch[6]), .X(core_branch[7]));
  sg13g2_dlygate4sd3_1 core_branch_7 (.A(core_branch[7]), .X(core_branch[8]));
  sg13g2_dlygate4sd3_1 core_branch_8 (.A(core_branch[8]), .X(core_branch[9]));
  sg13g2_dlygate4sd3_1 core_branch_9 (.A(core_branch[9]), .X(core_branch[10]));
  sg13g2_dlygate4sd3_1 core_branch_10 (.A(core_branch[10]), .X(core_branch[11]));
  sg13g2_dlygate4sd3_1 core_branch_11 (.A(core_branch[11]), .X(core_branch[12]));
  sg13g2_dfrbpq_1 \u_regs.core_in_reset$_DFF_PP1_  (.CLK(clk), .D(high), .RESET_B(core_branch[12]), .Q(core_running));
  sg13g2_inv_1 core_in_reset_inverter (.A(core_running), .Y(core_in_reset));
  sg13g2_dfrbpq_1 \u_axil.aborted$_DFFE_PP0P_  (.CLK(cfg_clk), .D(core_in_reset), .RESET_B(config_rst_n), .Q(aborted));

  sg13g2_dfrbpq_1 \u_axil.awready_q$_DFFE_PP0P_  (.CLK(cfg_clk), .D(core_running), .RESET_B(config_rst_n), .Q(s_axil_awready));

  // REQUEST
  sg13g2_dfrbpq_1 \u_axil.request$_DFFE_PP0P_  (.CLK(cfg_clk), .D(aborted), .RESET_B(config_rst_n), .Q(request));
  sg13g2_dfrbpq_1 \u_regs.state[0]$_DFF_PP0_  (.CLK(clk), .D(request), .RESET_B(core_rst_n), .Q(state));

  // FEATURE STORE
  sg13g2_dfrbpq_1 \u_feature_store.macro_enable[0]$_DFF_PP0_  (.CLK(clk), .D(state), .RESET_B(core_rst_n), .Q(macro_enable));
  sg13g2_dfrbpq_1 \u_feature_store.macro_write$_DFF_PP0_  (.CLK(clk), .D(state), .RESET_B(core_rst_n), .Q(macro_write));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_feature_store.g_macro[0].u_sram.u_macro  (.A_CLK(clk), .A_MEN(macro_enable), .A_WEN(macro_write),
    .A_REN(high), .A_DOUT(macro_read));
endmodule
