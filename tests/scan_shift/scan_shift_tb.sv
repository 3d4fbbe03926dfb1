// Shift test of the nine scan chains of the final netlist.
`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PERIOD = 5000;         // 200 MHz on both clocks in shift mode
  localparam int FAB_PHASE = 1700;
  localparam int MIN_OVERLAP = 64;      // shortest pattern stretch that a measured length must match

  logic                    core_clk = 1'b0;
  logic                    fab_clk = 1'b0;
  logic                    core_rst_n = 1'b1;
  logic                    fab_rst_n = 1'b1;
  logic                    scan_en = 1'b1;
  logic                    scan_mode = 1'b1;
  logic [CHAIN_COUNT-1:0]  scan_in = '0;
  wire  [CHAIN_COUNT-1:0]  scan_out;
  logic [OTHER_INPUTS-1:0] other_inputs = '0;

  logic                    applied [CHAIN_COUNT][SHIFT_CYCLES];
  logic                    observed [CHAIN_COUNT][SHIFT_CYCLES];
  int                      core_cycle = 0;
  int                      fab_cycle = 0;
  int                      seed = 1;
  string                   clock_name;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
  end

  `include "dut.svh"

  // CLOCKS
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #FAB_PHASE;
    forever #(PERIOD / 2) fab_clk = ~fab_clk;
  end

  // SHIFT
  // Each chain's input changes and its output is sampled at the falling edge
  // of its own clock, so that after n rising edges the output shows the bit
  // applied n cycles earlier.
  always @(negedge core_clk) begin
    if (core_cycle < SHIFT_CYCLES) begin
      for (int chain = 0; chain < CHAIN_COUNT - 1; chain++) begin
        observed[chain][core_cycle] = scan_out[chain];
        applied[chain][core_cycle] = 1'($random(seed));
        scan_in[chain] = applied[chain][core_cycle];
      end
      // random functional inputs, so that a flop taking D instead of SI spoils the pattern
      for (int bit_index = 0; bit_index < OTHER_INPUTS; bit_index++) begin
        other_inputs[bit_index] = 1'($random(seed));
      end
      core_cycle++;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_cycle < SHIFT_CYCLES) begin
      observed[CHAIN_COUNT-1][fab_cycle] = scan_out[CHAIN_COUNT-1];
      applied[CHAIN_COUNT-1][fab_cycle] = 1'($random(seed));
      scan_in[CHAIN_COUNT-1] = applied[CHAIN_COUNT-1][fab_cycle];
      fab_cycle++;
    end
  end

  // CHECK
  function automatic bit shifted_by(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (applied[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int toggles(int chain, int from);
    int count;
    count = 0;
    for (int cycle = from + 1; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== observed[chain][cycle - 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  int                      failures = 0;
  int                      measured;
  bit                      inverted;
  int                      changes;
  bit                      pass;

  initial begin
    wait (core_cycle == SHIFT_CYCLES && fab_cycle == SHIFT_CYCLES);
    $display("shift %0d cycles per chain", SHIFT_CYCLES);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measured = 0;
      inverted = 1'b0;
      for (int delay = 1; delay <= SHIFT_CYCLES - MIN_OVERLAP && measured == 0; delay++) begin
        if (shifted_by(chain, delay, 1'b0)) begin
          measured = delay;
        end else if (shifted_by(chain, delay, 1'b1)) begin
          measured = delay;
          inverted = 1'b1;
        end
      end
      changes = traced_length(chain) > 0 ? toggles(chain, traced_length(chain)) : 0;
      pass = traced_length(chain) > 0 && measured == traced_length(chain)
             && inverted == traced_parity(chain) && changes > 0;
      if (!pass) begin
        failures++;
      end
      clock_name = chain == CHAIN_COUNT - 1 ? "fab_clk" : "core_clk";
      $display("chain %0d %s length %0d parity %0d measured %0d parity %0d toggles %0d %s",
               chain, clock_name,
               traced_length(chain), traced_parity(chain), measured, inverted, changes,
               pass ? "PASS" : "FAIL");
    end

    $display("shift done, %0d chains failed", failures);
    $finish;
  end

endmodule
