Grade 02
========

The 1.25 GHz grade carried on from Grade 01's clock tree database, with the
stage scripts run one by one outside make, on eight threads, in a clone
that followed the commits below. The global-route stage is that of commit
9b90e69, which repairs setup and hold a second time once the incremental
route has finished. The detailed route is unchanged. The ECO stage is that
of commit 6131526, which routes again only the nets it changes.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
global route        1,365 s   first round as in Grade 01 (-46.5 / +10.0 ps after it);
                              second round: 4 cells resized (3 to SLVT), 1 pin swap,
                              no hold buffer; +15.2 / +10.0 ps, TNS 0
detailed route      5,061 s   router time; 0 violations after 9 passes (25,519, 4,838, 3,881, 391,
                              110, 12, 5, 5, 0); 10 h 14 min of CPU
=================== ========= ===========================================================

The detailed route shared the machine with other runs, so its time is not
a reference.

Path classes after detailed route
---------------------------------

Our extraction of the detailed-route database, in a session that was not
saved, timed at 800 ps: setup +25.5 ps at SS, hold +5.3 ps (worst of SS
and FF), TNS 0, before any ECO.

==================================== ================ ================ ================
class                                Route 10 at 800  Grade 01 groute  Grade 02 droute
==================================== ================ ================ ================
lanes through the merge unit (R8)    -65.6 ps         +30.9 ps         +35.0 ps
butterfly stages                     -55.8 ps         +56.2 ps         +42.4 ps
remapper and ingress                 -54.2 ps         +35.4 ps         +54.0 ps
accumulate loop, L2 to L3            -53.0 ps         +32.4 ps         +28.7 ps
spike egress port                    -48.7 ps         -40.1 ps         +48.4 ps
event and spike counters             -45.1 ps         +37.5 ps         +38.6 ps
weight file registered read          -14.8 ps         +35.6 ps         +25.5 ps
==================================== ================ ================ ================

The worst path now runs from the butterfly's last stage through lane 7's
weight request to the weight file's tap register, with a hold cell of
86.5 ps on the butterfly output. The lane class keeps +35.0 ps on the
routed database, so the RTL stays as released (R8).

The 1.125 GHz grade
-------------------

The second round of repair was run on Route 10's clock tree database with
the constraints of commit 9b90e69 (the derived crossing bounds), on three
threads. The global-route stage ended at +15.9 / +10.1 ps, as in Route 10,
and its second round found nothing to repair.
