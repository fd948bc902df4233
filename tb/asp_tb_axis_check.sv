// ----------------------------------------------------------------------
// asp_tb_axis_check.sv  AXI4-Stream master protocol checks
// ----------------------------------------------------------------------

module asp_tb_axis_check #(
  parameter int PORT = 0
) (
  input  logic        enable,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic        tuser,
  input  logic        tvalid,
  input  logic        tready
);

  logic        waiting = 0;
  logic [63:0] held_data = '0;
  logic [7:0]  held_keep = '0;
  logic        held_last = 0;
  logic        held_user = 0;

  function automatic bit keep_legal(logic [7:0] keep, logic last, logic user);
    if (!last) begin
      return keep == 8'hFF;
    end
    if (keep == 8'h00) begin
      return user;
    end
    return (keep & (keep + 8'd1)) == 8'h00;
  endfunction

  // Beat rules, and no transfer in reset
  always @(posedge clk) begin
    if (enable) begin
      if (!rst_n) begin
        assert (!(tvalid && tready))
          else $error("port %0d: transfer while tool_rst_n is low", PORT);
        waiting <= 0;
      end else begin
        if (waiting) begin
          assert (tvalid)
            else $error("port %0d: tvalid fell before tready", PORT);
          assert (!tvalid || (tdata == held_data && tkeep == held_keep && tlast == held_last && tuser == held_user))
            else $error("port %0d: beat changed while tready was low", PORT);
        end
        if (tvalid) begin
          assert (keep_legal(tkeep, tlast, tuser))
            else $error("port %0d: tkeep %h with tlast %0d tuser %0d", PORT, tkeep, tlast, tuser);
          assert (tlast || !tuser)
            else $error("port %0d: tuser high on a beat without tlast", PORT);
        end
        waiting   <= tvalid && !tready;
        held_data <= tdata;
        held_keep <= tkeep;
        held_last <= tlast;
        held_user <= tuser;
      end
    end
  end

  // A tool reset must force tvalid low in the same instant
  always @(negedge rst_n) begin
    if (enable) begin
      #0.001;
      assert (!tvalid)
        else $error("port %0d: tvalid still high after tool_rst_n fell", PORT);
    end
  end

  always @(posedge clk) begin
    if (enable && !rst_n) begin
      assert (!tvalid)
        else $error("port %0d: tvalid high while tool_rst_n is low", PORT);
    end
  end

endmodule
