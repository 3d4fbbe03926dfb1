// Three-stage butterfly from the channel inputs to the lanes with destination-tag routing.
module erm_butterfly
  import erm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  // channel inputs
  input  logic [LANES-1:0]    in_valid,
  input  update_t [LANES-1:0] in_update,
  output logic [LANES-1:0]    in_accept,
  // lane outputs
  output logic [LANES-1:0]    out_valid,
  output update_t [LANES-1:0] out_update,
  input  logic [LANES-1:0]    out_pop,
  // status
  output logic                busy
);

  // Level 0 is the input side and level 3 the lane side. Stage s takes level
  // s - 1 to level s, pairing positions that differ in bit 3 - s.
  logic [LANES-1:0]    level_valid [4];
  update_t [LANES-1:0] level_update [4];
  logic [LANES-1:0]    level_pop [4];

  assign level_valid[0] = in_valid;
  assign level_update[0] = in_update;
  assign in_accept = level_pop[0];

  for (genvar s = 1; s <= 3; s++) begin : g_stage
    localparam int BIT = 3 - s;

    for (genvar e = 0; e < LANES / 2; e++) begin : g_node
      localparam int LOW = ((e >> BIT) << (BIT + 1)) | (e & ((1 << BIT) - 1));
      localparam int HIGH = LOW | (1 << BIT);

      logic [1:0]    node_in_accept;
      logic [1:0]    node_out_valid;
      update_t [1:0] node_out_update;

      erm_bfly_node #(
        .TAG_BIT (BIT)
      ) u_node (
        .clk        (clk),
        .rst        (rst),
        .in_valid   ({level_valid[s-1][HIGH], level_valid[s-1][LOW]}),
        .in_update  ({level_update[s-1][HIGH], level_update[s-1][LOW]}),
        .in_accept  (node_in_accept),
        .out_valid  (node_out_valid),
        .out_update (node_out_update),
        .out_pop    ({level_pop[s][HIGH], level_pop[s][LOW]})
      );

      assign level_pop[s-1][LOW] = node_in_accept[0];
      assign level_pop[s-1][HIGH] = node_in_accept[1];
      assign level_valid[s][LOW] = node_out_valid[0];
      assign level_valid[s][HIGH] = node_out_valid[1];
      assign level_update[s][LOW] = node_out_update[0];
      assign level_update[s][HIGH] = node_out_update[1];
    end
  end

  assign out_valid = level_valid[3];
  assign out_update = level_update[3];
  assign level_pop[3] = out_pop;

  assign busy = |{level_valid[1], level_valid[2], level_valid[3]};

endmodule
