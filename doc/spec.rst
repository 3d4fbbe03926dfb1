Shunde-ERM specification
========================

Shunde-ERM is the event remapper and membrane accumulator of one neuron core
of the event-camera NPU. It receives DVS events from the event distributor,
applies each event's 3x3 kernel to the INT16 membranes of a 32 x 16 pixel tile
in every output channel, and sends a spike to the spike router for each
membrane that reaches its channel's threshold. Sixteen copies of the block
are placed on the NPU die. The block is one flat ASAP7 hard macro, top
``shunde_erm``, signed off at 889 ps (1.125 GHz) on ``core_clk``.

Register and port behaviour that a user or a testbench sees is given in the
Shunde-ERM interface document. This document gives the function, the
microarchitecture, the floorplan and the clocking, and derives the main
sizes and margins.

Function
--------

Event format
~~~~~~~~~~~~

An event is one 64-bit word on ``evt_data``.

======== ======= ===============================================
bits     field   meaning
======== ======= ===============================================
31:0     ts      timestamp, carried unchanged into every spike
43:32    x       sensor column, unsigned
55:44    y       sensor row, unsigned
56       pol     polarity, 1 is ON, 0 is OFF
63:57    --      ignored
======== ======= ===============================================

Tile, taps and weights
~~~~~~~~~~~~~~~~~~~~~~

The tile covers columns ``ox`` to ``ox+31`` and rows ``oy`` to ``oy+15``,
where the origin (``ox``, ``oy``) is a register. For an event at (x, y) and an
offset (dx, dy) with dx and dy in {-1, 0, 1}, the target pixel is

    u = x - ox + dx,   v = y - oy + dy

computed without wrap-around (14-bit signed). The target takes kernel tap
``k = 3(dy+1) + (dx+1)`` and, in channel c, weight entry ``9c + k``. Targets
with u outside 0..31 or v outside 0..15 are dropped. An event that has no
target in the tile is dropped whole and counted in ``DROP_COUNT``.

Membrane update
~~~~~~~~~~~~~~~

For each target (u, v) and each channel c < ``CHANNELS``, with weight w (INT8)
and membrane m (INT16):

1. ``m' = sat16(m + w)`` for an ON event, ``m' = sat16(m - w)`` for an OFF
   event, where sat16 clamps to -32768..32767.
2. If ``m' >= T[c]``, with the threshold ``T[c]`` taken as a signed 16-bit
   number, the membrane is set to 0 and a spike is emitted. Otherwise the
   membrane becomes ``m'``.

Updates of one membrane take effect in event order. Updates of different
membranes are independent, so the order in which they take effect is free.

Spike format
~~~~~~~~~~~~

======== ======= ===============================================
bits     field   meaning
======== ======= ===============================================
31:0     ts      timestamp of the event that caused the spike
43:32    x       ``(ox + u) mod 4096``
55:44    y       ``(oy + v) mod 4096``
58:56    c       output channel
63:59    --      zero
======== ======= ===============================================

Spikes of one membrane leave in event order. Spikes of different membranes
may leave in any order.

Throughput
~~~~~~~~~~

A target pixel with all its channels (one tap) is issued in one cycle, so an
event whose footprint lies inside the tile ideally takes 9 cycles. The
sustained workload (below) must average at most 12 cycles per event at
8 channels, or ``12 x CHANNELS / 8`` raw cycles at fewer channels.

Channel count
~~~~~~~~~~~~~

``CHANNELS`` in ``erm_pkg`` is 6, 7 or 8. Lanes and banks stay at eight in
every setting. The first synthesis counts the cells at each setting, and the
setting that comes nearest to the planned 48,000 placed cells is kept.
Placement adds about 1,800 cells to the 48,282, 47,474 and 46,523 cells
synthesized at 8, 7 and 6 channels (run record Cell counts by channel count), so
6 channels comes nearest, and
``CHANNELS`` is 6. Lanes and banks stay at eight. A tap then uses six of
the eight lanes, and the bank hash moves that set from pixel to pixel.

Units and data flow
-------------------

An event moves west to east through the units below.

