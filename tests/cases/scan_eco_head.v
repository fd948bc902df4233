// ----------------------------------------------------------------------
// scan_eco_head.v  ECO flop stitched at the head of chain 0
// ----------------------------------------------------------------------
// expect: chain/0/order
// options: --reference tests/cases/scan_stuck_enable.v --added 0=1

// The chains of scan_stuck_enable.v stand in for the release before the
// ECO. The added flop shifts, but it moves every flop behind it by one.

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
 wire added_q;
 wire first_q;
 wire second_q;
 wire third_q;
 wire tool_q;

 SDFHx1_ASAP7_75t_R \u_regs.min_free[0]$_DFF_P_  (.CLK(core_clk), .D(added_q), .SE(scan_en), .SI(scan_in[0]), .QN(added_q));
 SDFHx1_ASAP7_75t_R \u_control.count[0]$_DFF_P_  (.CLK(core_clk), .D(first_q), .SE(scan_en), .SI(added_q), .QN(first_q));
 SDFHx1_ASAP7_75t_R \u_control.count[1]$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(first_q), .QN(second_q));
 BUFx2_ASAP7_75t_R \hold12  (.A(second_q), .Y(third_q));
 SDFHx1_ASAP7_75t_R \u_control.count[2]$_DFF_P_  (.CLK(core_clk), .D(third_q), .SE(scan_en), .SI(third_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_axis.beat_valid$_DFF_P_  (.CLK(tool_clk), .D(tool_q), .SE(scan_en), .SI(scan_in[1]), .QN(tool_q));
 assign scan_out[1] = tool_q;
endmodule
