ECO 01
======

Trials of the partial reroute in the ECO and slew stages, on copies of
Route 10's databases (the 1.125 GHz grade), on four threads, outside make.
The ECO stage is that of commit 6131526 and the slew stage that of commit
06cc7f6 (before its change test moved into ``flow/common.tcl``). The VT
swap ran between them as in the flow.

Causes
------

An earlier attempt that kept the routed wires met 733,467 markers a third
of the way through the router's first pass. The ECO stage then extracted
the routed database in the routing session, and extraction rewrites the
wire of every net. Decoding every wire of Route 10's detailed-route
database before and after ``extract_parasitics`` in one session:

================= ========== ==========
wire opcode       as routed  extracted
================= ========== ==========
PATH              1,228,734  51,802
RECT (patches)    98,024     0
JUNCTION          0          94,598
ITERM             0          200,037
================= ========== ==========

The router's own checker (``drt::check_drc``) on a 20 x 20 um window at
(60, 40) um found 1 marker as saved and 37,890 after extraction, most of
them shorts of M2 signal wires to the rails::

  violation type: Short
      srcs: net:u_regs.g115 net:VDD
      bbox = (60.0840, 40.2210) - (60.1020, 40.2390) on Layer M2

The ECO stage now extracts in a session of its own that is not saved.

Route 08's slew stage stopped in the first pass on DRT-1231 (``u_lane[5].
l1_word[6]$_DFF_P_/SI`` has no access point). The kept wire of that pin's
net reached the pin in two pieces cut at x = 83.790 um, a tile edge of the
router (147 gcells of 0.570 um), and the cut end was saved with zero
extension. The router reads such an end as a connection to the pin under
it, so the tile east of the cut took the pin, and the pin's access points
(83.709, 83.745 and 83.781 um) all lie west of it. Route 10's detailed-route
database holds 37 such ends on pins of their own nets. Both stages now
route such nets again, and the Route 08 slew script with those nets added
passed its first pass without the error (stopped in its second pass, since
it only tested the cause).

Results
-------

====================== =========================== ===========================
figure                 Route 10, full reroutes     partial reroutes
====================== =========================== ===========================
ECO nets routed again  every signal net (51,828)   310 (37 for a cut on a pin)
ECO router passes      9, first 25,644 markers     6, first 1,177 markers
ECO router CPU         11 h 54 min                 3 h 56 min
slew nets routed again every signal net            156 (31 for a cut on a pin)
slew router passes     9, first 25,420 markers     5, first 1,205 markers
slew router CPU        12 h 25 min                 4 h 00 min
pins over 256 ps       162                         9
setup / hold at the    +23.4 / +9.3 ps             +16.3 / +8.3 ps
end, our extraction
====================== =========================== ===========================

Every route ended with 0 violations and ``design_is_routed`` held. The
router's first two passes still visit every tile of the die, so each stage
took about as long on four threads (82 and 79 minutes) as the full reroute
on twelve. Setup ends 7.1 ps lower, because the full reroute had redrawn the
worst path (lane 4's queue count through the merge unit), which the partial
one leaves as the detailed route drew it. The final stage, the views and
sign-off were not run on these databases.
