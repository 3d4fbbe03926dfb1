// Control, configuration and status registers with the bank sweep on core_clk.
module erm_regs #(
  parameter int CHANNELS = erm_pkg::CHANNELS
) (
  input  logic                     core_clk,
  input  logic                     core_rst,
  // bridge
  input  logic                     acc_valid,
  input  logic [9:0]               acc_addr,
  input  logic                     acc_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              acc_wdata,   // bits 31:28 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              acc_rdata,
  output logic                     acc_error,
  // bank sweep after reset
  output logic                     sweep,
  output logic [6:0]               sweep_addr,
  output logic                     core_up,
  // configuration
  output logic                     enable,
  output logic [11:0]              origin_x,
  output logic [11:0]              origin_y,
  output logic [16*CHANNELS-1:0]   threshold,
  output logic                     weight_we,
  output logic [6:0]               weight_waddr,
  output logic [7:0]               weight_wdata,
  // status and counting
  input  logic                     busy,
  input  logic                     queued,
  input  logic                     count_event,
  input  logic                     count_drop,
  input  logic                     count_spike
);

  localparam logic [31:0] ID_VALUE = 32'h4552_4D00 + 32'(CHANNELS);

  localparam logic [9:0] CTRL_ADDR = 10'h001;
  localparam logic [9:0] ORIGIN_ADDR = 10'h003;
  localparam logic [9:0] THRESHOLD_BASE = 10'h010;
  localparam logic [9:0] THRESHOLD_END = THRESHOLD_BASE + 10'(CHANNELS);
  localparam logic [9:0] WEIGHT_BASE = 10'h040;
  localparam logic [9:0] WEIGHT_END = WEIGHT_BASE + 10'(9 * CHANNELS);

  logic        base_page;
  logic        threshold_page;
  logic        base_hit;
  logic        origin_hit;
  logic        threshold_hit;
  logic        weight_hit;
  logic        config_hit;
  logic        config_open;

  logic        write_valid;
  logic        ctrl_write;
  logic        origin_write;
  logic        threshold_write;
  logic        weight_write;

  logic        busy_q;
  logic        queued_q;
  logic        sweeping;
  logic [31:0] event_count;
  logic [31:0] drop_count;
  logic [31:0] spike_count;
  logic [15:0] threshold_table [8];
  logic [31:0] base_word;

  // DECODE

  assign base_page = acc_addr[9:3] == 7'h00;
  assign threshold_page = acc_addr[9:3] == 7'h02;

  assign base_hit = base_page && acc_addr[2:0] != 3'd7;
  assign origin_hit = acc_addr == ORIGIN_ADDR;
  assign threshold_hit = acc_addr >= THRESHOLD_BASE && acc_addr < THRESHOLD_END;
  assign weight_hit = acc_addr >= WEIGHT_BASE && acc_addr < WEIGHT_END;
  assign config_hit = origin_hit | threshold_hit | weight_hit;

  assign config_open = ~enable & ~busy_q;

  assign acc_error = ~(base_hit | threshold_hit | weight_hit)
                   | (acc_write & config_hit & ~config_open);

  assign write_valid = acc_valid & acc_write;
  assign ctrl_write = write_valid & (acc_addr == CTRL_ADDR);
  assign origin_write = write_valid & origin_hit & config_open;
  assign threshold_write = write_valid & threshold_hit & config_open;
  assign weight_write = write_valid & weight_hit & config_open;

  // STATUS SAMPLE

  // busy is an OR over the whole datapath, so it is registered before it reaches
  // the write enables. The late sample is safe because busy can only rise while
  // ENABLE is 1, and no access is served in the cycle after the one that clears it.
  always_ff @(posedge core_clk) begin
    busy_q <= busy;
    queued_q <= queued;
  end

  // CONTROL AND ORIGIN

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable <= 1'b0;
    end else if (ctrl_write) begin
      enable <= acc_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      origin_x <= '0;
      origin_y <= '0;
    end else if (origin_write) begin
      origin_x <= acc_wdata[11:0];
      origin_y <= acc_wdata[27:16];
    end
  end

  // THRESHOLDS

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (threshold_write && acc_addr[2:0] == 3'(c)) begin
        threshold[16*c +: 16] <= acc_wdata[15:0];
      end
    end
  end

  // WEIGHT WRITE PORT

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      weight_we <= 1'b0;
    end else begin
      weight_we <= weight_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (weight_write) begin
      weight_waddr <= acc_addr[6:0] - 7'd64;
      weight_wdata <= acc_wdata[7:0];
    end
  end

  // COUNTERS

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_count <= '0;
      drop_count <= '0;
      spike_count <= '0;
    end else begin
      if (count_event) begin
        event_count <= event_count + 32'd1;
      end
      if (count_drop) begin
        drop_count <= drop_count + 32'd1;
      end
      if (count_spike) begin
        spike_count <= spike_count + 32'd1;
      end
    end
  end

  // BANK SWEEP

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  // The flop takes the reset one cycle late, so core_rst itself covers the first cycle.
  assign sweep = core_rst | sweeping;
  assign core_up = ~sweep;

  // READ MUX

  // Both pages are indexed by acc_addr[2:0], so the read is one 8:1 level and a
  // page select.
  for (genvar c = 0; c < 8; c++) begin : g_threshold_table
    if (c < CHANNELS) begin : g_channel
      assign threshold_table[c] = threshold[16*c +: 16];
    end else begin : g_empty
      assign threshold_table[c] = '0;
    end
  end

  always_comb begin
    case (acc_addr[2:0])
      3'd0: base_word = ID_VALUE;
      3'd1: base_word = {31'b0, enable};
      3'd2: base_word = {30'b0, queued_q, busy_q};
      3'd3: base_word = {4'b0, origin_y, 4'b0, origin_x};
      3'd4: base_word = event_count;
      3'd5: base_word = drop_count;
      3'd6: base_word = spike_count;
      default: base_word = '0;
    endcase
  end

  assign acc_rdata = base_page ? base_word
                   : threshold_page ? {16'b0, threshold_table[acc_addr[2:0]]}
                   : 32'b0;

endmodule
