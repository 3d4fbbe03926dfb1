Trunk 01
========

A probe of the clock trunk's width on Route 10's slew-stage database, on
twelve threads, outside make, in a checkout of commit 033ce31 with the
partial-reroute procedures of the current ``flow/common.tcl``. The script
set the width of the ``clock_trunk`` rule on M6 and M7 from 64 nm to 96 nm
in the database, took up the wires of the 28 nets that carry a non-default
rule (the trunk, the gate tap's net, the long-wire buffer's net and the
tree's upper levels) and of the 42 nets with a wire cut on a pin, and routed
them again. The final stage, extraction and the GDS followed as in the flow,
and then the command's DRC alone.

A first try without the cut nets stopped in the router's first pass on
DRT-1231 (``u_wfile.entry[28][6]`` SE), the failure explained in ECO 01.

================================ ==================== ====================
figure                           Route 10 (64 nm)     96 nm probe
================================ ==================== ====================
router passes                    --                   6 (564, 90, 32, 1,
                                                      1, 0 markers)
DRC, default window draw         pass                 pass
DRC, ``--seed 2``                4 of M6.W.3          pass
DRC, ``--seed 3``                10 of M6.W.3         pass
================================ ==================== ====================

With 96 nm, three times the minimum width, the router drew the rule's nets
clean, and the two window draws that had found M6.W.3 on the release
database find none. Timing, the clock check and the rest of sign-off were
not run on this database, and the probe is not the flow: ``flow/cts.tcl``
still creates the rule at 64 nm.
