Ordering models
===============

Updates of one membrane must take effect in event order (Shunde-ERM
specification, section Function). Two paths can break this rule. The
butterfly can reorder updates when it blocks, and the lane pipeline can
apply an update to a stale or unknown word when two updates of one word are
in flight. Each path has its own Murphi model, checked exhaustively with
Rumur. ``model/erm_network.m`` covers the messages through the butterfly and
``model/erm_lane.m`` covers the lane pipeline cycle by cycle.

Network model
-------------

The network model is cycle based. One rule is one ``core_clk`` cycle, and the
rule's parameters carry the choices of the environment in that cycle.

It contains one 2x2 butterfly element with a two-entry queue on each output,
the two lanes behind it, and a remapper with two channels in front. Each
element input is a two-entry queue with a registered ready, standing for the
output queue of the previous stage. The slice needs these queues, because an
element fed directly by the remapper never sees a contest. The remapper
offers one tap at a time and holds it until both updates are accepted, and
the two updates of a tap always want different outputs.

The remapper walks events of one or two taps over two pixels, one with hash
0 and one with hash 1, so there are four membranes and two in each lane. A
tap sends channel c of its pixel to bank ``c XOR g``, as in the specification,
section Bank mapping. Every update carries its pixel, channel, bank and event
number. The event number is stored as the number of events since the
update's own, so that states which differ only in absolute event numbers
are merged. The oldest update in flight is at most six events old.

