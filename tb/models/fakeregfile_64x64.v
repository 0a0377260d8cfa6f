// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Write the bits whose mask bit is high
  // The Liberty gives no polarity for wmask_in, so a high bit is taken to enable the write like wen_in.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read one cycle late
  // A read of the address written at the same edge returns the old word, because both updates are nonblocking.
  // The Liberty does not say what an edge without ren_in leaves on rdata_out, so the model makes it unknown.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

endmodule
