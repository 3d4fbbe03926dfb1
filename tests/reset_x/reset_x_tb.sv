// Four-state check that no control output is unknown after the minimum-length resets.
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HIGH = 444;
  localparam int CORE_LOW = 445;
  localparam int FAB_HALF = 1000;
  localparam int CORE_RESET_PS = 2670;   // three core_clk cycles
  localparam int FAB_RESET_PS = 6000;    // three fab_clk cycles
  localparam int WAIT_LIMIT = 200;       // fab_clk cycles for one AHB transfer
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ORIGIN = 12'h00C;
  localparam logic [11:0] EVENT_COUNT = 12'h010;
  localparam logic [11:0] DROP_COUNT = 12'h014;
  localparam logic [11:0] SPIKE_COUNT = 12'h018;
  localparam logic [11:0] THRESHOLD = 12'h040;
  localparam logic [11:0] WEIGHT = 12'h100;
  localparam int CHANNELS = 6;
  localparam logic [11:0] ORIGIN_X = 12'd100;
  localparam logic [11:0] ORIGIN_Y = 12'd50;
  localparam int EVENTS = 60;

  // PINS
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        fab_rst_n = 1'bx;
  logic        evt_valid = 1'bx;
  logic [63:0] evt_data = 'x;
  logic        spk_ready = 1'bx;
  logic        ahb_hsel = 1'bx;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [2:0]  ahb_hburst = 'x;
  logic [3:0]  ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 'x;
  wire         evt_ready;
  wire         spk_valid;
  wire  [63:0] spk_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [8:0]  scan_out;

  logic        bus_in_reset = 1'b1;

  // The only slave on the bus, so HREADY is its own HREADYOUT once the bus
  // has left its reset.
  assign ahb_hready = bus_in_reset ? 1'bx : ahb_hreadyout;

  shunde_erm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .spk_valid     (spk_valid),
    .spk_ready     (spk_ready),
    .spk_data      (spk_data),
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    #123;
    forever begin
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  initial begin
    #531;
    forever begin
      fab_clk = 1'b1;
      #FAB_HALF;
      fab_clk = 1'b0;
      #FAB_HALF;
    end
  end

  // RESETS
  // Each pin is unknown until its reset generator drives it. The neighbours
  // on the same reset leave their outputs unknown until then and drive them
  // idle from the moment the reset is applied.
  int          seed = 1;
  int          core_reset_at;
  int          fab_reset_at;
  logic        core_checking = 1'b0;
  logic        fab_checking = 1'b0;
  int          core_cycle = 0;
  int          fab_cycle = 0;
  int          failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    core_reset_at = 5000 + {$random(seed)} % 10000;
    fab_reset_at = 5000 + {$random(seed)} % 10000;
    $display("core_rst_n low from %0d ps for %0d ps, fab_rst_n low from %0d ps for %0d ps",
             core_reset_at, CORE_RESET_PS, fab_reset_at, FAB_RESET_PS);

    fork
      begin
        #core_reset_at;
        core_rst_n = 1'b0;
        evt_valid = 1'b0;
        spk_ready = 1'b0;
        #CORE_RESET_PS;
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        #fab_reset_at;
        fab_rst_n = 1'b0;
        bus_in_reset = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        #FAB_RESET_PS;
        fab_rst_n = 1'b1;
        @(posedge fab_clk);
        fab_checking = 1'b1;
      end
    join
  end

  // CHECKS
  // Outputs are checked at every falling edge of their clock, from the first
  // rising edge after their reset pin has risen. The synchronized reset has
  // then been applied on at least one edge, and a later start would only give
  // a flop without reset time to clear. spk_data is checked only with
  // spk_valid, and ahb_hrdata only in the OKAY response of a read, because
  // they are undefined at other times.
  task automatic report(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL: %s", message);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycle++;
      if ($isunknown(evt_ready)) report($sformatf("evt_ready is %b at core_clk cycle %0d after reset", evt_ready, core_cycle));
      if ($isunknown(spk_valid)) report($sformatf("spk_valid is %b at core_clk cycle %0d after reset", spk_valid, core_cycle));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b at core_clk cycle %0d after reset", scan_out, core_cycle));
      if (spk_valid === 1'b1 && $isunknown(spk_data)) report($sformatf("spk_data is %h with spk_valid at core_clk cycle %0d", spk_data, core_cycle));
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_cycle++;
      if ($isunknown(ahb_hreadyout)) report($sformatf("ahb_hreadyout is %b at fab_clk cycle %0d after reset", ahb_hreadyout, fab_cycle));
      if ($isunknown(ahb_hresp)) report($sformatf("ahb_hresp is %b at fab_clk cycle %0d after reset", ahb_hresp, fab_cycle));
    end
  end

  // SPIKE ROUTER
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 || core_checking) begin
      spk_ready = ({$random(seed)} % 10) < 8;
    end
  end

  // AHB MASTER
  // Inputs change at falling edges and outputs are read at rising edges, before
  // the design's registers update.
  logic        response_error;
  logic [31:0] response_data;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < WAIT_LIMIT);

    @(negedge fab_clk);
    ahb_hsel = 1'($random(seed));
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < WAIT_LIMIT);
    response_error = ahb_hresp;
    response_data = ahb_hrdata;

    @(negedge fab_clk);
    ahb_hwdata = 'x;
    if (waited >= WAIT_LIMIT) begin
      report($sformatf("AHB transfer to %h did not end within %0d fab_clk cycles", address, WAIT_LIMIT));
    end else if (!write && response_error === 1'b0 && $isunknown(response_data)) begin
      report($sformatf("ahb_hrdata is %h in the OKAY response of a read of %h", response_data, address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
    if (response_error !== 1'b0) begin
      report($sformatf("write of %h to %h ended with hresp %b", data, address, response_error));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 'x);
    if (response_error !== 1'b0) begin
      report($sformatf("read of %h ended with hresp %b", address, response_error));
    end
    data = response_data;
  endtask

  // EVENT SOURCE
  // Events hit the tile at pixel (0, 0) with tap 8 only, or miss it. Bits
  // 63:57 are left unknown because the block ignores them.
  task automatic send_event(input logic [11:0] x, input logic [11:0] y, input logic pol, input int gap);
    repeat (gap) @(negedge core_clk);
    @(negedge core_clk);
    evt_valid = 1'b1;
    evt_data = {7'bx, pol, y, x, 32'($random(seed))};
    do @(posedge core_clk); while (evt_ready !== 1'b1);
    @(negedge core_clk);
    evt_valid = 1'b0;
    evt_data = 'x;
  endtask

  // SEQUENCE
  logic [31:0] word;
  int          ready_tries;

  initial begin
    wait (core_checking === 1'b1 && fab_checking === 1'b1);
    $display("resets released, checking from core_clk and fab_clk cycle 1");

    ready_tries = 0;
    do begin
      transfer(1'b0, ID, 'x);
      ready_tries++;
    end while (response_error !== 1'b0 && ready_tries < 100);
    $display("ID %h after %0d reads, at core_clk cycle %0d", response_data, ready_tries, core_cycle);

    write_register(ORIGIN, {4'b0, ORIGIN_Y, 4'b0, ORIGIN_X});
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(THRESHOLD + 12'(4 * c), 32'(64 + {$random(seed)} % 256));
      write_register(WEIGHT + 12'(4 * (9 * c + 8)), 32'(32 + {$random(seed)} % 96));
    end
    write_register(CTRL, 32'd1);
    $display("configured at core_clk cycle %0d", core_cycle);

    fork
      for (int n = 0; n < EVENTS; n++) begin
        if ({$random(seed)} % 5 == 0) begin
          send_event(12'd10, 12'd10, 1'b1, {$random(seed)} % 3);
        end else begin
          send_event(ORIGIN_X - 12'd1, ORIGIN_Y - 12'd1, ({$random(seed)} % 5) != 0, {$random(seed)} % 3);
        end
      end
      repeat (3) read_register(STATUS, word);
    join

    do read_register(STATUS, word); while (word[1:0] !== 2'b00 && failures == 0);
    read_register(EVENT_COUNT, word);
    $display("EVENT_COUNT %0d", word);
    read_register(DROP_COUNT, word);
    $display("DROP_COUNT %0d", word);
    read_register(SPIKE_COUNT, word);
    $display("SPIKE_COUNT %0d", word);

    finish();
  end

  initial begin
    #5_000_000;
    report("the sequence did not end within 5 us");
    finish();
  end

  task automatic finish();
    if (failures > 0) begin
      $display("reset-x FAIL, %0d unknown or failed checks in %0d core_clk and %0d fab_clk cycles", failures, core_cycle, fab_cycle);
    end else begin
      $display("reset-x PASS, %0d core_clk and %0d fab_clk cycles checked", core_cycle, fab_cycle);
    end
    $finish;
  endtask

endmodule
