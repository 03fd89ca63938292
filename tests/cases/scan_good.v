module mu_sched (clk_core, clk_ahb, rst_core_n, rst_ahb_n, scan_mode, scan_en, scan_in, scan_out, data_in);
  input clk_core;
  input clk_ahb;
  input rst_core_n;
  input rst_ahb_n;
  input scan_mode;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input data_in;
  wire gated_clk;
  wire tie_low;
  wire next_0;
  wire next_1;
  wire c0_0;
  wire c0_1;
  wire c1_0;
  wire c1_1;
  wire c1_2;
  wire c1_2_buf;
  wire c2_0;
  wire c2_1;
  wire c3_0;
  wire c3_1;
  wire c3_2;
  wire c4_0;
  wire c4_1;
  wire c5_0;
  wire c5_1;
  wire c5_2;
  wire c6_0;
  wire c6_1;
  wire c7_0;
  wire c7_1;
  wire c7_2;
  wire c8_0;
  wire c8_1;

  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  ICGx1_ASAP7_75t_L \u_pack.u_gate.u_icg  (.CLK(clk_core), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  NAND2xp5_ASAP7_75t_L _101_ (.A(data_in), .B(c0_0), .Y(next_0));
  XOR2xp5_ASAP7_75t_SL _102_ (.A(data_in), .B(c3_1), .Y(next_1));

  SDFHx1_ASAP7_75t_L \u_arb.count_q[0]$_DFF_P_  (.CLK(clk_core), .D(next_0), .SE(scan_en), .SI(scan_in[0]), .QN(c0_0));
  SDFHx1_ASAP7_75t_L \u_arb.count_q[1]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c0_0), .QN(c0_1));
  BUFx2_ASAP7_75t_L scan_out_0 (.A(c0_1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L \u_scan.station_q[0]$_SDFF_PP0_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(c1_0));
  SDFHx2_ASAP7_75t_SL \u_scan.station_q[1]$_SDFF_PP0_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c1_0), .QN(c1_1));
  SDFHx1_ASAP7_75t_L \u_scan.station_q[2]$_SDFF_PP0_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c1_1), .QN(c1_2));
  BUFx2_ASAP7_75t_L split_1 (.A(c1_2), .Y(c1_2_buf));
  BUFx2_ASAP7_75t_L scan_out_1 (.A(c1_2_buf), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L _201_ (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(c2_0));
  SDFHx1_ASAP7_75t_L _202_ (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c2_0), .QN(c2_1));
  BUFx2_ASAP7_75t_L scan_out_2 (.A(c2_1), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L \u_pack.mask_q[0]$_DFFE_PP_  (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(c3_0));
  SDFHx1_ASAP7_75t_L \u_pack.mask_q[1]$_DFFE_PP_  (.CLK(gated_clk), .D(next_1), .SE(scan_en), .SI(c3_0), .QN(c3_1));
  SDFHx1_ASAP7_75t_L \u_pack.mask_q[2]$_DFFE_PP_  (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(c3_1), .QN(c3_2));
  BUFx2_ASAP7_75t_L scan_out_3 (.A(c3_2), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L \u_sort.key_q[0]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[4]), .QN(c4_0));
  SDFHx1_ASAP7_75t_L \u_sort.key_q[1]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c4_0), .QN(c4_1));
  BUFx2_ASAP7_75t_L scan_out_4 (.A(c4_1), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L \u_list.count_q[0]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[5]), .QN(c5_0));
  SDFHx1_ASAP7_75t_L \u_list.count_q[1]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c5_0), .QN(c5_1));
  SDFHx1_ASAP7_75t_L \u_list.count_q[2]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c5_1), .QN(c5_2));
  BUFx2_ASAP7_75t_L scan_out_5 (.A(c5_2), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L \u_desc.head_q[0]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[6]), .QN(c6_0));
  SDFHx1_ASAP7_75t_L \u_desc.head_q[1]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c6_0), .QN(c6_1));
  BUFx2_ASAP7_75t_L scan_out_6 (.A(c6_1), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L \u_budget.rate_q[0]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[7]), .QN(c7_0));
  SDFHx1_ASAP7_75t_L \u_budget.rate_q[1]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c7_0), .QN(c7_1));
  SDFHx1_ASAP7_75t_L \u_budget.rate_q[2]$_DFF_P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(c7_1), .QN(c7_2));
  BUFx2_ASAP7_75t_L scan_out_7 (.A(c7_2), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_L \u_ahb_slave.state_q[0]$_DFF_P_  (.CLK(clk_ahb), .D(data_in), .SE(scan_en), .SI(scan_in[8]), .QN(c8_0));
  SDFHx1_ASAP7_75t_L \u_ahb_slave.state_q[1]$_DFF_P_  (.CLK(clk_ahb), .D(data_in), .SE(scan_en), .SI(c8_0), .QN(c8_1));
  BUFx2_ASAP7_75t_L scan_out_8 (.A(c8_1), .Y(scan_out[8]));
endmodule
