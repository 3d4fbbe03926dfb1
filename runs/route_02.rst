Clock tree and global route 02
==============================

``make groute`` ran the clock tree and global routing on the database of
Placement 02 (commit 3d666b4, ``CHANNELS`` = 6), on eight threads, with the
constraints of that commit. The clock tree took 213 s and global routing
366 s.

============================================ ====================
figure                                       value
============================================ ====================
setup WNS at SS after the tree               +1.2 ps
hold WNS after the tree                      -1.8 ps
hold buffers                                 4,684
core_clk latency at SS (with derates)        258 to 438 ps
setup WNS at SS at global route              -55.0 ps
setup TNS at SS at global route              -1,393 ps
hold WNS at global route                     -23.6 ps
overflow                                     0 on every layer
routing usage                                24.2%
============================================ ====================

The latency comes from ``report_clock_latency`` on the tree's database with
placement parasitics and the SDC's 5% derates, so the early and late
figures differ by up to 10% of the latency. The latest sink is a flop of
the spike queue of lane 2 (438 ps) and the earliest an L3 register of
lane 5 (258 ps). The spread of 180 ps and the longest insertion delay are
well over the 80 ps and 350 ps targets. The tree builder grows each lane's
gated net below its clock gate and balances it against the ungated
registers only coarsely, and the trunk from the southwest pin is not
built by hand yet. Clock tree 01 gave 264 to 348 ps by another
measurement, so the two records are not comparable on this line.

At global route the worst setup path runs from ``u_lane[7].l2_near``
through the 64-bit forward select, the slot select and the saturating add
to ``l3_membrane``. The register-to-register L2 stage is the accumulate
loop of the specification, so the next step is to shorten it in the RTL
(select the forwarded slot in L1) rather than to lean on repair. No timing
repair ran after routing, and hold was repaired on placement parasitics
only.

Compared with the 8-channel run (Global route 01), the setup WNS at global
route is 25 ps worse although placement was 7 ps better. The two runs
differ in placement, and the worst paths of both are in the same L2 stage,
whose margin depends on how the gated lane trees come out.
