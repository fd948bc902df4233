// ----------------------------------------------------------------------
// fakeregfile_128x64.sv  Simulation model, two-port register file
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // A read of the word that is written on the same edge returns an
  // undefined word, so the design must never do it. Each port checks the
  // other's last access, since either process can run first, and the read
  // port also returns X when it runs second.
  realtime          read_time  = -1.0;
  realtime          write_time = -1.0;
  logic [6:0] read_word;
  logic [6:0] write_word;

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_word = waddr_in;
      if (read_time == $realtime && read_word == waddr_in) begin
        $error("fakeregfile_128x64: read and write of word %0d on one edge", waddr_in);
      end
    end
  end

  // Read port, one cycle; data is undefined between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      read_time = $realtime;
      read_word = raddr_in;
      if (write_time == $realtime && write_word == raddr_in) begin
        rdata_out <= 'x;
        $error("fakeregfile_128x64: read and write of word %0d on one edge", raddr_in);
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
