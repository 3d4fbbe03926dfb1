// Two-port SRAM wrapper around the register file macros of the kit.
module erm_sram_2p #(
  parameter int WORDS = 128,
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [63:0]          read_data,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [63:0]          write_data
);

  if (WORDS == 128 && ADDR_BITS == 7) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_addr),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data)
    );
  end else if (WORDS == 64 && ADDR_BITS == 6) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_addr),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data)
    );
  end else begin : g_unsupported
    $error("erm_sram_2p: no macro of %0d words with %0d address bits", WORDS, ADDR_BITS);
  end

endmodule