============== ===================================================================== ===================================================================
unit           module                                                                contents
============== ===================================================================== ===================================================================
ingress        ``erm_ingress``                                                       west input registers, event queue control, event queue SRAM
remapper       ``erm_remapper``                                                      current event, tap walk, tile bounds, bank hash
weight file    ``erm_wfile``                                                         72 x INT8 storage, eight read ports, one write port
butterfly      ``erm_butterfly``, ``erm_bfly_node``                                  three stages of four 2x2 nodes
lane (x8)      ``erm_lane``                                                          read-modify-write pipeline, forwarding, lane spike queue, bank SRAM
merge          ``erm_merge``                                                         8-way round-robin, spike queue SRAM, east output register
AHB-Lite slave ``erm_ahb``                                                           fabric-side decode and response, ``fab_clk``
bridge         ``erm_bridge``                                                        request and acknowledge handshake between the clocks
registers      ``erm_regs``                                                          control, origin, thresholds, counters, status, bank sweep
wrappers       ``erm_sram_2p``, ``erm_clock_gate``, ``erm_sync``, ``erm_reset_sync`` macros, ICG cells, synchronizers
============== ===================================================================== ===================================================================

Ingress
~~~~~~~

The west port is a valid/ready stream. ``evt_ready`` comes from a register,
ANDed with the ``core_rst_n`` pin, so it is low in every cycle in which the
core reset is applied. An accepted event is held in an input register and
written into the event queue, a 128 x 64 two-port SRAM used as a circular
buffer. The remapper reads the queue through a prefetch register, so that a
new event is ready in the cycle after the last tap of the previous one when
that event has two or more taps. An event with one tap or none takes one or
two cycles, about 1.4 on average in a stream of such events.
The queue holds at least 128 events. The queue never reads an entry in the
cycle in which it is written.

Remapper
~~~~~~~~

The remapper takes the next event from the queue when ``CTRL.ENABLE`` is 1.
It computes the nine targets, marks those inside the tile, and walks the
marked taps column by column, dx outer and dy inner. The tap order is
therefore k = 0, 3, 6, 1, 4, 7, 2, 5, 8. One tap is offered per cycle, and
the remapper moves to the next tap once every channel's update of the current
tap has been accepted by the butterfly. An event with no marked tap
increments ``DROP_COUNT``.

Consecutive taps of one event lie in different rows, except for an event one
row outside the tile (y = oy-1 or y = oy+16), whose up to three taps lie in
one row and usually in one bank word.

Each update carries its bank (the butterfly destination), its word and slot,
its channel, its tap, the polarity and the timestamp.

Bank mapping
~~~~~~~~~~~~

The membrane of pixel (u, v) in channel c lives in

    bank = c XOR g(u, v),   word = {v[3:0], u[4:2]},   slot = u[1:0]

with the bank hash

    g(u, v) = u[2:0] XOR v[2:0].

For a fixed pixel, c -> c XOR g is a permutation, so every bank holds exactly
one channel of every pixel (512 membranes in 128 words of four). A tap sends
its channels to distinct banks. Because the permutation is an XOR with a
constant, the butterfly passes it without internal blocking (see
Butterfly). The hash moves the channels of neighbouring pixels to different
banks, which spreads the load over the lanes when ``CHANNELS`` is below 8.

Butterfly
~~~~~~~~~

The butterfly is a self-routing multistage network of log2(8) = 3 stages
of 2x2 elements, the routing network of Kishimoto and Okumura, "Cross-connect
method using Benes network", section 4.1, in which each element steers a
packet by one bit of the output address that it carries. Its internal
blocking is that of the banyan planes in "A Proposal of High Capacity
Switching Fabric for Tbps-level IP Router", section 2. Each
update enters at input c (its channel) and carries its bank number b as the
destination tag. Stage 1 pairs positions that differ in bit 2 and steers by
b[2], stage 2 pairs positions that differ in bit 1 and steers by b[1], and
stage 3 pairs positions that differ in bit 0 and steers by b[0]. After stage
s the position's steered bit equals the tag's, so after stage 3 the update
is at output b, which feeds lane b.

