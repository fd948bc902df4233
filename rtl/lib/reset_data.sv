// ----------------------------------------------------------------------
// reset_data.sv  Copy of a synchronized reset that asserts on an edge
// ----------------------------------------------------------------------
// A synchronized reset asserts with its pin, at any phase of the clock.
// A register that it clears is cleared on the next edge whatever it
// caught, but a register that takes the reset as data may catch it in
// some bits and not in others. Such registers read this copy instead: it
// follows the synchronized reset through two flops, so it falls one or
// two edges after the pin and rises two edges after the synchronized
// reset. A pulse of any width on the pin reaches it, since the
// synchronized reset is low on at least one edge after any pulse.

module reset_data (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
