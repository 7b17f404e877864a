Mutants
=======

Sign-off's mutant check changes the RTL one place at a time and runs the bench on each change. Its
bars are 85% of all mutants and 70% of the control mutants. The first draws, before commit 8c1723c,
left 7 survivors at the top and 8 at the partition, and the partition failed its bar::

    FAIL  mutants      1 of 2 items passed, 208 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivors
     - Where
     - What the bench missed
   * - 5 at the partition, 4 at the top
     - ``sgc_popcount``, the compare of a bit's index with the slot, in the root and levels 1, 2,
       5 and 6
     - a wrong child or leaf count at most slot values
   * - 1 at the partition, 2 at the top
     - parity check of level 4 and of the rule word, in single copies
     - parity errors outside the few levels and copies tried
   * - 1 at the partition
     - ``sgc_rule_match``, priority compare
     - rules of equal or adjacent priority matching together
   * - 1 at the top
     - ``sgc_dispatch``, write enable of range entry 9
     - an unwritten range entry, whose partition equalled the default one
   * - 1 at the partition
     - reset of ``u_level1.hit_decode``
     - see below

The top's check also set aside 17 mutants by its own rule, without proof, because each changes only
an SRAM's idle pins, unused reads, the order of words or scan mode.

Fix
---

Commit 8c1723c adds the bench run counts and widens two programs:

- counts writes many bitmaps and probes every slot value at every level of every partition, so each
  child and leaf count is seen at the response. It also sets up priority ties between neighbouring
  rules.
- parity puts errors in every partition copy and every rule position.
- edges writes all sixteen range entries again, each with a partition that differs from its
  earlier one and from the default partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - ``feltre_sgc``
     - 26 of 30
     - 17 of 20
     - 30 of 30
     - 20 of 20
   * - ``sgc_partition``
     - 23 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20

The figures after the fix are unchanged at a5dacac, where coverage is 100% of lines and branches at
both levels.

Survivor
--------

The one survivor holds the reset condition of ``u_level1.hit_decode`` at 0 in the partition, so
that register loads ``hit_node`` at every edge, also in reset. It stays listed because no reset
sequence at the top's pins reaches a state in which it differs from the design.

``hit_decode`` carries the hit found above level 1 through the decode stage, and its only reader is
level 2's ``hit_read``, through ``hit_out = hit_decode | leaf_hit``. The mutant differs at an edge
where ``reset`` is high and ``hit_node`` is 1, which loads 1 where the design loads 0. The same edge
clears ``hit_node``, so a second edge of reset loads 0 in both, and until then the 1 is read only by
``hit_read``, which is held clear by the same reset. After a reset of two cycles or more, including
one that arrives while a lookup with a hit is in the node stage, every register holds the same value
in both. Only a reset of exactly one cycle lets the mutant send a hit down an empty slot. There
``leaf_read`` is not qualified by the valid bit and the rule parity check in ``sgc_rule_match`` only
by ``rule_valid``, so a rule word with bad parity would give a ``parity_error`` pulse, counted by the
top, with no response.

The partition's ``reset`` is the top's ``core_reset`` delayed by three registers (``reset_n_a`` and
``reset_n_b`` in the spine, then the partition's reset register), so its runs are as long as those
of ``core_reset``. ``sgc_core_reset`` sets ``core_reset`` on every low sample of the synchronized pin,
and ``start_seen`` holds it while the start of that low run is in bits 0 to 6 of the sample history,
seven more edges. Every run is therefore eight cycles or longer, whatever the pin does, once the
history holds real samples. Before that, the power-up value of the history can give a shorter run,
but the power-up reset of at least ten cycles (*Feltre-SGC integration notes*, section Reset
sequencing) follows it with a long run, which clears every reset register before any response can
leave. ``ring_rst_n`` does not reach ``core_reset``, and with ``scan_en`` at 0 nothing but the pin
loads the history.

``make reset-proof`` checks both statements by k-induction in SymbiYosys, from any power-up state
and any pin sequence, and CI runs it with the checks on bad inputs. The harnesses in
``tests/formal/core_reset`` read ``sgc_core_reset`` and ``sgc_spine`` from ``rtl/`` and hold a copy
of the partition's reset register. The runs are written to ``build/formal``, and all four take about
3 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Files
     - What it shows
     - Result
   * - ``powerup``
     - ``powerup.sby``, ``powerup.sv``
     - with the pin low for the first ten cycles, the partition is in reset from cycle 6 to 13, and
       every later run lasts eight cycles or more
     - PASS
   * - ``reset_runs_prove``
     - ``reset_runs.sby`` (task prove), ``reset_runs.sv``
     - every run that ends at cycle 14 or later lasted eight cycles or more, whatever the pin does
     - PASS
   * - ``reset_runs_cover``
     - ``reset_runs.sby`` (task cover), ``reset_runs.sv``
     - a one-cycle run ending at cycle 2, from a power-up state without a pin reset, which the
       integration notes exclude
     - PASS, reached
   * - ``reset_runs_bad``
     - ``reset_runs_bad.sby``, ``reset_runs.sv``
     - the same harness asked for runs of nine cycles, with a run of eight ending at cycle 15 as
       its counterexample
     - FAIL, as expected

The target fails when a proof does not pass, when the bad case does not fail with a counterexample,
when sby or Yices is missing, or when a run takes more than 120 s.

Release 1.1
-----------

The ECO configurations draw their mutants from the patched RTL. A first draw for the partition left
one more survivor, ``priority_compare[16]`` of ``sgc_rule_match`` held at 0: the 1.0 program counts
no longer caught it once its wildcard rules matched every port, and the first ties of the new run
wildcard_ports were partly random. That run now sets ties at priorities 255 and 0 in every pair of rule
slots and in both orders, and catches it. With the run in place, the release run of 1.1 at 862af52 gives
the figures of 1.0:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All
     - Control
   * - ``feltre_sgc_wildcard_ports``
     - 30 of 30 (1 proved equivalent, 1 set aside)
     - 20 of 20
   * - ``sgc_partition_wildcard_ports``
     - 30 of 30
     - 19 of 20, the survivor of 1.0

No mutant of the default draw fell on the new term of the rule match at either level. Faults planted
by hand in a copy of ``sgc_rule_match`` (each part of the rule match broken in each rule slot, and each
priority bit held at 0 and at 1, 104 in all) were each caught by wildcard_ports alone. That is a
check of our own, and the copy was not kept.

Not checked
-----------

- The mutants are drawn, so another draw can find survivors that these did not.
- The 17 mutants set aside at the top were not run.
- The survivor's one-cycle case was reasoned from the RTL and not simulated at the partition. A
  reset state loaded by scan shift, like a power-up without the pin reset, is outside the reasoning.
- The proof assumes that the synchronizer's second stage resolves, so that ``core_reset`` and the
  history see the same sample.