Two updates in one element that want the same output collide. The loser
stays at its input (back-pressure) instead of being misrouted or dropped. The permutation of one tap never collides: the two updates
meeting at a stage-s element agree on the bits already steered, so their
sources differ in exactly bit s, and with b = c XOR g so do their tags.
Collisions arise only when a lane holds back and updates of the next tap meet
held ones.

Each element output holds two entries. The ready that an output gives the
element behind it is a register ("at most one entry after this cycle"), so
no back-pressure path spans more than one stage. When both inputs of an
element want the same output in one cycle, the input that lost the last such
contest wins (round robin per output). The priority changes only on a
contest that is served, and input 0 wins the first contest after reset.
Stage 1 never sees a contest, because the remapper offers one tap at a time
and a tap's updates leave stage 1 on different outputs. Contests occur in
stages 2 and 3, where queued updates of an older tap meet the next tap. All updates of one membrane enter on
the same input and take the same path through queues that keep order, so
they reach the lane in issue order.

Lane
~~~~

Lane b owns bank b, a 128 x 64 two-port SRAM with four INT16 membranes to a
word (slot s in bits 16s+15:16s). The lane is a four-stage pipeline. An update
issued at cycle t reads the bank at t and writes it at the end of t+3.

===== ====== ====================================================================
stage cycle  work
===== ====== ====================================================================
L0    t      hazard check, bank read address to the SRAM, weight address registered in the weight file
L1    t+1    SRAM access and its wire, weight returned by the file, threshold selected; word, weight and threshold registered
L2    t+2    forwarding select, slot select, add or subtract with saturation
L3    t+3    threshold compare, reset to zero, slot merged into the word, word written, spike to the lane queue
===== ====== ====================================================================

The hazard unit is the word. L1 to L3 carry the whole word and L3 writes the
whole word (the SRAM write mask is tied to all ones).

* An update of the same word issued two or three cycles after another takes
  the word from the forwarding registers in L2, because its own SRAM read came
  before the other's write (distance 2) or met it on the same edge, where the
  SRAM returns an unknown word (distance 3). When both distances match, the
  younger (distance 2) wins.
* An update of the same word as the one in L1 (distance 1) is held in L0 for
  one cycle and then issues at distance 2.
* The match for L2 is computed one cycle earlier, in L1, against the word
  in L3 (distance 2) and the word in the first forwarding register
  (distance 3), and registered. This keeps the compare out of the two-cycle
  accumulate loop (L2 add, L3 compare and merge, back to L2). The word in L2
  needs no compare, because the distance-1 hold keeps it off the same word.
  For the same reason a match at both distances cannot occur, and the
  youngest-wins rule is kept only as the defined priority.

Each lane has a spike queue of eight entries. A lane admits an update at L0
only if its spike queue has room for every update in flight (queue entries
plus valid stages L1 to L3 plus the new one at most eight), so nothing stalls
after L0.

The lane's registers and its bank are clocked through an ``erm_clock_gate``,
enabled while an update is offered, any stage or forwarding register is
valid, the spike queue is not empty, or the bank sweep runs.

Weight file and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight file holds ``9 x CHANNELS`` signed 8-bit entries in flip-flops,
with one write port from ``erm_regs`` and eight read ports, one for each lane.
A read port registers its address at the end of L0 and returns the entry
during L1. The file's cells form one fenced region next to the lanes (see
Floorplan). Thresholds are ``CHANNELS`` 16-bit registers in ``erm_regs``,
selected by channel in L1.

Merge
~~~~~

The merge unit takes at most one spike a cycle from the lane queues, round
robin over the lanes with a non-empty queue, and writes it into the spike
queue, a 64 x 64 two-port SRAM used as a circular buffer. The queue feeds the
east output register through a prefetch register. ``spk_valid`` and
``spk_data`` come from that register. The spike queue also has its own clock
gate.

Registers and the fabric port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``erm_ahb`` decodes AHB-Lite transfers on ``fab_clk``. Transfers that are not
word-sized, not aligned or not mapped end at once with an ERROR response.
The others are passed to the core through ``erm_bridge`` and wait for the
core's acknowledge. ``erm_regs`` holds the registers in the core domain.
Configuration (origin, thresholds and weights) may be written only while
``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0; other such writes end with
ERROR and have no effect. This keeps weights and thresholds constant for
every update of an event.

