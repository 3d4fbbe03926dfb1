// 2x2 butterfly element steered by one destination tag bit, with a two-entry queue per output.
module erm_bfly_node
  import erm_pkg::*;
#(
  parameter int TAG_BIT = 0
) (
  input  logic               clk,
  input  logic               rst,
  // inputs, 0 is the position with the tag bit clear
  input  logic [1:0]         in_valid,
  input  update_t [1:0]      in_update,
  output logic [1:0]         in_accept,
  // output queue heads
  output logic [1:0]         out_valid,
  output update_t [1:0]      out_update,
  input  logic [1:0]         out_pop
);

  logic [1:0] steer;
  logic [1:0] grant_low;     // input 0 granted, by output
  logic [1:0] grant_high;    // input 1 granted, by output

  assign steer[0] = in_update[0].bank[TAG_BIT];
  assign steer[1] = in_update[1].bank[TAG_BIT];

  for (genvar o = 0; o < 2; o++) begin : g_output
    logic    request_low;
    logic    request_high;
    logic    pick_high;
    logic    high_first;     // input 1 wins the next contest
    logic    ready;
    logic    push;
    update_t push_update;
    logic    head_valid;
    logic    tail_valid;
    update_t head;
    update_t tail;

    // ARBITRATION
    assign request_low = in_valid[0] & (steer[0] == 1'(o));
    assign request_high = in_valid[1] & (steer[1] == 1'(o));
    assign pick_high = request_high & (~request_low | high_first);
    assign grant_low[o] = ready & request_low & ~pick_high;
    assign grant_high[o] = ready & pick_high;
    assign push = ready & (request_low | request_high);
    assign push_update = pick_high ? in_update[1] : in_update[0];

    // The loser of a contest that was served wins the next one.
    always_ff @(posedge clk) begin
      if (rst) begin
        high_first <= 1'b0;
      end else if (ready && request_low && request_high) begin
        high_first <= ~high_first;
      end
    end

    // QUEUE
    // The head is always entry 0, so the next stage sees a register. The ready
    // is the empty tail register: at most one entry after this cycle.
    assign ready = ~tail_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else begin
        head_valid <= tail_valid | (head_valid & ~out_pop[o]) | push;
        tail_valid <= tail_valid ? ~out_pop[o] : (head_valid & push & ~out_pop[o]);
      end
    end

    always_ff @(posedge clk) begin
      if ((~head_valid | out_pop[o]) & (tail_valid | push)) begin
        head <= tail_valid ? tail : push_update;
      end
    end

    always_ff @(posedge clk) begin
      if (push & ~tail_valid) begin
        tail <= push_update;
      end
    end

    assign out_valid[o] = head_valid;
    assign out_update[o] = head;
  end

  assign in_accept[0] = |grant_low;
  assign in_accept[1] = |grant_high;

endmodule
