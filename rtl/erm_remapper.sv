// Current event, tile bounds and tap walk feeding the butterfly one tap a cycle.
module erm_remapper
  import erm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic [11:0]           origin_x,
  input  logic [11:0]           origin_y,
  // event queue prefetch
  input  logic                  event_valid,
  input  event_t                event_word,
  output logic                  event_take,
  // butterfly inputs, one per channel
  output logic [LANES-1:0]      tap_valid,
  output update_t [LANES-1:0]   tap_update,
  input  logic [LANES-1:0]      tap_accept,
  // status
  output logic                  count_drop,
  output logic                  busy
);

  // Walk index j runs column by column (dx outer, dy inner), so
  // tap k = 3 * (j % 3) + j / 3 and the walk visits k = 0, 3, 6, 1, 4, 7, 2, 5, 8.

  logic signed [12:0] delta_x;
  logic signed [12:0] delta_y;
  logic [2:0]         column_inside;
  logic [2:0]         row_inside;
  logic [8:0]         walk_mask;

  logic               event_active;
  logic [8:0]         remaining;
  logic [4:0]         column_u [3];
  logic [3:0]         row_v [3];
  logic               event_pol;
  logic [31:0]        event_ts;

  logic [8:0]         first_tap;
  logic               earlier_tap;
  logic               last_tap;
  logic               has_tap;
  logic               event_free;
  logic [4:0]         tap_u;
  logic [3:0]         tap_v;
  logic [3:0]         tap_k;

  logic [CHANNELS-1:0] offer_valid;
  logic [LANES-1:0]    offer_pending;
  logic                offer_free;
  logic                offer_load;
  logic [6:0]          offer_word;
  logic [1:0]          offer_slot;
  logic [2:0]          offer_hash;
  logic [3:0]          offer_tap;
  logic                offer_pol;
  logic [31:0]         offer_ts;

  // TILE BOUNDS
  assign delta_x = signed'({1'b0, event_word.x}) - signed'({1'b0, origin_x});
  assign delta_y = signed'({1'b0, event_word.y}) - signed'({1'b0, origin_y});

  // column dx = -1, 0, 1 is inside when 0 <= delta_x + dx <= 31
  assign column_inside[0] = (delta_x >= 13'sd1) && (delta_x <= 13'sd32);
  assign column_inside[1] = (delta_x >= 13'sd0) && (delta_x <= 13'sd31);
  assign column_inside[2] = (delta_x >= -13'sd1) && (delta_x <= 13'sd30);

  assign row_inside[0] = (delta_y >= 13'sd1) && (delta_y <= 13'sd16);
  assign row_inside[1] = (delta_y >= 13'sd0) && (delta_y <= 13'sd15);
  assign row_inside[2] = (delta_y >= -13'sd1) && (delta_y <= 13'sd14);

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      walk_mask[j] = column_inside[j / 3] & row_inside[j % 3];
    end
  end

  // TAP SELECT
  always_comb begin
    earlier_tap = 1'b0;
    for (int j = 0; j < TAPS; j++) begin
      first_tap[j] = remaining[j] & ~earlier_tap;
      earlier_tap = earlier_tap | remaining[j];
    end
  end

  assign last_tap = (remaining & ~first_tap) == 9'd0;
  assign has_tap = event_active & (remaining != 9'd0);

  always_comb begin
    tap_u = '0;
    tap_v = '0;
    tap_k = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (first_tap[j]) begin
        tap_u = tap_u | column_u[j / 3];
        tap_v = tap_v | row_v[j % 3];
        tap_k = tap_k | 4'(3 * (j % 3) + j / 3);
      end
    end
  end

  // HANDSHAKE
  assign offer_pending = LANES'(offer_valid) & ~tap_accept;
  assign offer_free = offer_pending == '0;
  assign offer_load = offer_free & has_tap;
  assign event_free = ~has_tap | (offer_free & last_tap);
  assign event_take = event_free & event_valid & enable;

  // CURRENT EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      event_active <= 1'b0;
    end else if (event_free) begin
      event_active <= event_take;
    end
  end

  always_ff @(posedge clk) begin
    if (event_take) begin
      remaining <= walk_mask;
    end else if (offer_load) begin
      remaining <= remaining & ~first_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (event_take) begin
      column_u[0] <= delta_x[4:0] - 5'd1;
      column_u[1] <= delta_x[4:0];
      column_u[2] <= delta_x[4:0] + 5'd1;
      row_v[0] <= delta_y[3:0] - 4'd1;
      row_v[1] <= delta_y[3:0];
      row_v[2] <= delta_y[3:0] + 4'd1;
      event_pol <= event_word.pol;
      event_ts <= event_word.ts;
    end
  end

  // TAP OFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= '0;
    end else if (offer_load) begin
      offer_valid <= '1;
    end else begin
      offer_valid <= offer_pending[CHANNELS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_word <= {tap_v, tap_u[4:2]};
      offer_slot <= tap_u[1:0];
      offer_hash <= g(tap_u[2:0], tap_v[2:0]);
      offer_tap <= tap_k;
      offer_pol <= event_pol;
      offer_ts <= event_ts;
    end
  end

  // Every channel of a tap goes to bank c ^ g(u, v).
  assign tap_valid = LANES'(offer_valid);

  for (genvar c = 0; c < LANES; c++) begin : g_tap
    assign tap_update[c].bank = 3'(c) ^ offer_hash;
    assign tap_update[c].word = offer_word;
    assign tap_update[c].slot = offer_slot;
    assign tap_update[c].channel = 3'(c);
    assign tap_update[c].tap = offer_tap;
    assign tap_update[c].pol = offer_pol;
    assign tap_update[c].ts = offer_ts;
  end

  // STATUS
  assign count_drop = event_active & (remaining == 9'd0);
  assign busy = event_active | (|offer_valid);

endmodule