With ``CTRL.ENABLE`` at 0, events are still accepted into the queue while it
has room, the event in the remapper finishes, and no new event starts.
``STATUS.BUSY`` is 1 while the remapper holds an event or any update or spike
is in the butterfly, a lane, a lane queue, the merge unit, the spike queue or
the east output register.

The event, drop and spike counters are 32-bit, wrap around, and are cleared
by the core reset.

Clocks and resets
-----------------

Clocks
~~~~~~

========== ======= ==================== =================================================
clock      period  uncertainty          source
========== ======= ==================== =================================================
core_clk   889 ps  27 ps setup, 8 hold  pin at the southwest corner
fab_clk    2000 ps 50 ps setup, 8 hold  pin on the south edge beside the AHB pins
========== ======= ==================== =================================================

The clocks are asynchronous to each other. In scan shift mode both run at
5 ns. All ten SRAMs have both clock pins on ``core_clk`` (through their
queue's or lane's clock gate).

Resets
~~~~~~

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each is sampled by a two-stage synchronizer (``erm_reset_sync``) in its own
domain, and every flip-flop of that domain uses the synchronized reset as a
synchronous reset. The weight file, the thresholds, the SRAM contents, the
bridge request fields and the core-side response register are not reset.

Core reset. The core reset clears the pipelines, the queue pointers, the
counters, the origin and ``CTRL`` (``ENABLE`` becomes 0). When it ends, the
bank sweep writes zero to every word of all eight banks in 128 cycles. The
core is ready when the sweep has ended. ``evt_ready`` is low in every cycle
in which ``core_rst_n`` is low, the first included, and until the sweep has
ended. ``spk_valid`` is ANDed with the pin in the same way and is low in every
cycle in which ``core_rst_n`` is low. A spike that the port withholds in those
cycles is lost with the rest of the core's state, because the synchronized
reset clears the merge unit. The fabric side is not reset.

Fabric reset. The fabric reset clears the AHB slave and the bridge's request.
The synchronized fabric reset acts from the second ``fab_clk`` edge after
``fab_rst_n`` falls and ends at the second edge after it rises (one edge later
after a metastable first sample). ``ahb_hreadyout`` and ``ahb_hresp`` are
ANDed with the pin and with the synchronized reset, so ``ahb_hreadyout`` is
low, with ``ahb_hresp`` low, in every cycle in which ``fab_rst_n`` is low or
the synchronized fabric reset is asserted. The cycle after the reset ends,
whose end is the third ``fab_clk`` edge after the rise of ``fab_rst_n`` (the
fourth after a metastable first sample), is the first cycle of an ERROR
response, with (``ahb_hreadyout``, ``ahb_hresp``) = (0,1).

* If ``ahb_hready`` is low in that cycle, a data phase of this slave was open
  when the reset came, and (1,1) follows and ends it with ERROR.
* If ``ahb_hready`` is high in that cycle, no data phase of this slave was
  open. The cycle answers nothing, and an address phase sampled at its end is
  served as any other. A transfer gets a full response of its own (wait
  states with OKAY, or the two-cycle ERROR while the core is not ready), and
  IDLE and BUSY get a zero-wait OKAY.

The slave samples every address phase (``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high at a rising edge) outside its own core access. After
its reset the fabric side starts no request until it sees the core's
acknowledge low. The core side is not reset.

Minimum lengths. Each reset must stay low for at least three cycles of its
own clock (2.67 ns for ``core_rst_n``, 6 ns for ``fab_rst_n``), so that its
synchronizer samples it low on at least one edge with margin for a
metastable first sample. Nothing else needs a longer reset: the core's
pipelines clear in one cycle of the synchronized reset, the bank sweep is
timed by a counter after the reset, and the handshakes below are cleared by
the other side's synchronizers whatever the reset's length.

Bridge
~~~~~~

The bridge is a four-phase handshake. The fabric side holds the address, the
write data and the direction in registers that are never reset, and then
raises ``req``. The core side serves a request when it sees ``req`` high
through its synchronizer and its ready level is high. It performs the access
in one cycle, loads the response (read data and error flag) into a register
that the core reset does not clear, and raises ``ack``. The fabric side sees
``ack`` through its synchronizer, takes the response, ends the AHB transfer
and drops ``req``. The core drops ``ack`` when it sees ``req`` low.

