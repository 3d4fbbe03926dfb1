Clock tree 03
=============

Five trial runs of ``flow/cts.tcl`` on the placement of commit 5edb83c (the
L2 change, 50 ps placement setup margin), each in a scratch folder on four
or eight threads, decided the clock structure of commit 8805ea3. Latencies
are late rise arrivals at SS with placement parasitics, the SDC's derates,
and clock wires estimated on M5, read over every flop and SRAM clock pin of
``core_clk`` (clock gate pins aside).

=========================================== ========== ========= ========== =============
tree                                        latest ps  skew ps   hold cells  setup WNS ps
=========================================== ========== ========= ========== =============
own trunk, one tree for gates and flops     372        110       6,048       --
gate tap, branch buffers (BUFx4, 30 ps)     385        --        --          --
gate tap, branch buffers (BUFx8, 30 ps)     362        52        4,854       +20.7
as above, lane gates upsized to ICGx5       367        --        --          --
gate tap, 45 ps step, scan reorder, HB      356        66        386         +4.1
=========================================== ========== ========= ========== =============

Cause and fix
-------------

With the trunk alone, the tree builder put the ten clock gates on one small
tree and the free flops on another, both from the tap, and built each lane's
gated net below its gate. The lane flops then came 50 to 80 ps after the
free flops, and the SRAM clock pins up to 372 ps. The lane gates now take
the clock from a second tap beside the trunk tap, and branches that arrive
early get a buffer at their top.

The first balance runs overshot. A BUFx4 at the top of a large branch added
up to 60 ps, which moved the latest sink from 355 to 385 ps, and a BUFx8
still added 42 ps. The step is now 45 ps, about the delay of one BUFx8, so
that no branch is pushed past the latest sink. Upsizing the lane gates to
ICGx5 made the latest sink 5 ps later (more input load on the gate tap) and
was dropped.

Hold repair inserted 4,854 buffers with 52 ps of skew. Most were on shift
paths, because the chains were stitched by location before the tree and
cross between gated and free branches hundreds of times. The chains are now
ordered again after the tree, branch by branch (128 to 163 branches for each
core chain), and the kit's HB delay cells are offered to hold repair only.
Hold cells fell to 386.

What remains
------------

The latest sink is 356 ps, 351.6 ps from the pin, against the 350 ps limit.
The largest share is the trunk: 131 ps from the pin to the gate tap's
output, with the clock wire estimated at M5's 19 ohm/um. The trunk has a
double-width rule for M6 and M7, whose resistance is 12 ohm/um at single
width, so the routed and extracted figure decides. The insertion delay and
skew check of the routed database gives the figures that count.
