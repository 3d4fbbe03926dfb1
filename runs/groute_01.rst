Global route 01
===============

``make groute`` routed the database of Clock tree 01 globally on M2 to M7,
with the stock layer adjustment of 0.25, and timed it with global route
parasitics at the SS and FF corners. No timing repair ran after routing.
The stage took 342 s.

=============================== =========================================
figure                          value
=============================== =========================================
overflow                        0 on every layer
routing usage                   25% (M2 46%, M3 37%, M4 26%, M6 24%)
WNS at SS, setup                -30.1 ps
TNS at SS, setup                -1,480 ps
WNS, hold (worst corner)        -24.1 ps
=============================== =========================================

The setup WNS is within 5% of the 889 ps period. The worst paths are again
the L2 accumulate paths of ``erm_lane`` (lanes 0, 3 and 6, from ``l2_far``
or ``l2_near`` to ``l3_membrane``). The reset pin to ``evt_ready`` path
misses its bound by 13.2 ps. Hold was repaired on placement parasitics
only, and needs a round on routing parasitics.