The core-side ready level is cleared by the core reset and stays low through
the sweep. It is set only after the core has seen ``req`` low through a
synchronizer that the core reset does not clear. The fabric side
synchronizes the ready level. While it reads low, an access to a core
register ends with ERROR and a pending request is dropped. A request that
meets a core reset may or may not have taken effect. The response register
changes only when a read is served, and a new read cannot be served before
the fabric has taken the previous response and dropped ``req``, so the
fabric never samples response bits that are changing.

The crossings are therefore:

========================= ============= =====================================
signal                    direction     scheme
========================= ============= =====================================
``req``                   fab to core   two-stage synchronizer
request address and data  fab to core   held while ``req`` is high
``ack``                   core to fab   two-stage synchronizer
``ready``                 core to fab   two-stage synchronizer
response data and error   core to fab   held while ``ack`` is high
``core_rst_n``            pin to core   reset synchronizer
``fab_rst_n``             pin to fab    reset synchronizer
========================= ============= =====================================

Modes
~~~~~

============ =========================================================
mode         conditions
============ =========================================================
``func``     ``scan_mode`` = 0, ``scan_en`` = 0, clocks as above
``shift``    ``scan_mode`` = 1, both clocks at 5 ns, ``scan_en`` timed
============ =========================================================

Scan is full scan with synchronous reset. There are eight ``core_clk`` chains
and one ``fab_clk`` chain (``scan_in[8:0]``, ``scan_out[8:0]``); chain 8 is
the ``fab_clk`` one. The clock gates take ``scan_mode`` as their test enable.
Chains are stitched after placement. No chain ends on a synchronizer's first
stage.

Sustained workload
------------------

The workload run of the testbench measures throughput and gives the activity
for power. It models a moving edge in front of the sensor and the edges of
the neighbouring tiles. Events come in bursts of 4 to 32 events around a
cursor that moves by a random walk of one or two pixels between bursts,
with each event within two pixels of the cursor; the cursor stays two pixels
inside the tile, so that these events all land on the tile. Apart from the
walk, 15 events in 100 lie on the one-pixel halo ring around the tile, so
that about 15% of the events have targets on the tile border only, and 1 in
100 lie on the ring two pixels out and have no target; each takes a uniform
position on its ring. (A walk over the tile and its halo alone drifts only
about 20 pixels in 4,000 events and put 5 to 10% of the events on the halo.)
The other runs of the testbench keep that walk over the tile and its halo
as background traffic. Polarity is ON or OFF with equal probability. Weights are random
INT8 values and thresholds lie between 64 and 512, so that a membrane spikes
after a few tens of updates. The distributor offers an event in every cycle
(``evt_valid`` stays high), and the spike router is ready in about 90% of
the cycles.

The figure is the number of ``core_clk`` cycles from the first accepted event
until ``STATUS`` reads not busy with an empty queue after the last one,
divided by the number of events. The bench prints it as
``FIGURE cycles_per_event N`` with ``FIGURE channels N``.

Floorplan
---------

Size
~~~~

The core is a 3:2 rectangle sized from the placed netlist at 54% starting
utilization (standard cells, taps and macros over the core area). The ten
macros take 9 x (8.36 x 33.6) + 8.36 x 28.0 = 2,762 um2. At 48,000 cells of
about 0.12 um2 the cells take about 5,800 um2, so the core is about
(2,762 + 5,800) / 0.54 = 15,900 um2, or 154 x 103 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the netlist of 47,745 synthesized cells (9,314 um2
with the macros). With 3,540 taps it fills 54.1% of the outline below, which
is fixed from now on.

========= ================= ===========
outline   width x height     area
========= ================= ===========
die       168.480 x 112.320  18,924 um2
core      162.000 x 108.000  17,496 um2
========= ================= ===========

