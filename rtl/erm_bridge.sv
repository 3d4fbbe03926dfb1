// Four-phase request and acknowledge bridge between fab_clk and core_clk.
module erm_bridge (
  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        start,
  input  logic [9:0]  addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        core_ready,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,
  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_up,
  output logic        acc_valid,
  output logic [9:0]  acc_addr,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic        req;           // fab_clk
  logic [9:0]  req_addr;      // fab_clk, held while req is high
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_sync;
  logic        ready_sync;

  logic        req_sync;      // core_clk
  logic        ready;
  logic        ack;
  logic        serve;
  logic [31:0] resp_rdata;    // core_clk, held while ack is high
  logic        resp_error;

  // FABRIC SIDE

  erm_sync u_ack_sync (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  erm_sync u_ready_sync (
    .clk (fab_clk),
    .d   (ready),
    .q   (ready_sync)
  );

  // request fields
  always_ff @(posedge fab_clk) begin
    if (start) begin
      req_addr <= addr;
      req_write <= write;
      req_wdata <= wdata;
    end
  end

  // A request dropped by the fabric reset can still be served within four core_clk
  // cycles. Its acknowledge has left ack_sync two fab_clk cycles after the reset
  // ends, and the slave cannot start again before the fourth cycle.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (done) begin
      req <= 1'b0;
    end
  end

  assign idle = ~fab_rst & ~req & ~ack_sync;
  assign core_ready = ready_sync;

  // finish on acknowledge, or with ERROR once the core reads not ready
  assign done = req & (ack_sync | ~ready_sync);
  assign error = ~ack_sync | resp_error;
  assign rdata = resp_rdata;

  // CORE SIDE

  // The core reset must not clear this synchronizer, because ready may only rise
  // after a low req has been seen through it.
  erm_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign serve = ready & req_sync & ~ack & ~core_rst;

  // ready level
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
    end else if (!core_up) begin
      ready <= 1'b0;
    end else if (!req_sync && !ack) begin
      ready <= 1'b1;
    end
  end

  // acknowledge
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // response register, not reset
  always_ff @(posedge core_clk) begin
    if (serve) begin
      resp_error <= acc_error;
      if (!req_write) begin
        resp_rdata <= acc_rdata;
      end
    end
  end

  assign acc_valid = serve;
  assign acc_addr = req_addr;
  assign acc_write = req_write;
  assign acc_wdata = req_wdata;

endmodule
