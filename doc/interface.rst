Shunde-ERM interface
====================

This document gives what is seen at the ports and registers of
``shunde_erm``. Function, microarchitecture and timing are in the Shunde-ERM
specification.

Ports
-----

=============== ===== ====== ========= ==================================================
port            dir   width  clock     meaning
=============== ===== ====== ========= ==================================================
core_clk        in    1      --        core clock, 889 ps
core_rst_n      in    1      async     core reset, active low
fab_clk         in    1      --        fabric clock, 2 ns
fab_rst_n       in    1      async     fabric reset, active low
evt_valid       in    1      core_clk  event offered
evt_ready       out   1      core_clk  event accepted when both are high
evt_data        in    64     core_clk  event word
spk_valid       out   1      core_clk  spike offered
spk_ready       in    1      core_clk  spike accepted when both are high
spk_data        out   64     core_clk  spike word
ahb_hsel        in    1      fab_clk   slave select
ahb_haddr       in    12     fab_clk   byte address
ahb_htrans      in    2      fab_clk   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in    1      fab_clk   1 for a write
ahb_hsize       in    3      fab_clk   must be 2 (word)
ahb_hburst      in    3      fab_clk   ignored
ahb_hprot       in    4      fab_clk   ignored
ahb_hwdata      in    32     fab_clk   write data
ahb_hready      in    1      fab_clk   bus ready
ahb_hreadyout   out   1      fab_clk   slave ready
ahb_hresp       out   1      fab_clk   0 OKAY, 1 ERROR
ahb_hrdata      out   32     fab_clk   read data
scan_en         in    1      both      scan shift enable
scan_mode       in    1      static    1 in scan test
scan_in         in    9      both      chain inputs; 0 to 7 core_clk, 8 fab_clk
scan_out        out   9      both      chain outputs
=============== ===== ====== ========= ==================================================

``scan_mode`` and ``scan_en`` must be 0 in functional operation.

Streams
~~~~~~~

Both streams transfer a word at each rising ``core_clk`` edge at which valid
and ready are both high. A sender keeps valid high and the word unchanged
until the transfer. ``evt_ready`` may be high before ``evt_valid`` and may
fall without a transfer. The block keeps ``spk_valid`` high and ``spk_data``
unchanged until the transfer, except while ``core_rst_n`` is low (see
Resets). The event and spike formats are given in the specification.

AHB-Lite
~~~~~~~~

The slave samples an address phase at every rising ``fab_clk`` edge with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high, outside its own
core access. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst``
and ``ahb_hprot`` are ignored, so bursts are served beat by beat.

================================================ =========================================
transfer                                         response
================================================ =========================================
``ahb_hsize`` not 2, or ``ahb_haddr[1:0]`` not 0 ERROR, no access
address not in the register map                   ERROR, no access
core not ready (reset or sweep)                   ERROR, no access
configuration write with ENABLE or BUSY set       ERROR, no effect
any other read or write                           OKAY after wait states
================================================ =========================================

An ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high. An access to a core register inserts wait states until
the core's acknowledge has crossed back, typically 6 to 8 ``fab_clk``
cycles.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read as
zero and are ignored on writes.

======== ================ ====== =========== =====================================================
address  name             access reset       fields
======== ================ ====== =========== =====================================================
0x000    ID               RO     --          ``0x45524D00 + CHANNELS``
0x004    CTRL             RW     0           [0] ENABLE
0x008    STATUS           RO     --          [0] BUSY, [1] QUEUED (an accepted event not yet taken by the remapper, input and prefetch registers included)
0x00C    ORIGIN           RWC    0           [11:0] ox, [27:16] oy
0x010    EVENT_COUNT      RO     0           events accepted at the west port
0x014    DROP_COUNT       RO     0           events with no target in the tile
0x018    SPIKE_COUNT      RO     0           spikes sent at the east port
0x040+4c THRESHOLD[c]     RWC    not reset   [15:0] signed threshold of channel c, c < CHANNELS
0x100+4i WEIGHT[i]        WC     not reset   [7:0] signed weight i = 9c + k, i < 9 x CHANNELS
======== ================ ====== =========== =====================================================

RO registers ignore writes, which end with OKAY. RWC and WC registers are
configuration: a write takes effect and ends with OKAY only while
``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0, and otherwise ends with ERROR
and no effect. WEIGHT reads return zero, because the weight file has no read
port to spare; software keeps its own copy. Addresses of thresholds and
weights beyond ``CHANNELS`` are not mapped.

Cases where requests meet
-------------------------

=========================================================== ==========================================================
case                                                        outcome
=========================================================== ==========================================================
weight or threshold write while lanes read them              cannot occur: the write ends with ERROR unless the core is disabled and idle
ENABLE cleared during an event                               the event's remaining taps are issued, no new event starts
counter read while it counts                                 the value at the core cycle in which the read is served; all 32 bits from that one cycle
spikes from several lanes in one cycle                       all are kept; the order between different membranes is free
several updates of one membrane in flight                    applied in event order
spike queue full                                             lanes stop admitting updates, back-pressure reaches the remapper and then ``evt_ready``
access that meets a core reset                               may or may not take effect; the bus never hangs; the response is OKAY or ERROR
read response when a core reset meets it                      the returned word is either the value read or an ERROR response, never a mix
access that meets a fabric reset                             may or may not take effect in the core; the data phase ends with ERROR
first access after a reset ends                              served normally once the core is ready, or answered ERROR while it is not
=========================================================== ==========================================================

Resets
------

============== ========================================================================================================
reset           effect
============== ========================================================================================================
core_rst_n      core pipelines, queues, counters, CTRL and ORIGIN cleared; then a 128-cycle sweep zeroes every membrane.
                ``evt_ready`` is low while ``core_rst_n`` is low and until the sweep has ended. ``spk_valid`` is low in
                every cycle in which ``core_rst_n`` is low, and a spike held back in those cycles is lost. Weights and
                thresholds keep their values.
                The AHB side answers ERROR to core-register accesses until it sees the core ready again.
fab_rst_n       AHB slave and bridge request cleared. ``ahb_hreadyout`` is low, with ``ahb_hresp`` low, in every cycle in
                which ``fab_rst_n`` is low or the synchronized fabric reset is asserted. The synchronized reset acts from the
                second ``fab_clk`` edge after ``fab_rst_n`` falls and ends at the second edge after it rises (one edge later
                after a metastable first sample). The next cycle, which ends at the third edge after the rise (the fourth
                after a metastable first sample), is the first cycle of an ERROR response, with (``ahb_hreadyout``,
                ``ahb_hresp``) = (0,1). If ``ahb_hready`` is low in that cycle, a data phase of this slave was open when the
                reset came, and (1,1) follows and ends it with ERROR. If ``ahb_hready`` is high, no data phase of this slave
                was open, the cycle answers nothing, and an address phase sampled at its end is served as any other. The
                core keeps running.
============== ========================================================================================================

Each reset must be low for at least three cycles of its own clock: 2.67 ns
for ``core_rst_n`` and 6 ns for ``fab_rst_n``. The resets may be applied in
any order and overlap. At power-up both clocks run and both resets are low
before either reset is released.