The core and the die are both exactly 3:2, so the core lies 3.24 um inside
the die on the west and east and 2.16 um on the south and north. Its
height is a whole number of rows and its width a whole number of sites.
Macros are moved by less than one M4 pitch, up or down, so that their pins
sit on the M4 tracks. A later RTL change needs a reason from a report, a
review or a failing test.

Placement
~~~~~~~~~

* West strip: the ingress registers and the event queue macro flush with the
  west edge, mirrored so that its pins face east.
* West centre: the remapper and butterfly stage 1.
* Centre: the weight file in a fenced region, butterfly stages 2 and 3 on its
  west side, lanes around it.
* Banks: two rows of four, flush with the north and south core edges in the
  middle and east, mirrored in pairs so that each pair's pin edges face a
  shared channel where the two lanes' registers sit.
* East strip: the merge unit and the spike queue macro flush with the east
  edge, pins facing west, spike registers at the east pins.
* Southwest: the AHB slave, bridge and registers, beside the south pins and
  the clock pin.

The weight file's cells (storage and read ports) must lie in one region whose
placed bounding box holds at most twice their own cell area, as reported from
the routed database.

Pins
~~~~

================= ======================================================== ===========================================
interface         pins                                                     edge
================= ======================================================== ===========================================
event ingress     ``evt_valid``, ``evt_ready``, ``evt_data``               west, middle
spike egress      ``spk_valid``, ``spk_ready``, ``spk_data``               east, middle
AHB-Lite          ``ahb_*``                                                south, west half
clocks and resets ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n`` south, ``core_clk`` at the southwest corner
scan              ``scan_*``                                               south, between AHB and the clock pin
================= ======================================================== ===========================================

Along each edge the pins keep a written order, which is the one given to the
distributor, the spike router and the fabric. On the west and east edges it
runs from south to north: valid, ready, then data bit 0 to 63. On the south
edge it runs from west to east: ``core_clk``, ``core_rst_n``, ``fab_clk``,
``fab_rst_n``, ``scan_mode``, ``scan_en``, the pairs ``scan_in[i]`` and
``scan_out[i]`` for i = 0 to 8, the AHB control pins (``hsel``, ``htrans``,
``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hready``, ``hreadyout``,
``hresp``), ``ahb_haddr`` bit 0 to 11, and the pairs ``ahb_hwdata[i]`` and
``ahb_hrdata[i]`` for i = 0 to 31.

Signals route on M2 to M7. M8 and M9 belong to the NPU grid.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, so a port
path has the period less the outside delay, the uncertainty and the local
wire and buffer.

============== ======== ============================= =========================
interface      outside  inside, at 889 ps less 27 ps   inside path
============== ======== ============================= =========================
event ingress  490 ps   372 ps                        pin to input register, ready register to pin
spike egress   400 ps   462 ps                        output register to pin, pin to ready logic
AHB-Lite       800 ps   1,150 ps at 2 ns less 50 ps    pin to address register, hrdata register to pin
============== ======== ============================= =========================

The lane's bank read path is the SRAM clock-to-output, 218 ps in the typical
view plus the 10% derate (240 ps), then the wire to the L1 register, against
889 - 27 - 50 = 812 ps. Its margin of about 500 ps at SS is left as it is,
since the macro model is typical only. The L2 and L3 stages each hold one
half of the accumulate loop (a 16-bit add with saturation, then a signed
compare and the word merge), which must close in one period each.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, and the banks and most flops lie
toward the north and east. The tree is built in six parts.

* Trunk. A BUFx24 root buffer at the ``core_clk`` pin drives the trunk net to
  a BUFx24 tap near the centre of the core, and repair adds one repeater on
  it. The trunk and the gate tap's net have a rule of triple width (96 nm)
  on M6 and M7 and are planned there. The detailed router spaces the rule
  at the technology's 72 nm for wide wires; the global router counts it at
  64 nm, two tracks, since three made it fail. The ECO and slew stages,
  which keep the wires of the nets they do not change, route the rule's
  nets again all the same: the detailed router reads a kept wire at its
  layer's default width, and spaced a new wire 64 nm from a kept trunk wire
  in Grade 03 and Route 11. Release 1.0 drew them at double width and spacing
  (64 nm), which the kit's width rules M6.W.3 and M7.W.3 forbid. Before commit 0463c08 the rule
  was written in a form the tool rejected with a warning, so no routed run
  up to Route 07 had it, and the global router put the trunk on M4 and M5
  (Route 03, Route 04), which the README lists as open.
