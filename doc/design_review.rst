Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was fixed in the specification before the
RTL was written, and each has the test or run that covers it. The state
gives what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - ON event at tile pixel (5, 7). Taps 0, 1 and 2 (pixels (4, 6),
       (5, 6) and (6, 6)) hit word 49 of every lane in slots 0, 1 and 2,
       and the column walk issues them three cycles apart. Tap 1 reads word
       49 on the edge where tap 0 writes it and gets an unknown word, so 24
       to 48 of the 72 membranes of the event are lost.
     - high
     - The word is the hazard unit. L1 to L3 carry the word, distance 2
       and 3 forward, distance 1 is held one cycle, and the whole word is
       written.
     - bench ``test=forward`` and ``test=ordering``, lane ordering model
     - passes
   * - R2
     - Event at (ox+5, oy-1). Its taps (4,0), (5,0) and (6,0) are
       consecutive and share one word, against the plan's claim that
       consecutive taps never do.
     - low
     - The claim is corrected. These taps take the one-cycle hold of R1.
     - bench ``test=edges`` and ``test=ordering``, workload
     - passes
   * - R3
     - A threshold write is pending when ``core_rst_n`` pulses for 1 ns.
       The fabric misses a short reset and hangs, or the core replays a
       stale request that the fabric has already answered with ERROR.
     - high
     - Core-side ready level, cleared by the core reset and held low
       through the sweep, set only after the request is seen low through a
       synchronizer that the core reset does not clear. The fabric answers
       ERROR and drops the request while its copy is low. Minimum reset
       lengths are stated.
     - bench ``test=reset_sweep`` (minimum core reset in each cycle of a
       transfer) and ``test=reset_min``
     - passes
   * - R4
     - The synchronized core reset is first high in cycle n while the
       registered ready is still 1. Event E is handed over and then
       cleared without trace.
     - medium
     - ``evt_ready`` is ANDed with the ``core_rst_n`` pin and held low
       through the sweep.
     - bench ``test=core_reset``
     - passes
   * - R5
     - A planned 30 ps early SRAM clock counts in the 80 ps skew, on top of
       84 ps of skew seen with gated branches.
     - high
     - No offset. SRAM clock pins are balanced with their lane's flops,
       and every gated leaf net is given to the tree builder.
     - insertion delay and skew script at SS and FF after the tree and on
       the routed database
     - Route 04: passes at SS (insertion 344.3 ps, skew 67.6 ps) and FF
       (247.5 ps, 71.2 ps), SRAM clock pins included. Route 05: fails at
       SS (345.7 ps, skew 83.5 ps) after the ECO stage upsized one lane 7
       leaf; passes at FF (247.9 ps, 73.4 ps). Route 06: passes (334.3 /
       77.4 ps at SS, 237.0 / 69.2 ps at FF). Route 07: fails at SS
       (385.0 ps, skew 125.2 ps) and FF (282.2 ps, 109.0 ps), from one
       lane 2 clock buffer placed far from its leaves. Route 08, stopped
       before sign-off, on our extraction after the VT swap: 320.4 ps and
       84.3 ps at SS (skew fails), 229.8 ps and 79.5 ps at FF. Route 09:
       passes (309.0 / 50.8 ps at SS, 202.3 / 38.1 ps at FF). Route 10,
       the release run, with the trunk on M6 and M7: passes (290.8 /
       49.6 ps at SS, 185.2 / 32.7 ps at FF)
   * - R6
     - Macro input hold at FF is 50 ps plus 8 ps against about 32 ps of
       clock-to-output. A buffer sized at SS gives only 17 ps at FF.
     - medium
     - Hold is budgeted from FF figures, the write mask is tied high (80
       timed inputs a macro), and the bank channels leave room for about
       2,000 delay cells.
     - FF hold in sign-off timing, hold cell count in the run records
     - Route 04 after its ECO: FF hold +0.8 ps in both modes, 1,675
       hold cells, passes. Route 05: FF hold +9.1 ps, 1,409 hold cells,
       passes. Routes 06, 07 and 09: FF hold +4.8, +8.3 and +9.4 ps,
       passes
   * - R7
     - The plan rejected every setting below 8 channels, but 7 channels
       meets the limit with the 9-cycle ideal.
     - low
     - The limit is 12 x C/8 raw cycles per event. 7 stays a candidate and
       6 has no margin.
     - cell counts at 6, 7 and 8 channels, workload figure at 6 channels
       (Route 10: 8.098 raw, 10.80 scaled, with 14.7% of the events on the
       halo; 8.284 and 11.05 with the earlier workload)
     - passes
   * - S1
     - ``fab_rst_n`` rises and the master starts a threshold write in the
       next cycle while the slave is still held in reset. The transfer ends
       with OKAY and the write is lost.
     - high
     - ``ahb_hreadyout`` is low while the synchronized fabric reset is
       asserted, and a two-cycle ERROR follows the reset, so a transfer
       caught by it ends with ERROR.
     - bench ``test=fab_reset``
     - passes
   * - S2
     - A core reset clears the read-data register while the fabric captures
       it, giving OKAY with a mixture of old and cleared bits.
     - high
     - The core-side response register is not reset and loads only when an
       access is served, which the ready level prevents until the sweep has
       ended.
     - bench ``test=reset_sweep``; an RTL simulation cannot show bits
       sampled while they change, so the run shows the protocol only
     - passes
   * - S3
     - ENABLE = 0 is undefined for events, and weights can change while
       updates of one event wait in the butterfly, so an event is applied
       with old and new weights.
     - medium
     - With ENABLE at 0 events are queued, the current event finishes and
       none starts. STATUS.BUSY shows when the pipeline has drained, and
       configuration writes end with ERROR unless the core is disabled and
       idle.
     - bench ``test=registers``
     - passes

