// West event port, event queue and its prefetch register.
module erm_ingress
  import erm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        sweep,
  // west port
  input  logic        evt_valid,
  output logic        evt_ready,     // registered, gated with the reset pin at the top
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] evt_data,      // bits 63:57 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  // remapper
  output logic        event_valid,
  output event_t      event_word,
  input  logic        event_take,
  // status
  output logic        queued,
  output logic        count_event
);

  localparam int PTR_BITS = EVENT_QUEUE_ADDR_BITS;

  logic                in_valid;
  event_t              in_event;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   occupancy;
  logic [PTR_BITS:0]   occupancy_next;
  logic                queue_read;
  logic                queue_clock_enable;
  logic                queue_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         queue_rdata;   // bits 63:57 are never written
  /* verilator lint_on UNUSEDSIGNAL */

  logic                sram_out_valid;
  logic                sram_out_advance;
  logic                prefetch_valid;
  event_t              prefetch_event;

  // INPUT REGISTER
  // The pin goes straight to the register to meet the port budget.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= evt_valid & evt_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_event <= evt_data[56:0];
  end

  // QUEUE POINTERS
  // A read never meets the write of the same entry, because an entry counts
  // only from the edge after its write.
  assign queue_read = (occupancy != '0) & ~(sram_out_valid & prefetch_valid);
  assign occupancy_next = occupancy + (PTR_BITS+1)'(in_valid) - (PTR_BITS+1)'(queue_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      occupancy <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(in_valid);
      read_ptr <= read_ptr + PTR_BITS'(queue_read);
      occupancy <= occupancy_next;
    end
  end

  // ready for one more event on top of the worst case in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= ~sweep & ((occupancy_next + (PTR_BITS+1)'(evt_ready)) < (PTR_BITS+1)'(EVENT_QUEUE_WORDS));
    end
  end

  // EVENT QUEUE
  assign queue_clock_enable = in_valid | queue_read;

  erm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_clock_enable),
    .test_enable (scan_mode),
    .gclk        (queue_clock)
  );

  erm_sram_2p #(
    .WORDS     (EVENT_QUEUE_WORDS),
    .ADDR_BITS (PTR_BITS)
  ) u_queue (
    .clk          (queue_clock),
    .read_enable  (queue_read),
    .read_addr    (read_ptr),
    .read_data    (queue_rdata),
    .write_enable (in_valid),
    .write_addr   (write_ptr),
    .write_data   ({7'b0, in_event})
  );

  // PREFETCH
  assign sram_out_advance = sram_out_valid & (~prefetch_valid | event_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_out_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      sram_out_valid <= queue_read | (sram_out_valid & ~sram_out_advance);
      prefetch_valid <= sram_out_advance | (prefetch_valid & ~event_take);
    end
  end

  always_ff @(posedge clk) begin
    if (sram_out_advance) begin
      prefetch_event <= queue_rdata[56:0];
    end
  end

  assign event_valid = prefetch_valid;
  assign event_word = prefetch_event;

  // STATUS
  assign queued = in_valid | (occupancy != '0) | sram_out_valid | prefetch_valid;
  assign count_event = in_valid;

endmodule
