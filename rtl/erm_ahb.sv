// AHB-Lite slave of the register port on fab_clk.
module erm_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        fab_rst_n,    // pin, gates the response
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,   // bit 0 ignored, so BUSY reads as IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,   // ignored
  input  logic [3:0]  ahb_hprot,    // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  // bridge, fabric side
  output logic        start,
  output logic [9:0]  addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        idle,
  input  logic        core_ready,
  input  logic        done,
  input  logic [31:0] rdata,
  input  logic        error
);

  localparam int CHANNELS = erm_pkg::CHANNELS;

  localparam logic [9:0] LAST_COUNTER = 10'h006;
  localparam logic [9:0] THRESHOLD_BASE = 10'h010;
  localparam logic [9:0] THRESHOLD_END = THRESHOLD_BASE + 10'(CHANNELS);
  localparam logic [9:0] WEIGHT_BASE = 10'h040;
  localparam logic [9:0] WEIGHT_END = WEIGHT_BASE + 10'(9 * CHANNELS);

  logic [9:0]  word;
  logic        mapped;
  logic        accept;
  logic        reject;

  logic        ready_q;       // hreadyout
  logic        resp_q;        // hresp
  logic [31:0] rdata_q;       // hrdata
  logic        active;        // data phase of a core access
  logic        capture;       // first data-phase cycle, hwdata valid
  logic        issued;        // bridge access under way
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic        waiting;
  logic        abort;
  logic        finish;
  logic        fail;

  // ADDRESS PHASE

  assign word = ahb_haddr[11:2];

  assign mapped = (word <= LAST_COUNTER)
                | (word >= THRESHOLD_BASE && word < THRESHOLD_END)
                | (word >= WEIGHT_BASE && word < WEIGHT_END);

  assign reject = (ahb_hsize != 3'b010)
                | (ahb_haddr[1:0] != 2'b00)
                | ~mapped
                | ~core_ready;

  // Every address phase on the bus is sampled outside a core access. A high
  // ahb_hready in the first post-reset ERROR cycle shows that no data phase of
  // this slave is open, so that cycle answers nothing.
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & ~active;

  // DATA PHASE

  assign waiting = active & ~capture & ~issued;
  assign start = waiting & core_ready & idle;
  assign abort = waiting & ~core_ready;
  assign finish = abort | (issued & done);
  assign fail = abort | error;

  // RESPONSE SEQUENCE

  // The reset value is the first ERROR cycle, so the two ERROR cycles follow the
  // reset directly and end a data phase that the reset caught.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      ready_q <= 1'b0;
      resp_q <= 1'b1;
      active <= 1'b0;
      capture <= 1'b0;
      issued <= 1'b0;
    end else if (active) begin
      capture <= 1'b0;
      if (start) begin
        issued <= 1'b1;
      end
      if (finish) begin
        active <= 1'b0;
        issued <= 1'b0;
        ready_q <= ~fail;
        resp_q <= fail;
      end
    end else if (!ready_q && !ahb_hready) begin
      ready_q <= 1'b1;
    end else if (accept) begin
      ready_q <= 1'b0;
      resp_q <= reject;
      active <= ~reject;
      capture <= ~reject;
    end else begin
      ready_q <= 1'b1;
      resp_q <= 1'b0;
    end
  end

  // transfer fields
  always_ff @(posedge fab_clk) begin
    if (accept) begin
      addr_q <= word;
      write_q <= ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (capture && write_q) begin
      wdata_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (issued && done && !write_q) begin
      rdata_q <= rdata;
    end
  end

  // OUTPUTS

  assign addr = addr_q;
  assign write = write_q;
  assign wdata = wdata_q;

  // Force wait states in the reset cycles. The pin term covers the edges before
  // fab_rst rises, and fab_rst the cycle before the registers take their reset
  // value.
  assign ahb_hreadyout = ready_q & ~fab_rst & fab_rst_n;
  assign ahb_hresp = resp_q & ~fab_rst & fab_rst_n;
  assign ahb_hrdata = rdata_q;

endmodule
