// ----------------------------------------------------------------------
// scan_stuck_enable.v  Core chain flop with its scan enable tied low
// ----------------------------------------------------------------------
// expect: chain/0/shift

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
 wire first_q;
 wire second_q;
 wire third_q;
 wire tool_q;

 SDFHx1_ASAP7_75t_R \u_control.count[0]$_DFF_P_  (.CLK(core_clk), .D(first_q), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 SDFHx1_ASAP7_75t_R \u_control.count[1]$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .SE(1'b0), .SI(first_q), .QN(second_q));
 BUFx2_ASAP7_75t_R \hold12  (.A(second_q), .Y(third_q));
 SDFHx1_ASAP7_75t_R \u_control.count[2]$_DFF_P_  (.CLK(core_clk), .D(third_q), .SE(scan_en), .SI(third_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_axis.beat_valid$_DFF_P_  (.CLK(tool_clk), .D(tool_q), .SE(scan_en), .SI(scan_in[1]), .QN(tool_q));
 assign scan_out[1] = tool_q;
endmodule
