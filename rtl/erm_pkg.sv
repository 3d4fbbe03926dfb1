// Shared sizes, types and the bank hash of the Shunde-ERM datapath.
package erm_pkg;

  localparam int CHANNELS = 6;

  // SIZES
  localparam int LANES = 8;
  localparam int TAPS = 9;
  localparam int WEIGHTS = TAPS * CHANNELS;
  localparam int WEIGHT_ADDR_BITS = 7;
  localparam int BANK_WORDS = 128;
  localparam int WORD_ADDR_BITS = 7;
  localparam int EVENT_QUEUE_WORDS = 128;
  localparam int EVENT_QUEUE_ADDR_BITS = 7;
  localparam int SPIKE_QUEUE_WORDS = 64;
  localparam int SPIKE_QUEUE_ADDR_BITS = 6;
  localparam int LANE_QUEUE_DEPTH = 8;

  // EVENT
  typedef struct packed {
    logic        pol;
    logic [11:0] y;
    logic [11:0] x;
    logic [31:0] ts;
  } event_t;

  // UPDATE
  typedef struct packed {
    logic [2:0]  bank;
    logic [6:0]  word;
    logic [1:0]  slot;
    logic [2:0]  channel;
    logic [3:0]  tap;
    logic        pol;
    logic [31:0] ts;
  } update_t;

  // LANE SPIKE
  typedef struct packed {
    logic [2:0]  channel;
    logic [3:0]  v;
    logic [4:0]  u;
    logic [31:0] ts;
  } spike_t;

  // lowest requesting position
  function automatic logic [7:0] first_set8(input logic [7:0] request);
    logic [7:0] first;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
    return first;
  endfunction

  // bank hash
  function automatic logic [2:0] g(input logic [2:0] u, input logic [2:0] v);
    return u ^ v;
  endfunction

endpackage
