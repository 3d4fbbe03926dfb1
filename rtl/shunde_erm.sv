// Shunde-ERM event remapper and membrane accumulator hard macro.
module shunde_erm
  import erm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  // event ingress
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [63:0] evt_data,
  // spike egress
  output logic        spk_valid,
  input  logic        spk_ready,
  output logic [63:0] spk_data,
  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  // scan, chains stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [8:0]  scan_out
);

  // resets
  logic                           core_rst;
  logic                           fab_rst;

  // fabric to bridge
  logic                           bridge_start;
  logic [9:0]                     bridge_addr;
  logic                           bridge_write;
  logic [31:0]                    bridge_wdata;
  logic                           bridge_idle;
  logic                           bridge_core_ready;
  logic                           bridge_done;
  logic [31:0]                    bridge_rdata;
  logic                           bridge_error;

  // bridge to registers
  logic                           acc_valid;
  logic [9:0]                     acc_addr;
  logic                           acc_write;
  logic [31:0]                    acc_wdata;
  logic [31:0]                    acc_rdata;
  logic                           acc_error;

  // registers to datapath
  logic                           sweep;
  logic [6:0]                     sweep_addr;
  logic                           core_up;
  logic                           enable;
  logic [11:0]                    origin_x;
  logic [11:0]                    origin_y;
  logic [16*CHANNELS-1:0]         threshold;
  logic                           weight_we;
  logic [6:0]                     weight_waddr;
  logic [7:0]                     weight_wdata;

  // status
  logic                           busy;
  logic                           queued;
  logic                           count_event;
  logic                           count_drop;
  logic                           count_spike;
  logic                           remapper_busy;
  logic                           butterfly_busy;
  logic [LANES-1:0]               lane_busy;
  logic                           merge_busy;
  logic                           merge_spk_valid;

  // datapath
  logic                           ingress_ready;
  logic                           event_valid;
  event_t                         event_word;
  logic                           event_take;
  logic [LANES-1:0]               tap_valid;
  update_t [LANES-1:0]            tap_update;
  logic [LANES-1:0]               tap_accept;
  logic [LANES-1:0]               lane_in_valid;
  update_t [LANES-1:0]            lane_in_update;
  logic [LANES-1:0]               lane_in_pop;
  logic [LANES-1:0]               weight_read;
  logic [LANES-1:0][2:0]          weight_channel;
  logic [LANES-1:0][3:0]          weight_tap;
  logic [LANES-1:0][7:0]          weight;
  logic [LANES-1:0]               spike_valid;
  spike_t [LANES-1:0]             spike;
  logic [LANES-1:0]               spike_pop;

  // RESETS
  erm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst       (core_rst)
  );

  erm_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_pin_n (fab_rst_n),
    .rst       (fab_rst)
  );

  // FABRIC PORT
  erm_ahb u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .start         (bridge_start),
    .addr          (bridge_addr),
    .write         (bridge_write),
    .wdata         (bridge_wdata),
    .idle          (bridge_idle),
    .core_ready    (bridge_core_ready),
    .done          (bridge_done),
    .rdata         (bridge_rdata),
    .error         (bridge_error)
  );

  erm_bridge u_bridge (
    .fab_clk    (fab_clk),
    .fab_rst    (fab_rst),
    .start      (bridge_start),
    .addr       (bridge_addr),
    .write      (bridge_write),
    .wdata      (bridge_wdata),
    .idle       (bridge_idle),
    .core_ready (bridge_core_ready),
    .done       (bridge_done),
    .rdata      (bridge_rdata),
    .error      (bridge_error),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_up    (core_up),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_write  (acc_write),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

  // REGISTERS
  erm_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .acc_valid    (acc_valid),
    .acc_addr     (acc_addr),
    .acc_write    (acc_write),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata),
    .acc_error    (acc_error),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .core_up      (core_up),
    .enable       (enable),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .threshold    (threshold),
    .weight_we    (weight_we),
    .weight_waddr (weight_waddr),
    .weight_wdata (weight_wdata),
    .busy         (busy),
    .queued       (queued),
    .count_event  (count_event),
    .count_drop   (count_drop),
    .count_spike  (count_spike)
  );

  assign busy = remapper_busy | butterfly_busy | (|lane_busy) | merge_busy;

  // INGRESS
  erm_ingress u_ingress (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_mode   (scan_mode),
    .sweep       (sweep),
    .evt_valid   (evt_valid),
    .evt_ready   (ingress_ready),
    .evt_data    (evt_data),
    .event_valid (event_valid),
    .event_word  (event_word),
    .event_take  (event_take),
    .queued      (queued),
    .count_event (count_event)
  );

  // The pin term holds the port low from the first cycle of a core reset,
  // before the synchronized reset clears the ready register.
  assign evt_ready = ingress_ready & core_rst_n;

  // REMAPPER
  erm_remapper u_remapper (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable      (enable),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .event_valid (event_valid),
    .event_word  (event_word),
    .event_take  (event_take),
    .tap_valid   (tap_valid),
    .tap_update  (tap_update),
    .tap_accept  (tap_accept),
    .count_drop  (count_drop),
    .busy        (remapper_busy)
  );

  // WEIGHT FILE
  erm_wfile u_wfile (
    .clk          (core_clk),
    .write_enable (weight_we),
    .write_addr   (weight_waddr),
    .write_data   (weight_wdata),
    .read_enable  (weight_read),
    .read_channel (weight_channel),
    .read_tap     (weight_tap),
    .read_data    (weight)
  );

  // BUTTERFLY
  erm_butterfly u_butterfly (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_valid   (tap_valid),
    .in_update  (tap_update),
    .in_accept  (tap_accept),
    .out_valid  (lane_in_valid),
    .out_update (lane_in_update),
    .out_pop    (lane_in_pop),
    .busy       (butterfly_busy)
  );

  // LANES
  // An instance array keeps every bank at u_lane[b].u_bank.
  erm_lane u_lane [LANES-1:0] (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_mode      (scan_mode),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .in_valid       (lane_in_valid),
    .in_update      (lane_in_update),
    .in_pop         (lane_in_pop),
    .weight_read    (weight_read),
    .weight_channel (weight_channel),
    .weight_tap     (weight_tap),
    .weight         (weight),
    .threshold      (threshold),
    .spike_valid    (spike_valid),
    .spike          (spike),
    .spike_pop      (spike_pop),
    .busy           (lane_busy)
  );

  // MERGE
  erm_merge u_merge (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_mode   (scan_mode),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .lane_valid  (spike_valid),
    .lane_spike  (spike),
    .lane_pop    (spike_pop),
    .spk_valid   (merge_spk_valid),
    .spk_ready   (spk_ready),
    .spk_data    (spk_data),
    .count_spike (count_spike),
    .busy        (merge_busy)
  );

  // Gated as evt_ready is. The merge unit may count a spike that the port
  // withholds here, which the synchronized reset then clears.
  assign spk_valid = merge_spk_valid & core_rst_n;

  // SCAN
  assign scan_out = '0;

endmodule
