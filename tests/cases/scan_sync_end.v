// ----------------------------------------------------------------------
// scan_sync_end.v  Tool chain that ends on a synchronizer first stage
// ----------------------------------------------------------------------
// expect: chain/1/end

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
 wire sync_q;

 SDFHx1_ASAP7_75t_R \u_control.count[0]$_DFF_P_  (.CLK(core_clk), .D(core_q), .SE(scan_en), .SI(scan_in[0]), .QN(core_q));
 SDFHx1_ASAP7_75t_R \u_axis.beat_valid$_DFF_P_  (.CLK(tool_clk), .D(tool_q), .SE(scan_en), .SI(scan_in[1]), .QN(tool_q));
 SDFHx1_ASAP7_75t_R \u_fifo.u_write_sync.stage1[0]$_DFF_P_  (.CLK(tool_clk), .D(core_q), .SE(scan_en), .SI(tool_q), .QN(sync_q));
 assign scan_out[0] = core_q;
 assign scan_out[1] = sync_q;
endmodule
