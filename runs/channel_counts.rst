Cell counts by channel count
============================

``make channel-counts`` synthesizes scratch copies of the RTL with the
``CHANNELS`` line of ``erm_pkg`` set to 8, 7 and 6, with the same script and
settings as the main synthesis. Logic cells are the synthesized cells less
buffers, tie cells and macros. The run took 125 s.

========= ============ ======= ======== ============= ===============
channels  logic cells  flops   buffers  synth cells   cell area um2
========= ============ ======= ======== ============= ===============
8         47,387       10,720  870      48,282        6,697.8
7         46,579       10,623  870      47,474        6,590.2
6         45,628       10,526  870      46,523        6,477.2
========= ============ ======= ======== ============= ===============

Only the weight file and the thresholds shrink with the channel count, since
lanes and banks stay at eight, so a channel is worth about 900 cells. At
8 channels placement added about 1,800 cells (Placement 01: 50,049 placed
cells from 48,282 synthesized), and the clock tree and hold repair about
4,800 more. Every setting therefore ends above the planned 48,000 placed
cells, and 6 channels comes nearest, at about 48,250 placed cells before
the clock tree.

``CHANNELS`` is therefore set to 6. The workload run of the bench at
6 channels gives 8.284 raw cycles per event, which is 11.05 scaled to eight
channels, within the limit of 12. The margin rests on the halo events of
the workload. A stream of events that lie wholly inside the tile takes
9 raw cycles per event, exactly the limit of 9.0 at 6 channels, so it has
no margin left. At 8 channels the same run gives 8.275 cycles per event.

=========== ======================== ====================
channels    raw cycles per event     scaled to 8 channels
=========== ======================== ====================
8           8.275                    8.28
6           8.284                    11.05
=========== ======================== ====================