* Gate tap. A second BUFx24 drives the clock pins of the eight lane clock
  gates, so that a gated branch does not add the gate and its own tree below
  a level of the shared tree. The tree builder moves each gate to the root of
  its tree, and the gate tap is then placed at the centre of the eight gates.
* Tree. The tree builder grows one tree from the tap for the free flops and
  the two queue gates, one below each lane gate, and one for ``fab_clk``, with
  leaf clusters of at most 12 sinks within 20 um and BUFx12f leaf buffers.
  Every gated net is named to it.
* SRAM branches. SRAM clock pins are taken off before the tree is built. Each
  SRAM then gets a branch of two BUFx12f buffers. For a bank, the branch
  starts on the net that feeds the branch buffer above the leaf nearest to
  the pins, so the SRAM sits at the depth of that leaf's flops and has no
  planned offset. The first buffer stands beside that branch buffer and
  drives the long wire, and the second stands at the macro edge and drives
  the pins. A queue's branch starts at its gate. Hung directly on a leaf
  with its flops, an SRAM made that leaf miss the clock slew limit and came
  last in the tree (Route 03).
* Tree buffers. After the tree builder, a tree buffer moves to the centre of
  the loads it drives when that shortens its input and output wires by more
  than 5 um of half-perimeter and the centre is clear of macros.
* Balance. The tree is walked from the taps down at SS. A branch whose sinks
  all arrive more than 45 ps (about one buffer) before the latest sink gets a
  buffer at its top, round by round, until none is left that early. A sink
  that hangs on a branch net beside the buffers below it, and so skips a
  level, gets a buffer of its own when it is that early.

Insertion delay must be at most 350 ps and skew at most 80 ps, measured over
every flop and SRAM clock pin. Insertion delay counts from the ``core_clk``
pin. The driving cell's own delay ahead of the pin belongs to the NPU clock
spine and is not counted. A clock gate's clock pin is a cell of the tree, not
a sink, and its enable is timed by the clock gating check, so it is reported
apart and left out of the skew.

After the tree the scan chains are ordered again. Each chain keeps its flops,
and takes them leaf branch by leaf branch, so that neighbours in a chain share
a leaf buffer and few shift paths need hold buffers.

SRAM hold
~~~~~~~~~

The macros need 50 ps of hold on every input at every corner. At FF, 50 ps
plus 8 ps of uncertainty against about 32 ps of clock-to-output leaves about
26 ps to make up with one to three delay cells on each of the 80 timed inputs
of a macro (7 + 7 address, 64 data, 2 enables; the mask is tied), about
2,000 cells for ten macros. They stand at the macro pin edges, so the bank
channels leave room for them, and they count within the planned size.

Power grid
~~~~~~~~~~

M1 rails, M5 straps over the macros to their M4 supply pins, and M6 and M7
straps. The M7 straps are the block's supply pins, on which the NPU grid
lands. Static IR drop must stay within 3% on each rail at the workload's
power, counting 1.5 mW per SRAM macro.

Vt
~~

LVT is the base flavour for flops, clock cells and logic. SLVT is used only
where timing repair needs it, at most 28% of cells.

Speed grade 1250
----------------

The same block is built a second time as ``shunde_erm_1250``, with
``core_clk`` at 800 ps (1.25 GHz). RTL, channel count, outline, pin order,
macro placement, power grid and clock structure are those of the 1.125 GHz
grade, and so are the limits but the period and the SRAM power, which
scales with the clock to 1.67 mW for each macro. ``make GRADE=1250`` builds
the grade in ``build/shunde_erm_1250``. Both grades read their clock
periods from their locked limits, so the constraints, the synthesis target
and the bench period of a grade cannot drift apart.

Budgets
~~~~~~~

At 800 ps a register-to-register path inside a lane or unit has 773 ps
before OCV. A path between lanes through the merge unit also loses the
skew and the clock OCV between far lanes, about 59 ps on the release tree,
so it has about 714 ps. The bank read leaves about 480 ps after the SRAM
clock-to-output and its derate. The port budgets are absolute and leave
283 ps inside for event ingress and 373 ps for spike egress. The AHB-Lite
port and scan shift keep their clocks.

