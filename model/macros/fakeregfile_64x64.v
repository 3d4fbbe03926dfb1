// Behavioural model of the fakeregfile_64x64 two-port register file macro.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // READ PORT
  // A read that meets a write of the same word on one edge returns an unknown word.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && raddr_in == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