In every cycle each lane may take or refuse the head of its queue, which
stands for a hazard hold or a full spike queue. Each input queue may refuse
the remapper's offer, which stands for a lost contest in the earlier stages.
The outputs use round-robin arbitration with a registered ready ("at most one
entry after this cycle"), as in the specification, section Butterfly.

The model checks the following:

* Every update reaches the lane of its bank, and it is the oldest
  outstanding update of its membrane. A reference list of issued event
  numbers is kept for each membrane, so an update that is late, early, lost
  or duplicated is reported at the lane.
* Every issued update is in the network exactly once.
* No queue is pushed while full or popped while empty.
* A cycle in which every lane and input queue is ready moves at least one
  update.
* From every reachable state, with all lanes ready and no new tap, the
  network is empty within 16 cycles. This is the bounded form of "every
  issued update is eventually applied once the lanes are ready".
* No state is a deadlock (the verifier's stuttering check is left on).

Covers confirm that contests occur on both outputs, that a full output blocks
the element, that both output queues fill, and that the element inputs hold
updates of different taps.

Lane model
----------

The lane model holds the stages L0 to L3 of the specification, section Lane,
together with the two forwarding registers and a bank of two words with two
slots each. The update at L0 is the head of the lane's butterfly queue. In
every cycle the environment may offer a new update (word, slot and a weight
of 1 or 2) and may refuse admission, which stands for a full spike queue.

Membranes hold 0 to 2. An update adds its weight, and a sum of 3 or more
resets the membrane to zero and raises a spike, following the membrane
update rule of the specification with a threshold of 3.

The pipeline follows the specification:

* An update issued at cycle t reads the bank at the end of t and writes the
  whole word at the end of t+3.
* A read that meets a write of the same word on the same edge returns an
  undefined word. Any use of it is an error, so a missed forward cannot go
  unnoticed.
* L0 holds an update for one cycle when L1 carries the same word.
* The match is taken in L1, against the word in L3 (distance 2) and the word
  in the first forwarding register (distance 3), and registered into L2.
* L2 takes the first forwarding register on a distance-2 match, otherwise
  the second on a distance-3 match, otherwise the SRAM word.

A reference memory is updated in issue order, and each update carries the
word that the reference holds after it. At every write the model checks the
written word and the spike against that reference. With the pipeline empty,
the bank must equal the reference. Covers confirm the distance-1 hold (R2),
an update of the other slot of a word at distance 3 (R1), both forwards, the
admission stall and the reset to zero.

The constant ``FORWARD_D3`` removes the distance-3 bypass. The target
``make model-variant`` builds that variant and passes only if it fails on the
undefined word.

Results
-------

``make model`` translates each model with Rumur 2025.02.02, compiles it with
``cc -O2 -mcx16``, and runs it with two threads. Products and logs are placed
in ``build/model``. A run passes only with exit status 0, no error and the
final state count. Each run is stopped after 300 s.

================ ========== ============ ============= ============ ========
model            state bits states       rules fired   run time     result
================ ========== ============ ============= ============ ========
network          232        122,909      1,918,797     73 s         no error
lane             107        488,727      3,937,599     8 s          no error
lane, no d3 fwd  107        22,058       31,882        below 1 s    error
================ ========== ============ ============= ============ ========

The network model spends most of its time on the drain check, which runs up
to 16 cycles from every state.

Faults seeded by hand were each caught by the checks below.

================================================ ====================================
fault                                            failing check
================================================ ====================================
lane takes the newest entry of its queue         update out of event order
output ready tied high                           push into a full queue
element pops the newest entry of an input queue  update not issued or delivered twice
element drops the loser of a contest             no progress with every lane ready
no distance-1 hold in the lane                   bank word differs from the reference
no distance-3 forward in the lane                read of an undefined word in L2
================================================ ====================================

Counterexample without the distance-3 forward
---------------------------------------------

The variant fails on two updates of one word issued three cycles apart. The
trace below is the one the verifier reports. An update of the other slot of
the same word (case R1) fails in the same way, because the whole word is
undefined.

===== ==================================================================
cycle pipeline
===== ==================================================================
0     A (word 0, slot 0, +1) issues from L0
1     A in L1
2     A in L2
3     A in L3 writes word 0 at the end of the cycle, B (word 0, slot 0,
      +1) issues from L0 and its read meets that write
4     B in L1, the match against the first forwarding register is removed
5     B in L2 selects the SRAM word, which is unknown
===== ==================================================================

At the top level this timing is part of every event inside the tile. The tap
walk issues taps k = 0 and k = 1 three cycles apart, and their targets lie
side by side in one row. With the origin at (0, 0) and no back-pressure, an
ON event at (6, 5) sends tap 0 to pixel (5, 4) and tap 1 to pixel (6, 4).
Both are in word 33 (slots 1 and 2). Their hashes are 1 and 2, so lane 0
receives channel 1 of (5, 4) and then channel 2 of (6, 4), and every lane
receives a similar pair once ``CHANNELS`` is 8. A second identical event
must then bring every target membrane to twice its weight. With thresholds
at twice the weights, every target of the second event must spike.

The distance-1 case (R2) comes from an event one row outside the tile. With
the origin at (0, 1), an event at (6, 0) has the three targets (5, 0), (6, 0)
and (7, 0), all in word 1, offered in consecutive cycles. Every lane receives
three updates of that word, issued at t, t+2 and t+4.

A bench can reproduce the distance-3 failure only if its SRAM model returns
an unknown word when a read meets a write of the same address. The bench
run ``test=ordering`` applies both cases, with every weight at 10 and every
threshold at 20, and then alternates them under spike back-pressure.

Decisions
---------

* The round-robin state of an output changes only when both inputs request
  it and it is ready, so only a served contest counts. After reset, input 0
  (the position with the tag bit clear) wins the first contest.
* The specification places the L1 match against the addresses in L2 and L3.
  In L1 the distance-2 update is in L3 and the distance-3 update has already
  been written and sits in the first forwarding register, while L2 carries
  the distance-1 update, which the hold keeps off the same word. The model
  matches against L3 and the first forwarding register.
* Distance 2 and distance 3 never match together, because those two updates
  would be one cycle apart, which the distance-1 hold prevents. The model
  asserts this, so the rule that the younger forward wins is never used.
* Stage 1 of the butterfly never sees a contest, because the remapper holds
  a single tap, whose updates leave every stage-1 element on different
  outputs. Contests arise only in stages 2 and 3.
* The reference is taken in issue order, which is event order for one lane,
  because the network delivers each membrane's updates in order.

Limits
------

The network model holds one element and two channels. The other six
channels and the earlier stages are represented only by the refusals at the
element inputs. Events have at most two taps, and the lane pipeline is
reduced to a ready signal. The drain check lets the remapper stop. Progress
while the remapper keeps issuing is argued rather than checked. With every
lane ready, no output queue holds more than one entry, so a contest loser
wins the next cycle.

The lane model leaves out saturation, OFF events, per-channel thresholds,
the weight file read, the spike queue contents and the bank sweep. It has two
words instead of 128, and its membranes wrap at a threshold of 3 rather than
spanning INT16. Forwarding and the hold act on whole words and do not depend
on values, so these limits do not hide an ordering fault.