Speed grade 1250
----------------

The plan for the 1.25 GHz grade was reviewed in the same way, against its
budgets at 800 ps and the release run's figures. R11 was found in the
layout after release 1.0, while the grade was built, and applies to both
grades.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R8
     - Route 10's worst path before its ECO stage ran from lane 4's queue
       count through the merge arbiter to lane 7's queue count. Timed at
       800 ps it misses by 65.6 ps, with 770 ps of data in 16 cells and
       lane 4 clocked 59 ps after lane 7. Useful skew cannot help, since
       the same logic runs from every lane to every other and back.
     - high
     - Paths between lanes are budgeted at about 714 ps. The arbitration
       is restructured (the merge unit registers its grant and counts the
       pop in flight, at one more cycle of spike latency) or the arbiter is
       placed between the lane channels, whichever the placed timing
       supports. The restructured RTL was written and passes the bench (16
       of 16 runs, 8.098 cycles per event) and the mutants (one survivor,
       in the new grant logic), but it was not taken: with the grade's own
       repair the class has +30.9 ps at global route (Grade 01), so the RTL
       stays as released.
     - class timing at 800 ps at global route (Grade 01) and on the routed
       database (Grade 02); both grades signed off
     - Grade 02: +35.0 ps after detailed route. Grade 04 (release 1.1,
       ``make signoff GRADE=1250``): the class has +33.9 ps on the routed
       database (``make path-classes``), setup +26.7 ps at SS with the
       worst path in the butterfly's last stage; both grades signed off
       (Grade 04, Route 13). Closed
   * - R9
     - The reset pins were bounded by one period of ``core_clk``. At 800 ps
       the path from ``core_rst_n`` to ``evt_ready``, with the output
       delay of 490 ps counted from the mean clock arrival, would miss by
       24 to 74 ps. The bridge bounds were copied from the period in the
       same way.
     - low
     - Every crossing bound is two periods of the capturing clock less the
       80 ps skew limit, with its derivation in the crossings constraints:
       1,698 ps (1.125 GHz) and 1,520 ps (1.25 GHz) into ``core_clk``,
       3,920 ps into ``fab_clk`` and 9,920 ps in shift mode. A reset pin's
       bound ends at its synchronizer, and its path to a gated port has
       the port's budget (R14).
     - ``crossings``, ``constrained`` and ``slack`` of both grades
     - pass in Route 13 (1.125 GHz) and Grade 04 (1.25 GHz), both
       SIGNOFF PASS with the derived bounds, and in Route 15 and Grade 06
       (release 1.2) with the reset pins' bounds of R14. Closed
   * - R10
     - The grade's limits counted 1.5 mW for each SRAM, the figure at
       1.125 GHz, so the IR check would not test the grade's power.
     - low
     - The grade's limits count 1.67 mW for each SRAM.
     - ``ir`` of ``shunde_erm_1250``
     - passes in Grades 02, 03 and 04: 1.98% VDD, 2.03% VSS. Closed
   * - R11
     - Found after release 1.0, in the layout rather than the plan. The
       clock trunk's rule drew 64 nm wires on M6 and M7, an even multiple
       of the 32 nm minimum, which the kit's rules M6.W.3 and M7.W.3
       forbid. The command's DRC checks a draw of 41 of 204 windows, and
       the release run's draw missed the trunk; draws 2 and 3 found 4 and
       10 markers on Route 10's database.
     - high
     - The rule is 96 nm wide (commit 5f77b09), and the detailed router
       spaces it at the technology's 72 nm for wide wires (commit
       e419728): at 64 nm spacing Grade 03 left a signal wire 64 nm from
       the 96 nm trunk, which the ``routing`` check failed. The global
       router keeps 64 nm, since at 72 nm it stopped on GRT-0228. The
       ECO and slew stages route the trunk's nets again (commit 3fcc1c8),
       since the detailed router reads a kept wire at its layer's default
       width and so spaced new wires from a kept trunk wire at 64 nm.
     - ``drc`` with the default draw and draws 2 and 3, and ``routing``,
       in both grades
     - Trunk 01 (96 nm, Route 10's database, nets routed again): DRC
       passes with all three draws. Grade 03 (96 nm, 64 nm spacing): DRC
       passes with the default draw, ``routing`` fails on one marker.
       Route 11 (commit e419728, 1.125 GHz): ``routing`` fails on two
       markers at the same spot, a wire that the slew or ECO stage drew
       next to the kept trunk. Route 12 (commit e2e42f7, 1.125 GHz):
       ``routing`` passes, and ``drc`` passes with the default draw and
       draws 2 and 3. Route 13 and Grade 04 (release 1.1, commit ab238fe,
       both grades): ``routing`` passes, and ``drc`` passes with the
       default draw and draws 2 and 3. Closed
   * - R12
     - Found after release 1.1, in the RTL. The master's transfers go to
       another slave with zero wait states, so ``ahb_hready`` stays high,
       while ``fab_rst_n`` is low for 6 ns. In the first cycle of the
       post-reset ERROR (0,1) the master samples a read of ``ORIGIN`` at
       the third ``fab_clk`` edge after the rise. The slave did not sample
       it and answered with a one-cycle ERROR (1,1), and an IDLE there got
       (1,1) in place of a zero-wait OKAY.
     - high
     - The slave samples every address phase outside its own core access.
       A high ``ahb_hready`` in the first post-reset ERROR cycle shows that
       no data phase of the slave is open, so the cycle answers nothing
       and the transfer sampled at its end gets its own response.
     - bench ``test=fab_reset`` (transfers sampled at edges 2, 3 and 4
       after the rise, an IDLE and a BUSY at edge 3, with the bus on
       another slave), and the interconnect model for ``ahb_hready`` in
       every run
     - fails on the RTL of release 1.1, passes on the RTL of commit
       7511f94. ``bench`` and ``gatesim`` pass in Route 15 (1.125 GHz)
       and Grade 06 (1.25 GHz), the release 1.2 runs, both SIGNOFF PASS.
       Closed
   * - R13
     - Found after release 1.1, in the RTL. The merge unit cleared
       ``spk_valid`` only with the synchronized reset, two edges after the
       pin. A spike on offer when ``core_rst_n`` fell was taken by a ready
       spike router at the next one or two edges, and at power-up, with
       every flop at an arbitrary value and ``spk_ready`` high, one to
       three words that no event caused left at edges 1 to 3 (11 of 16
       random start states). ``ahb_hreadyout`` could complete a transfer in
       the same edges of a fabric reset.
     - high
     - ``spk_valid`` is ANDed with the ``core_rst_n`` pin, as ``evt_ready``
       is, and ``ahb_hreadyout`` and ``ahb_hresp`` with the ``fab_rst_n``
       pin.
     - bench: ``spk_valid`` judged at every edge from power-up with
       ``spk_ready`` high, ``test=core_reset`` (a reset that meets spikes
       leaving, from a random start state), and the AHB response judged at
       every edge with ``fab_rst_n`` low; gatesim of both grades from
       random starts
     - fails on the RTL of release 1.1, passes on the RTL of commit
       7511f94. ``bench`` passes, and ``gatesim`` passes from three random
       starts and from all ones, in Route 15 and Grade 06 (release 1.2),
       both SIGNOFF PASS. Closed
   * - R14
     - Found after release 1.1, in the constraints. The two-period bound
       from ``core_rst_n`` had no end point, so it also covered the path
       through the gate to ``evt_ready`` (1,698 ps at 889 ps, 1,520 ps at
       800 ps), and sign-off did not judge that path against the event
       port's budget. If ``evt_ready`` is still high at the distributor at
       the edge after the pin falls, the distributor counts a transfer
       that the reset then clears.
     - medium
     - The bound ends at the synchronizer's first stage. The pin's paths
       to ``evt_ready`` and ``spk_valid`` (``fab_rst_n`` to
       ``ahb_hreadyout`` and ``ahb_hresp``) are bounded by one period
       of the port's clock less the port's output delay (399 ps to
       ``evt_ready`` at 889 ps, 310 ps at 800 ps).
     - ``slack`` of both grades, and ``make path-classes`` (reset pins
       to the ports they gate)
     - the form of commit 7511f94 (paths timed against the clock, hold
       cut) failed ``constrained`` and ``sdc`` in CI's early sign-off.
       With commit 67c23d4: ``slack``, ``sdc`` and ``constrained`` pass
       in Route 15 (889 ps) and Grade 06 (800 ps), both SIGNOFF PASS; the
       path class reads +288.9 ps (to ``evt_ready``) and +179.5 ps (to
       ``spk_valid``). Closed
