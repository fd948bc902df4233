// ----------------------------------------------------------------------
// scan_cross_domain.v  Core chain that runs into a tool_clk flop
// ----------------------------------------------------------------------
// expect: chain/0/domain

module tool_port (core_clk, core_rst_n, tool_clk, tool_rst_n,
    scan_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input tool_clk;
 input tool_rst_n;
 input scan_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire core_q;
 wire tool_q;
 wire other_q;

 SDFHx1_ASAP7_75t_R \u_control.count[0]$_DFF_P_  (.CLK(core_clk), .D(core_q), .SE(scan_en), .SI(scan_in[0]), .QN(core_q));
 SDFHx1_ASAP7_75t_R \u_axis.beat_valid$_DFF_P_  (.CLK(tool_clk), .D(tool_q), .SE(scan_en), .SI(core_q), .QN(tool_q));
 SDFHx1_ASAP7_75t_R \u_axis.in_frame$_DFF_P_  (.CLK(tool_clk), .D(other_q), .SE(scan_en), .SI(scan_in[1]), .QN(other_q));
 assign scan_out[0] = tool_q;
 assign scan_out[1] = other_q;
endmodule