Crossing bounds are two periods of the capturing clock less the 80 ps skew
limit, because a bridge field or a reset is used two edges after its
request, acknowledge or pin reaches the first synchronizer stage. For a
reset, this bound covers the pin's path to its synchronizer only. The pin's
path through its gate to a port (``core_rst_n`` to ``evt_ready`` and
``spk_valid``, ``fab_rst_n`` to ``ahb_hreadyout`` and ``ahb_hresp``) is
bounded by one period of the port's clock less the port's output delay
(399 ps to ``evt_ready`` at 889 ps, 310 ps at 800 ps). The bound takes no
credit for the clock latency at the registers, which the port budget would
allow.

============================ ============ ============
crossing                     1.125 GHz    1.25 GHz
============================ ============ ============
into ``core_clk``, func       1,698 ps     1,520 ps
into ``fab_clk``, func       3,920 ps     3,920 ps
any, shift                   9,920 ps     9,920 ps
============================ ============ ============

Path classes at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

We timed the final database of the 1.125 GHz release run (Route 10) with
the grade's constraints at SS, on the flow's own extraction. It misses by
65.6 ps, with 497 failing endpoints and -13.7 ns of total negative slack.
Every path that had less than about 90 ps of margin at 889 ps fails, so
the classes below are the ones the grade must close.

==================================== ========= ========= =====================================
class                                worst     endpoints worst path
==================================== ========= ========= =====================================
lanes through the merge unit (R8)    -65.6 ps  12        lane 4 queue count to lane 7 queue count
butterfly stages                     -55.8 ps  112       stage 3 node 3 output register
remapper and ingress                 -54.2 ps  122       offer hash to the event register
accumulate loop, L2 to L3            -53.0 ps  108       L2 slot to L3 membrane
spike egress port                    -48.7 ps  123       ``spk_ready`` to ``spk_data``
event and spike counters             -45.1 ps  12        remapper count to the drop counter
weight file registered read          -14.8 ps  8         butterfly output to the tap register
accumulate loop, L3 forwarding       +17.1 ps  0         L3 membrane to the L2 forward register
bank read                            +407.0 ps 0         SRAM output to the L2 read register
==================================== ========= ========= =====================================

The lane-to-lane path has 770 ps of data in 16 cells with little wire, and
lane 4 is clocked 59 ps later than lane 7. Useful skew cannot serve it,
because the same logic runs from every lane to every other and back.

Means
~~~~~

The means are taken in this order, and each is judged at placement, at the
clock tree or at global route from the path reports before a run goes on to
detailed routing.

* Synthesis and repair at 800 ps. The grade is synthesized with the ABC
  target at 800 ps, and every repair step works to the grade's period.
* SLVT by slack. Timing repair may swap a cell to SLVT only while its path
  misses the repair margin, and it tries the swap before a larger size.
  Clock cells stay LVT, since the tree is built first and repair leaves
  clock nets alone, and hold delay cells are LVT only. An SLVT cell is 15 to
  17% faster at SS and leaks about ten times as much (an AND2x2 at TT leaks
  1.7 nW in LVT and 17.1 nW in SLVT), so 1,000 swaps add about 15 uW and
  the 28% ceiling of about 14,300 cells would add about 0.2 mW against
  1.36 mW of leakage in Route 10. A swap speeds the path's early side too,
  so hold repair at FF runs after it.
* Sizing, by the same repair steps.
* Placement. Each lane's L1 to L3 registers stay beside their bank channel,
  as the floorplan already keeps them, and the merge unit sits between the
  lane channels on the east side.
* Useful skew only inside the 80 ps skew limit, and never on the paths
  between lanes, which run both ways.
* RTL only where a timing report shows that none of the above reaches. The
  prepared change for R8 registers the merge unit's grant before it pops a
  lane, so that no path runs from a lane through the arbiter to another lane
  in one cycle. It costs one cycle of spike latency and changes neither
  fixed latency. Any RTL change goes into both grades.
