Status reads across resets, proof
=================================

Release 1.7 repaired the status read after a ring reset, and its bench met the first form's window in
only 2 to 5 of 148 trials per sweep. This record covers the unbounded proof that every status read the
ring node takes returns counts the core held (*Feltre-SGC interface*, sections Core reset and Ring
reset), for every phase of the two clocks. Commit d9d64e4 adds it as ``make ring-reset-proof``, which
CI runs in its repair bench job. No design or layout input changed.

What is proved
--------------

The proof is split in two, joined by ``counters_dirty``, a record kept on the core clock from the design's
ports alone: after the first core reset it marks the counters from the first edge of a clearing pass that
is not settled until an edge at which the pass is settled, and it starts marked at power-up.

- ``counters_held`` runs on the core clock alone with the write control and the core side of the write
  handshake. The core reset, the parity errors and the two signals that the ring side synchronizes into
  the core are free at every edge. Once a core reset has begun and outside a marked pass, each
  partition's Gray register equals the Gray code of the count as it was at the last edge at which the
  register followed it or the pass was found settled (the harness takes that code from its own count
  alone), and from one such edge to the next the register changes in one bit at most. A lemma, proved
  with it, equates the design's count with the harness's. One task per partition; the other three
  counters are free.
- ``ring_reset_reads`` runs on both clocks with the ring side of the handshake, the ring node, the write
  control, the core reset stretcher and the ring reset synchronizer, wired as in the top, and all four
  counters free. The core clock toggles at every step; the ring clock may rise at any step at least ten
  steps (five core cycles) after its last rising edge. Every synchronizer's first stage may take its
  input's value from half a core cycle before the edge, bit by bit. Both reset pins are low for the
  first ten ring edges and free after them; frames come at any edge. Every read header that the ring
  node takes after the power-up ring reset has reached it finds the counters, at both values that the
  synchronizers' first stages can take, after a core reset and outside a marked pass.

The two environments cover each other's: each proof leaves free what the other constrains, so together
they show that a read takes one of at most two codes of counts the core held, one bit apart.

.. list-table:: ``make ring-reset-proof -j 6`` at d9d64e4, 218 s in all
   :header-rows: 1

   * - Run
     - RTL of 1.1 (and of the grade and the revision)
     - RTL of the derivative
   * - ``counters_held``, one task per partition
     - PASS, 1.7 to 1.8 s each
     - PASS, 1.6 to 1.8 s each
   * - ``counters_held`` cover: a code kept over a core reset, a code followed since, a pass repeated for
       a count that moved
     - PASS, 0.9 s
     - PASS, 0.9 s
   * - ``ring_reset_reads``
     - PASS, 30.1 s
     - PASS, 31.9 s
   * - ``ring_reset_reads`` cover: a read during a core reset's hold after a pass, one after a pass, one
       after a ring reset during an open report (all reached at step 184 of 200)
     - PASS, 210.6 s
     - PASS, 209.5 s
   * - ``ring_reset_reads`` on the RTL without ``rtl_ring_reset.patch``
     - FAIL as required, 2.7 s
     - FAIL as required, 2.9 s
   * - ``ring_reset_reads`` on the copy with ``must_fail_ring_reset_ack.diff``
     - FAIL as required, 18.2 s
     - FAIL as required, 17.0 s
   * - ``ring_reset_reads`` task ``fast_ring`` (rising edges three core cycles apart)
     - FAIL as required, 20.6 s
     - FAIL as required, 24.1 s
   * - ``counters_held`` (partition 0) on the copy with ``must_fail_settled.diff``
     - FAIL as required, 0.9 s
     - FAIL as required, 1.0 s

The failing runs' traces (steps for the RTL of 1.1, then the derivative's): without the repair, the view
reset to not in reset lets a read header at ``f + 2`` after the power-up reset through while the counters
hold their power-up codes (steps 124, 136). With the first form, the ring side acknowledges after a ring
reset before it has seen the report, the core clears while the view is low, and a read is taken during
the pass (steps 226, 190). With ring edges three core cycles apart, see below (steps 158, 144). With the
settled check removed, a pass ends with a count that moved during it, and the register keeps a code that
the count had left when the pass ended (step 11).

Runs that decided something
---------------------------

- One proof over both sides, with the counters inside it and the condition "the Gray code decodes to no
  more than the count", did not converge: the property directed reachability engine was stopped after
  about 12 minutes, still adding frames. Splitting the counters from the crossing, with the code the
  harness expects in place of the comparison, gave proofs of seconds.
- A bounded run of an earlier form of the one-piece harness, with ring edges as close as one core cycle,
  failed at step 92. Task ``fast_ring`` of the split proof shows the same sequence (RTL of 1.1, step 158):
  a ring reset drops the ring side's acknowledge at the edges up to ``f + 1`` while the core runs a
  clearing pass; the core still sees the old acknowledge for two or three core cycles and ends its report
  on it; the ring side's sample at ``f + 2``, three core cycles after ``f + 1`` and taken late, still shows
  the ended report; a new core reset opens the next report before ``f + 3`` samples it; at ``f + 4`` the
  ring side acknowledges on the sample from ``f + 2``, while its view takes the low sample from ``f + 3``.
  The core takes that acknowledge for the new report's and clears, and the read header at ``f + 5`` is
  taken during the pass.
- The split proof on the RTL of 1.1 at each spacing of ring rising edges, a run of its own at d9d64e4:
  2, 3, 4, 5 and 6 steps (one to three core cycles) FAIL (steps 96, 95, 102, 124, 152); 7, 8, 9 and 11
  steps PASS (24.9, 47.5, 27.3 and 23.9 s), and 10 steps in the make above. The interface's clocks give
  11.25 steps at 1.125 GHz and 12.5 at 1.25 GHz. ``make ring-reset-proof`` keeps 10 as the bound and 6 as
  its failing task; the integration notes, section Clocks, state the bound of five core cycles.

Not checked
-----------

- Writes across the resets (drop rules, busy, performed writes): no proof covers them; the bench's runs
  stand in.
- The netlist and the layout: the proofs read the RTL. Sign-off's crossing check reads the structure.
- Synchronizer inputs that change more than half a core cycle before an edge and still resolve late, and
  skew between the bits of a Gray register beyond that.
- A ring clock whose rising edges come closer than five core cycles, except at the spacings above.
- A power-up with the reset pins low for fewer than ten ring edges.
