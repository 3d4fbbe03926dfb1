// Lane read-modify-write pipeline on one membrane bank, with its spike queue.
module erm_lane
  import erm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_mode,
  // bank sweep
  input  logic                         sweep,
  input  logic [WORD_ADDR_BITS-1:0]    sweep_addr,
  // update from the butterfly
  input  logic                         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  update_t                      in_update,     // bank tag spent in the butterfly
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         in_pop,
  // weight file read port
  output logic                         weight_read,
  output logic [2:0]                   weight_channel,
  output logic [3:0]                   weight_tap,
  input  logic [7:0]                   weight,
  // thresholds
  input  logic [16*CHANNELS-1:0]       threshold,
  // spike queue head
  output logic                         spike_valid,
  output spike_t                       spike,
  input  logic                         spike_pop,
  // status
  output logic                         busy
);

  localparam int QUEUE_PTR_BITS = 3;

  logic                        clock_enable;
  logic                        gclk;

  // L0
  logic                        hold;
  logic [3:0]                  in_flight;
  logic                        admit;
  logic                        issue;

  // L1
  logic                        l1_valid;
  logic [WORD_ADDR_BITS-1:0]   l1_word;
  logic [1:0]                  l1_slot;
  logic [2:0]                  l1_channel;
  logic                        l1_pol;
  logic [31:0]                 l1_ts;
  logic [63:0]                 bank_rdata;
  logic [8:0]                  l1_operand;
  logic [15:0]                 l1_threshold;
  logic                        l1_near;
  logic                        l1_far;
  logic [15:0]                 l1_near_membrane;
  logic [15:0]                 l1_far_membrane;

  // L2
  logic                        l2_valid;
  logic [WORD_ADDR_BITS-1:0]   l2_word;
  logic [1:0]                  l2_slot;
  logic [2:0]                  l2_channel;
  logic [31:0]                 l2_ts;
  logic [63:0]                 l2_read;
  logic [8:0]                  l2_operand;    // weight, inverted for an OFF event
  logic                        l2_subtract;   // carry in that completes the negation
  logic [15:0]                 l2_threshold;
  logic                        l2_near;       // distance 2, takes the first forwarding register
  logic                        l2_far;        // distance 3, takes the second forwarding register
  logic                        l2_forward;
  logic [15:0]                 l2_forward_membrane;
  logic [15:0]                 l2_read_membrane;
  logic [63:0]                 l2_base;
  logic [15:0]                 l2_membrane;
  logic [16:0]                 l2_sum;
  logic [15:0]                 l2_result;

  // L3
  logic                        l3_valid;
  logic [WORD_ADDR_BITS-1:0]   l3_word;
  logic [1:0]                  l3_slot;
  logic [2:0]                  l3_channel;
  logic [31:0]                 l3_ts;
  logic [63:0]                 l3_base;
  logic [15:0]                 l3_membrane;
  logic [15:0]                 l3_threshold;
  logic                        l3_fire;
  logic [15:0]                 l3_result;
  logic [63:0]                 l3_word_data;

  // forwarding
  logic                        near_valid;
  logic [WORD_ADDR_BITS-1:0]   near_word;
  logic [63:0]                 near_data;
  logic [63:0]                 far_data;

  // bank write port
  logic                        sweep_write;
  logic [WORD_ADDR_BITS-1:0]   sweep_word;
  logic                        bank_write;
  logic [WORD_ADDR_BITS-1:0]   bank_waddr;
  logic [63:0]                 bank_wdata;

  // spike queue
  spike_t                      queue [LANE_QUEUE_DEPTH];
  logic [QUEUE_PTR_BITS-1:0]   queue_write_ptr;
  logic [QUEUE_PTR_BITS-1:0]   queue_read_ptr;
  logic [3:0]                  queue_count;
  logic                        queue_push;
  spike_t                      queue_entry;

  // CLOCK GATE
  assign clock_enable = in_valid | l1_valid | l2_valid | l3_valid | near_valid | spike_valid | sweep | sweep_write;

  erm_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  // L0 HAZARD AND ADMISSION
  // An update of the word now in L1 waits one cycle and then takes the
  // distance-2 forward. Every update in flight may still need a queue entry,
  // so nothing can stall after L0.
  assign hold = l1_valid & (l1_word == in_update.word);
  assign in_flight = queue_count + 4'(l1_valid) + 4'(l2_valid) + 4'(l3_valid);
  assign admit = in_flight < 4'(LANE_QUEUE_DEPTH);
  assign issue = in_valid & ~hold & admit;
  assign in_pop = issue;

  assign weight_read = issue;
  assign weight_channel = in_update.channel;
  assign weight_tap = in_update.tap;

  // BANK
  erm_sram_2p #(
    .WORDS     (BANK_WORDS),
    .ADDR_BITS (WORD_ADDR_BITS)
  ) u_bank (
    .clk          (gclk),
    .read_enable  (issue),
    .read_addr    (in_update.word),
    .read_data    (bank_rdata),
    .write_enable (bank_write),
    .write_addr   (bank_waddr),
    .write_data   (bank_wdata)
  );

  // L1
  always_ff @(posedge gclk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    l1_word <= in_update.word;
    l1_slot <= in_update.slot;
    l1_channel <= in_update.channel;
    l1_pol <= in_update.pol;
    l1_ts <= in_update.ts;
  end

  // m - w is taken as m + ~w + 1, with the carry in added in L2
  assign l1_operand = {weight[7], weight} ^ {9{~l1_pol}};

  always_comb begin
    l1_threshold = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (l1_channel == 3'(c)) begin
        l1_threshold = threshold[16*c +: 16];
      end
    end
  end

  // The match for L2 is taken here, against the word now in L3 (written at
  // the end of this cycle) and the word in the first forwarding register.
  assign l1_near = l3_valid & (l3_word == l1_word);
  assign l1_far = near_valid & (near_word == l1_word);

  // The forwarded membrane is selected here, so that L2 chooses only between
  // it and the bank word ahead of the adder.
  always_comb begin
    l1_near_membrane = '0;
    l1_far_membrane = '0;
    for (int s = 0; s < 4; s++) begin
      if (l1_slot == 2'(s)) begin
        l1_near_membrane = l3_word_data[16*s +: 16];
        l1_far_membrane = near_data[16*s +: 16];
      end
    end
  end

  // L2
  always_ff @(posedge gclk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    l2_word <= l1_word;
    l2_slot <= l1_slot;
    l2_channel <= l1_channel;
    l2_ts <= l1_ts;
    l2_read <= bank_rdata;
    l2_operand <= l1_operand;
    l2_subtract <= ~l1_pol;
    l2_threshold <= l1_threshold;
    l2_near <= l1_near;
    l2_far <= l1_far;
    l2_forward <= l1_near | l1_far;
    l2_forward_membrane <= l1_near ? l1_near_membrane : l1_far_membrane;
  end

  // The younger write wins when both distances match. At distance 3 the
  // bank returned an unknown word, so the forward must replace it.
  assign l2_base = l2_near ? near_data : l2_far ? far_data : l2_read;

  always_comb begin
    l2_read_membrane = '0;
    for (int s = 0; s < 4; s++) begin
      if (l2_slot == 2'(s)) begin
        l2_read_membrane = l2_read[16*s +: 16];
      end
    end
  end

  assign l2_membrane = l2_forward ? l2_forward_membrane : l2_read_membrane;

  assign l2_sum = 17'(signed'(l2_membrane)) + 17'(signed'(l2_operand)) + 17'(l2_subtract);

  // sat16
  always_comb begin
    if (l2_sum[16] != l2_sum[15]) begin
      l2_result = l2_sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      l2_result = l2_sum[15:0];
    end
  end

  // L3
  always_ff @(posedge gclk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    l3_word <= l2_word;
    l3_slot <= l2_slot;
    l3_channel <= l2_channel;
    l3_ts <= l2_ts;
    l3_base <= l2_base;
    l3_membrane <= l2_result;
    l3_threshold <= l2_threshold;
  end

  assign l3_fire = signed'(l3_membrane) >= signed'(l3_threshold);
  assign l3_result = l3_fire ? 16'h0000 : l3_membrane;

  // slot merge
  always_comb begin
    l3_word_data = l3_base;
    for (int s = 0; s < 4; s++) begin
      if (l3_slot == 2'(s)) begin
        l3_word_data[16*s +: 16] = l3_result;
      end
    end
  end

  // BANK WRITE
  // The sweep is taken into a lane register and written one cycle later, so
  // the global sweep net does not reach the 64 data pins of every bank.
  always_ff @(posedge gclk) begin
    sweep_write <= sweep;
    sweep_word <= sweep_addr;
  end

  assign bank_write = l3_valid | sweep_write;
  assign bank_waddr = sweep_write ? sweep_word : l3_word;
  assign bank_wdata = sweep_write ? 64'h0 : l3_word_data;

  // FORWARDING
  always_ff @(posedge gclk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= l3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    near_word <= l3_word;
    near_data <= l3_word_data;
    far_data <= near_data;
  end

  // SPIKE QUEUE
  assign queue_push = l3_valid & l3_fire;
  assign queue_entry.channel = l3_channel;
  assign queue_entry.v = l3_word[6:3];
  assign queue_entry.u = {l3_word[2:0], l3_slot};
  assign queue_entry.ts = l3_ts;

  // Every L3 update writes the free entry at the write pointer, and only a
  // spike moves the pointer. The admission rule keeps that entry free while
  // L3 holds an update, and the compare stays off the enable of the entries.
  always_ff @(posedge gclk) begin
    if (l3_valid) begin
      queue[queue_write_ptr] <= queue_entry;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + QUEUE_PTR_BITS'(queue_push);
      queue_read_ptr <= queue_read_ptr + QUEUE_PTR_BITS'(spike_pop);
      queue_count <= queue_count + 4'(queue_push) - 4'(spike_pop);
    end
  end

  assign spike_valid = queue_count != 4'd0;
  assign spike = queue[queue_read_ptr];

  // STATUS
  assign busy = l1_valid | l2_valid | l3_valid | spike_valid;

endmodule
