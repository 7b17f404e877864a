Reads and writes across resets, proofs
======================================

Release 1.7 repaired the status read after a ring reset, and its bench met the first form's window in
only 2 to 5 of 148 trials per sweep. This record covers the unbounded proofs that every status read the
ring node takes returns counts the core held, and that writes across the resets keep the interface's
rules (*Feltre-SGC interface*, sections Core reset and Ring reset), for every phase of the two clocks.
Commit d9d64e4 adds the read proof as ``make ring-reset-proof``, and commit f7f07b0 the write proof. CI
runs ``make ring-reset-proof-ci`` in its repair bench job: every run below except the write proof's
reach tasks and must-fail runs, which take minutes each; CI in a clean clone of 789a2b8 passed in 546 s
with it (``runs/reports/ci_ring-reset-proof.txt``). No design or layout input changed.

What is proved
--------------

The read proof is split in two, joined by ``counters_dirty``, a record kept on the core clock from the design's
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

- ``ring_reset_writes`` runs on the design and environment of ``ring_reset_reads``, with the ring side's
  request register, its synchronized acknowledge and the core's synchronized acknowledge of its reset
  report joined to the harness. For each request the ring side raises after the power-up ring reset:
  the core never takes it once the ring side has dropped it, never takes it twice, and the ring side
  drops it after the core took it only for a core reset that began after the take; and after a core
  reset the core takes no write before it has seen that acknowledge fall after its report ended. Whether
  a taken write reaches its table, and whether each write is taken in the end, is not proved.

.. list-table:: ``make ring-reset-proof -j 8`` at f7f07b0, 601 s in all (29 runs)
   :header-rows: 1

   * - Run
     - RTL of 1.1 (and of the grade and the revision)
     - RTL of the derivative
   * - ``counters_held``, one task per partition
     - PASS, 1.5 to 1.8 s each
     - PASS, 1.6 to 1.9 s each
   * - ``counters_held`` cover: a code kept over a core reset, a code followed since, a pass repeated for
       a count that moved
     - PASS, 0.8 s
     - PASS, 0.8 s
   * - ``ring_reset_reads``
     - PASS, 31.6 s
     - PASS, 25.6 s
   * - ``ring_reset_reads`` cover: a read during a core reset's hold after a pass, one after a pass, one
       after a ring reset during an open report (reached at step 184 of 200 at d9d64e4)
     - PASS, 220.0 s
     - PASS, 199.4 s
   * - ``ring_reset_writes``
     - PASS, 42.5 s
     - PASS, 157.0 s
   * - ``ring_reset_writes`` reach tasks (must fail with a trace): a take, a drop before a take, a drop of
       a taken request
     - FAIL as required at steps 283, 247 and 268, in 266.6, 334.1 and 558.2 s
     - not run (write path equal file by file, checked)
   * - ``ring_reset_reads`` on the RTL without ``rtl_ring_reset.patch``
     - FAIL as required, 2.5 s
     - FAIL as required, 2.4 s
   * - ``ring_reset_reads`` on the copy with ``must_fail_ring_reset_ack.diff``
     - FAIL as required, 23.2 s
     - FAIL as required, 25.1 s
   * - ``ring_reset_reads`` task ``fast_ring`` (rising edges three core cycles apart)
     - FAIL as required, 23.6 s
     - FAIL as required, 26.1 s
   * - ``counters_held`` (partition 0) on the copy with ``must_fail_settled.diff``
     - FAIL as required, 0.9 s
     - FAIL as required, 0.8 s
   * - ``ring_reset_writes`` on the copy with ``must_fail_take_ack.diff`` (takes while the core still
       sees its report's acknowledge)
     - FAIL as required on the take-order check, step 261, 532.0 s
     - not run
   * - ``ring_reset_writes`` on the copy with ``must_fail_take_busy.diff`` (takes while busy)
     - FAIL as required on the single-take check, step 269, 359.7 s
     - not run

The run times of the write proof change from run to run with the machine's load: at 601 s for all, the
proof took 42.5 and 157.0 s; in an earlier run of the same checks with more jobs beside it, 471 and
51 s, and the derivative's reach task for a drop of a taken request ran into the time limit of 900 s
then, which led to the limit of 1800 s and to running the reach and must-fail tasks on one RTL set.

The write proof's other two checks were each seen to fail once, in runs of their own at f7f07b0 on a copy
whose core takes a write during its own report (``~reset_report`` left out of ``write_take``), with
the take-order check and one other check left out of the harness for the run: a dropped request taken
(step 245, 134 s), and a taken request dropped for a core reset from before the take (step 245, 168 s).

The read proofs' failing traces, at d9d64e4 (steps for the RTL of 1.1, then the derivative's): without
the repair, the view reset to not in reset lets a read header at ``f + 2`` after the power-up reset
through while the counters hold their power-up codes (steps 124, 136). With the first form, the ring
side acknowledges after a ring reset before it has seen the report, the core clears while the view is
low, and a read is taken during the pass (steps 226, 190). With ring edges three core cycles apart, see
below (steps 158, 144). With the settled check removed, a pass ends with a count that moved during it,
and the register keeps a code that the count had left when the pass ended (step 11).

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
- The copy whose core takes a write while it still sees its report's acknowledge passed the write
  proof's first three checks (no dropped request taken, none taken twice, no drop for an earlier reset):
  the term is needed for the interface's rule that the core takes no write before it has seen that
  acknowledge fall, which the take-order check, added then, states. The write proof's first bounded
  cover search reached none of its conditions within 200 steps (they lie 247 to 283 steps deep), which
  led to the reach tasks.
- The split proof on the RTL of 1.1 at each spacing of ring rising edges, a run of its own at d9d64e4:
  2, 3, 4, 5 and 6 steps (one to three core cycles) FAIL (steps 96, 95, 102, 124, 152); 7, 8, 9 and 11
  steps PASS (24.9, 47.5, 27.3 and 23.9 s), and 10 steps in the make above. The interface's clocks give
  11.25 steps at 1.125 GHz and 12.5 at 1.25 GHz. ``make ring-reset-proof`` keeps 10 as the bound and 6 as
  its failing task; the integration notes, section Clocks, state the bound of five core cycles.

Not checked
-----------

- Whether a taken write reaches its table, the ring side's drop of a write whose fifth word arrives while
  it sees the core in reset, and the sticky bit's value as a read returns it: the bench's runs stand in.
- Whether every write is taken in the end (a liveness property): not proved.
- The write proof's reach tasks and must-fail runs on the derivative's RTL, whose write path equals 1.1's
  file by file; they are not in CI.
- The netlist and the layout: the proofs read the RTL. Sign-off's crossing check reads the structure.
- Synchronizer inputs that change more than half a core cycle before an edge and still resolve late, and
  skew between the bits of a Gray register beyond that.
- A ring clock whose rising edges come closer than five core cycles, except at the spacings above.
- A power-up with the reset pins low for fewer than ten ring edges.
