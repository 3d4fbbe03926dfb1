Grade 01
========

The first run of the 1.25 GHz grade. ``make groute GRADE=1250`` on eight
threads, from an empty build folder, in a fresh clone of commit 0a1b969,
05:25 to 05:54. The RTL and the flow are those of release 1.0, and only the
period differs. It was stopped at global route, as planned, to judge the
grade there.

=================== ========= ===========================================================
stage               time      result
=================== ========= ===========================================================
synthesis           57 s      the same netlist as release 1.0, byte for byte: the ABC
                              target of 800 ps changes nothing
placement           395 s     WNS -62.8 ps before repair, +49.5 ps after (148 cells to
                              SLVT, 54 upsized, 40 buffers, 5 clones)
clock tree          371 s     +15.7 ps after setup repair, then 368 hold cells; -7.0 /
                              +10.0 ps at the end, TNS -94.1 ps, all on ``spk_ready``
global route        1,228 s   no overflow; -60.1 / -2.4 ps before repair; 32 buffers,
                              108 resized (90 to SLVT), 33 hold buffers; -46.5 / +10.0 ps
                              at the end, TNS -1,631 ps
=================== ========= ===========================================================

Cause
-----

Within the global-route stage, setup repair reached its margin (+15.3 ps),
and the hold repair that follows inserted 33 delay cells. One of them,
``hold8787`` (HB4xp67), went onto the net of ``spk_ready`` ahead of its
input buffer, where it feeds every load of the port. Its new net had no
global route until the stage's incremental route ended, so the repair saw
it as free. Routed, the cell costs 93.3 ps at SS, and every path from
``spk_ready`` to the 64 prefetch and output data registers failed::

  spk_ready (in)                      683.6
  hold8787/Y (HB4xp67_ASAP7_75t_L)     93.3   776.9
  input117/Y (BUFx2_ASAP7_75t_L)       38.4   815.3
  ...
  u_merge.prefetch_data[2]/D                 1031.8   slack -46.5

A setup repair on the saved database resized the cell to BUFx4 SLVT and
brought these paths to +48.5 ps, with FF hold on ``spk_ready`` at +26.0 ps.
Commit 9b90e69 therefore repairs setup and hold once more at the end of
the global-route stage, on the finished guides (Grade 02).

Path classes
------------

Our timer on the saved global-route database, at SS with placement
parasitics, against the final database of Route 10 timed at 800 ps (see
the specification, Speed grade 1250):

==================================== ================ ================
class                                Route 10 at 800  Grade 01 groute
==================================== ================ ================
lanes through the merge unit (R8)    -65.6 ps         +30.9 ps
butterfly stages                     -55.8 ps         +56.2 ps
remapper and ingress                 -54.2 ps         +35.4 ps
accumulate loop, L2 to L3            -53.0 ps         +32.4 ps
spike egress port                    -48.7 ps         -40.1 ps
event and spike counters             -45.1 ps         +37.5 ps
weight file registered read          -14.8 ps         +35.6 ps
==================================== ================ ================

Every class but the spike egress port closes at global route with the
flow's own repair (SLVT and sizing), so the RTL change prepared for R8 was
not taken. Placement parasitics are more hopeful than those of the
global route, and detailed routing costs margin, so the lane class is
judged again on the routed database.
