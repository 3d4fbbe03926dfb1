// Weight file of 9 x CHANNELS signed bytes with one write port and a read port per lane.
module erm_wfile
  import erm_pkg::*;
(
  input  logic                                  clk,
  // write port
  input  logic                                  write_enable,
  input  logic [WEIGHT_ADDR_BITS-1:0]           write_addr,
  input  logic [7:0]                            write_data,
  // read ports
  input  logic [LANES-1:0]                      read_enable,
  input  logic [LANES-1:0][WEIGHT_ADDR_BITS-1:0] read_addr,
  output logic [LANES-1:0][7:0]                 read_data
);

  logic [7:0]                  entry [WEIGHTS];
  logic [7:0]                  entry_view [2**WEIGHT_ADDR_BITS];   // unmapped entries read zero
  logic [WEIGHT_ADDR_BITS-1:0] port_addr [LANES];

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < WEIGHTS; i++) begin
      if (write_enable && write_addr == WEIGHT_ADDR_BITS'(i)) begin
        entry[i] <= write_data;
      end
    end
  end

  // READ PORTS
  // The address is taken at the end of L0 and the entry returns during L1.
  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (read_enable[p]) begin
        port_addr[p] <= read_addr[p];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2**WEIGHT_ADDR_BITS; i++) begin
      entry_view[i] = i < WEIGHTS ? entry[i] : 8'h00;
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      read_data[p] = entry_view[port_addr[p]];
    end
  end

endmodule
