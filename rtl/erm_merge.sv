// Round-robin merge of the lane spike queues into the spike queue and the east port.
module erm_merge
  import erm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_mode,
  input  logic [11:0]           origin_x,
  input  logic [11:0]           origin_y,
  // lane spike queues
  input  logic [LANES-1:0]      lane_valid,
  input  spike_t [LANES-1:0]    lane_spike,
  output logic [LANES-1:0]      lane_pop,
  // east port
  output logic                  spk_valid,
  input  logic                  spk_ready,
  output logic [63:0]           spk_data,
  // status
  output logic                  count_spike,
  output logic                  busy
);

  localparam int PTR_BITS = SPIKE_QUEUE_ADDR_BITS;

  logic [LANES-1:0]    after_last;    // lanes above the last grant
  logic [LANES-1:0]    upper_request;
  logic [LANES-1:0]    grant;
  logic [LANES-1:0]    grant_above;
  logic                room;
  spike_t              granted_spike;

  logic                merge_valid;
  spike_t              merge_spike;
  logic [11:0]         spike_x;
  logic [11:0]         spike_y;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   occupancy;
  logic                queue_read;
  logic                queue_clock_enable;
  logic                queue_clock;
  logic [63:0]         queue_rdata;

  logic                sram_out_valid;
  logic                sram_out_advance;
  logic                prefetch_valid;
  logic                prefetch_advance;
  logic [63:0]         prefetch_data;
  logic                out_take;

  // ARBITER
  // Lanes above the last grant come first, then the search wraps around.
  assign upper_request = lane_valid & after_last;
  assign grant = (upper_request != '0) ? first_set8(upper_request) : first_set8(lane_valid);

  always_comb begin
    grant_above = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      grant_above[lane] = grant_above[lane-1] | grant[lane-1];
    end
  end

  // room for the spike in the merge register on top of the queue
  assign room = (occupancy + (PTR_BITS+1)'(merge_valid)) < (PTR_BITS+1)'(SPIKE_QUEUE_WORDS);
  assign lane_pop = room ? grant : '0;

  always_comb begin
    granted_spike = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        granted_spike = granted_spike | lane_spike[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
      merge_valid <= 1'b0;
    end else begin
      if (|lane_pop) begin
        after_last <= grant_above;
      end
      merge_valid <= |lane_pop;
    end
  end

  always_ff @(posedge clk) begin
    merge_spike <= granted_spike;
  end

  // SPIKE WORD
  assign spike_x = origin_x + 12'(merge_spike.u);
  assign spike_y = origin_y + 12'(merge_spike.v);

  // QUEUE POINTERS
  assign queue_read = (occupancy != '0) & ~(sram_out_valid & prefetch_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      occupancy <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(merge_valid);
      read_ptr <= read_ptr + PTR_BITS'(queue_read);
      occupancy <= occupancy + (PTR_BITS+1)'(merge_valid) - (PTR_BITS+1)'(queue_read);
    end
  end

  // SPIKE QUEUE
  assign queue_clock_enable = merge_valid | queue_read;

  erm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_clock_enable),
    .test_enable (scan_mode),
    .gclk        (queue_clock)
  );

  erm_sram_2p #(
    .WORDS     (SPIKE_QUEUE_WORDS),
    .ADDR_BITS (PTR_BITS)
  ) u_queue (
    .clk          (queue_clock),
    .read_enable  (queue_read),
    .read_addr    (read_ptr),
    .read_data    (queue_rdata),
    .write_enable (merge_valid),
    .write_addr   (write_ptr),
    .write_data   ({5'b0, merge_spike.channel, spike_y, spike_x, merge_spike.ts})
  );

  // PREFETCH AND EAST REGISTER
  assign out_take = spk_valid & spk_ready;
  assign prefetch_advance = prefetch_valid & (~spk_valid | spk_ready);
  assign sram_out_advance = sram_out_valid & (~prefetch_valid | prefetch_advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_out_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      spk_valid <= 1'b0;
    end else begin
      sram_out_valid <= queue_read | (sram_out_valid & ~sram_out_advance);
      prefetch_valid <= sram_out_advance | (prefetch_valid & ~prefetch_advance);
      spk_valid <= prefetch_advance | (spk_valid & ~spk_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (sram_out_advance) begin
      prefetch_data <= queue_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_advance) begin
      spk_data <= prefetch_data;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      count_spike <= 1'b0;
    end else begin
      count_spike <= out_take;
    end
  end

  // The pending count keeps BUSY up until SPIKE_COUNT has taken the last spike.
  assign busy = merge_valid | (occupancy != '0) | sram_out_valid | prefetch_valid | spk_valid | count_spike;

endmodule
