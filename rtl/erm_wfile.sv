// Weight file of 9 x CHANNELS signed bytes with one write port and a read port per lane.
module erm_wfile
  import erm_pkg::*;
(
  input  logic                         clk,
  // write port, entry 9c + k
  input  logic                         write_enable,
  input  logic [WEIGHT_ADDR_BITS-1:0]  write_addr,
  input  logic [7:0]                   write_data,
  // read ports
  input  logic [LANES-1:0]             read_enable,
  input  logic [LANES-1:0][2:0]        read_channel,
  input  logic [LANES-1:0][3:0]        read_tap,
  output logic [LANES-1:0][7:0]        read_data
);

  logic [7:0]          entry [WEIGHTS];
  logic [CHANNELS-1:0] port_channel [LANES];   // one-hot
  logic [TAPS-1:0]     port_tap [LANES];       // one-hot

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < WEIGHTS; i++) begin
      if (write_enable && write_addr == WEIGHT_ADDR_BITS'(i)) begin
        entry[i] <= write_data;
      end
    end
  end

  // READ PORTS
  // The address is taken at the end of L0, decoded to a channel and a tap
  // select, and the entry returns through an AND-OR tree during L1.
  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (read_enable[p]) begin
        for (int c = 0; c < CHANNELS; c++) begin
          port_channel[p][c] <= read_channel[p] == 3'(c);
        end
        for (int k = 0; k < TAPS; k++) begin
          port_tap[p][k] <= read_tap[p] == 4'(k);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      read_data[p] = 8'h00;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < TAPS; k++) begin
          read_data[p] = read_data[p] | ({8{port_channel[p][c] & port_tap[p][k]}} & entry[TAPS*c+k]);
        end
      end
    end
  end

endmodule
