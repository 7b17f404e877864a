Release 1.6, repair of the top's crossings in every part in use
===============================================================

Release 1.6 repairs two faults of the top's clock-domain crossings, in ``sgc_write_cdc`` and
``sgc_write_ctrl``, in every part in use: the 1.125 GHz part of release 1.1, the 1.25 GHz grade, the
two-rule derivative with the rules-per-leaf code of release 1.4, and the low-power revision of release
1.5. The partitions are unchanged. Each part's top is a new run from its RTL with the repair. Release 1.6
is built from commit 3159c92. The figures below come from its release run, whose layouts equal those of
the development build of the same sources byte for byte (DEF), and the picture
``doc/figures/layout_1.6.png`` is the top of the 1.125 GHz part from that run.

The faults
----------

- A short core reset met a write whose frame was still arriving. The core ended its reset report about
  ten core cycles after the reset began, before the ring side had seen it, and took the write when its
  fifth word came; one ring edge later the ring side, now seeing the reset, counted the same write as
  dropped. The write was performed and the sticky drop bit set. With its request cleared, the ring side
  then took the next write, whose request met the first write's acknowledge and was cleared: that write
  was lost with no drop recorded (*Feltre-SGC design review*, row 47).
- A core reset cleared each parity counter's Gray register in one edge, changing several bits at once.
  With the bits crossing by their own synchronizers and arriving up to a core period apart, the ring side
  could decode any count for a ring cycle (row 48).

The repair
----------

``repair/reset_crossing/rtl.patch``, applied to the sources of every part after their own patches:

- The core's reset report is a four-phase handshake. The ring side raises an acknowledge, at the first
  ring edge at which it sees the core in reset with its request low, and lowers it when it no longer sees
  it. The report ends only after the core has left reset, seen that acknowledge, seen the request low and
  cleared the counters. A core reset that comes while the acknowledge of an ended report is still seen
  high raises the report only once it has fallen. The core takes a write only with no report, none
  pending and the acknowledge low.
- While the ring side sees the core in reset it holds its request low: a request still high and not
  acknowledged is dropped, and so is a write whose fifth word arrives then; both set the sticky bit.
- Each Gray register follows its count's Gray code one edge later outside the report. After a core reset
  it keeps its value until the core sees the ring side's acknowledge, and is then set to the count's Gray
  code one bit an edge, bit 7 first, in a pass of eight edges that repeats if a count moved during it.

The window in which the ring side sees the core in reset is given in edges in *Feltre-SGC interface*,
section Core reset: for a pin pulse of one cycle, ring edges ``r + 2`` to ``r + 5`` (four ring cycles, five
with the request high, one more where a sample resolves late), against about two before. Synthesis of the
top of 1.1 gives ``u_write_ctrl`` 689 cells with 217 registers (609 and 213 before) and ``u_write_cdc`` 345
with 159 (332 and 155); the crossing entry of each top's sign-off configuration names the acknowledge.

Bench
-----

``repair/reset_crossing/tb.patch`` goes into every part's bench copy. The bench's window of the core seen in
reset follows the handshake: each report's rise and end are bounded from the reset, the ring side's
acknowledge (no earlier than the end of the ring side's last reset) and the clearing pass, where the bench
had used a fixed 60 ns after ``req_ready`` rose. At power-up both resets stay low for ten ring cycles, as
*Feltre-SGC integration notes*, section Resets, asks. The design descriptions hold twelve runs each, the
most a bench may have, so run ``write_drop`` goes on with ``reset_write`` and run ``parity`` with
``gray_steps``; both also run alone.

- ``reset_write``: 148 trials of a write frame against a core reset of one to three edges, from 60 core
  cycles before its header to 70 after, some with a second frame one idle ring cycle behind and some with a
  second reset. A taken write must be performed or dropped and recorded, never both and never neither, and
  no write may be taken while an earlier one is unacknowledged. Every outcome was reached: refused in
  reset 32, performed and acknowledged before the reset 3, slotted then dropped 20, arrived before the
  reset 6, before the ring side saw it 58, while it saw it 17, performed after it 12; second header
  accepted 13, refused busy 30, refused in reset 31.
- ``gray_steps``: nine trials of parity errors in every partition, a read, a reset pulse and a read 2 to 18
  core cycles after it; a read taken before the ring side sees the reset must give the counts before it,
  one taken after it no longer does the cleared counts.
- ``tb/parity_gray_check.sv``, bound into ``sgc_write_ctrl`` by ``make repair-bench-sim`` alone (it reaches
  inside the design, which sign-off's bench may not): no core edge may change more than one bit of a Gray
  register.

``make repair-bench-unrepaired`` runs the new runs on the RTL without the repair, where each must fail with
its own messages, on 1.1's RTL and on the derivative's::

    BENCH FAIL 293870 ns: reset_write trial 0 (offset 10, pulse 2): taken write performed and recorded as dropped as well, 1 taken, 1 performed
    BENCH FAIL 533870 ns: reset_write trial 1 (offset 5, pulse 3): second write taken while the first, performed in the slot at edge 440, was not yet acknowledged
    BENCH FAIL 1218336 ns: parity counter 0: its Gray register went from 00000111 to 00000000 at one core edge
    BENCH FAIL 2493870 ns: gray_steps: status read taken 4 core cycles after the core reset gives parity counts 00000000, expected the counts before the reset 07020502

Every run of 1.1's and the derivative's design descriptions and both new runs pass on the repaired RTL in
the simulator at 0.8888 ns, and 1.1's at 0.8 ns as well (``make repair-bench-sim``).

Layouts
-------

The partitions are those of the earlier releases: their sources and scripts did not change, and the release
clones rebuilt them equal byte for byte (DEF) to the development build's of the development build, made from the sources of release 1.5 (its derivative's partition also equal to
one rebuilt from a2558d4). Each top is a new
run:

- 1.125 GHz part: until 1.5 its top was the routed 1.0 top with the ECO partition's views read in. It is now
  a run of its own (``make GRADE=wildcard_ports``) in 1.0's floorplan around the ECO partition. Against the
  1.0 top's DEF it keeps the die (445.616 x 342.6 um), all 232 top pins with their layers, shapes and
  places, the partitions' places and orientations and the eight blockages, keep-out among them
  (``scripts/top_outline.py``), so it drops into 1.1's place. Its sign-off configuration has no frozen
  check, and the tool row of that check leaves ``signoff/pending``.
- Two-rule derivative: until 1.5 its top was 1.3's with the metal-only change of 1.4. It is now a run from
  its RTL with the rules-per-leaf code and the repair; against the 1.3 top's DEF (rebuilt from a2558d4) it
  keeps the die (424.88 x 328.68 um), pins, partition places and blockages. Its routed top left
  ``u_part0``'s ``parity_error`` over its budget (below).
- The grade and the low-power revision: their tops are new runs; the drop-in checks against the new top of
  1.1 pass (``make grade-drop-in lp-drop-in``).

The ECO script of 1.1's top (``eco/wildcard_ports/top_eco.tcl``), its stand-in check
``eco-top-unchanged``, and the metal-only change of 1.4 (``eco/rule_count``, ``flow/rule_count.mk``'s
layout stages) stay in the tree and run at commit a2558d4; the build and CI no longer call them.

Budget repair of the derivative's top
--------------------------------------

The hand-off's budget check failed on the derivative's first top of this release::

    FAIL func u_part0/parity_error max: flat 391.4 ps against a budget of 380.0 ps, slack -11.4 ps

The path runs from the partition's output register through two repeaters (``rebuffer202`` BUFx2,
``rebuffer203`` BUFx3), an AND2 (``_09571_``) and a third repeater (``rebuffer1433``) to
``u_spine0.response_parity_a``, all RVT, 321 ps on the top's side. The final stage now swaps the cells
named in ``TOP_BUDGET_SLVT`` to their SLVT twins on the routed database; the four cells have the same
footprint and pins, so the routing stands. The port then meets its budget by 118.7 ps at SS, and the
other tops, which name no cell, came out byte for byte as before.

Timing, clocks and sizes
------------------------

.. list-table:: Each part's top at 1.6 against the release that last built it (sign-off and flat at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - 1.125 GHz part (1.5's run / 1.6)
     - 1.25 GHz grade (1.5's run / 1.6)
     - Derivative (1.4 / 1.6)
     - Low-power revision (1.5 / 1.6)
   * - top, sign-off setup / hold (ps)
     - +97.9 / +11.4 (1.0's top) / +124.2 / +13.5
     - +77.6 / +10.3 / +54.6 / +10.8
     - +138.9 / +12.7 / +107.2 / +15.4
     - +100.3 / +10.4 / +106.2 / +15.3
   * - flat func setup SS / hold FF (ps)
     - +43.9 / +9.7 / +43.9 / +9.7
     - +29.7 / +9.8 / +29.7 / +10.8
     - +68.1 / +9.3 / +68.1 / +9.3
     - +72.3 / +9.7 / +72.3 / +9.7
   * - flat shift setup SS (ps)
     - +669.6 / +659.0
     - +561.0 / +586.7
     - +669.8 / +654.3
     - +685.4 / +663.1
   * - clock insertion / skew, SS (ps)
     - 310.2 / 42.0 / 311.2 / 44.6
     - 317.5 / 49.9 / 317.4 / 49.8
     - 327.2 / 46.3 / 327.9 / 45.5
     - 335.1 / 54.9 / 334.8 / 55.0
   * - top cells / hold share / SLVT
     - 8,461 / 4.60% / 4.1% / 8,504 / 4.22% / 4.36%
     - 8,601 / 4.60% / 4.46% / 8,718 / 4.86% / 4.13%
     - 8,777 / 5.65% / 4.26% / 9,011 / 5.98% / 4.23%
     - 8,581 / 5.02% / 4.24% / 8,870 / 6.09% / 4.16%
   * - top IR drop, worst rail
     - 1.09% / 1.53%
     - 1.53% / 1.31%
     - 1.05% / 1.05%
     - 1.11% / 1.68%
   * - block power, workload at TT (mW, *estimate*)
     - 256.3 / 256.4
     - 272.1 / 272.0
     - 230.9 / 231.0
     - 174.6 / 174.6

Sinks: 19,491 in each 1.125 GHz and 1.25 GHz part (19,484 before: the top's seven new registers on
``clk``), 19,051 in the derivative (19,044). Partition budgets are met in every copy of every part (the
hand-off of each): worst func setup / hold +40.0 / +0.0 ps (1.1), +34.4 / +15.6 ps (grade), +57.1 / +11.6 ps
(derivative, after the budget repair) and +50.2 / +15.4 ps (revision). Scan shift passes all nine chains
and the four-state reset check passes on each part's RTL and netlists. The revision's partition power is
42.44 mW (its goal 48.0) and its block 174.6 mW as a bound (200.0); the other copies alone give 34.88,
31.89 and 30.64 mW. The revision's workload run holds 14,738 lookups in partition 0 (14,739 at 1.5), since
the bench's power-up is longer.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - first sign-off runs of the development build, partitions first (unchanged layouts)
     - ``sgc_partition_lp`` PASS with 1.5's figures; ``sgc_partition_wildcard_ports`` stopped on
       ``size``, ``equiv`` and ``gatesim`` for want of the ECO partition's synthesized netlist, which the
       build had not made (``make eco-synth``), then PASS (29); ``feltre_sgc_lp`` PASS (29) on the first
       repaired top
   * - own checks of the four new tops
     - all passed but the top of 1.1's unit sizes, which asked for a synthesis report of the ECO partition;
       its partition is sized by the 1.0 build, so the top of 1.1 is sized alone
   * - hand-off of the four parts
     - the derivative's budget miss above; the others met every budget, 1.1's worst hold +0.0 ps at
       ``u_part3``'s ``rsp_rule[10]``
   * - first release clones (bdf3f43)
     - the grade's bench failed at 0.8 ns on a frame refused in reset after power-up: the bench had bounded
       the ring side's acknowledge from the report's rise alone, while the ring side was still in its own
       reset; a four-state run at 0.8 ns also kept the core's report unknown, since the bench released the
       core reset before the ring side's reset had reached the core; the workload replay differed from
       the bench's log once the bench's window changed
   * - first release clone of the grades (3159c92)
     - ``feltre_sgc_1250`` failed ``electrical`` alone: ``req_valid`` and ``req_dir`` met logic with no buffer,
       placement's repairs having taken out the buffers that the port step had put in; the global route
       stage now restores them, and the other tops came out byte for byte as before
   * - release clones of 3159c92 (derivative, revision) and 2dba179 (grades), CI
     - every sign-off run PASS, every own check and hand-off passed (below)
     -

Release run
-----------

Three clean clones beside the locked folder, each with an empty build folder; every sign-off run went
through one lock, at 12 jobs, so each duration includes waits for the others.

.. list-table::
   :header-rows: 1

   * - Run
     - Duration
     - Exit
     - SIGNOFF lines
   * - ``make signoff-derivative``, clone of 3159c92
     - 1,666 s
     - 0
     - SIGNOFF PASS ``sgc_partition_r2`` (27 checks), SIGNOFF PASS ``feltre_sgc_r2`` (29); hand-off written
   * - ``make signoff-lp``, clone of 3159c92
     - 5,074 s
     - 0
     - SIGNOFF PASS ``sgc_partition_lp`` (28), SIGNOFF PASS ``feltre_sgc_lp`` (29), power goals passed; each
       other copy's ``--only power``: 34.883, 31.889 and 30.635 mW; hand-off with the SRAM clock table
   * - ``make signoff-grades``, clone of 2dba179
     - 3,729 s
     - 0
     - SIGNOFF PASS ``sgc_partition_1250`` (27), ``feltre_sgc_1250`` (29), ``sgc_partition_wildcard_ports``
       (29), ``feltre_sgc_wildcard_ports`` (29); hand-off of both
   * - ``.ci/run``, clone of 2dba179, HOME empty, ``env -i`` with a plain PATH
     - 542 s
     - 0
     - ``runs/reports/ci_release-1.6.txt``

2dba179 differs from 3159c92 only in the top's global route stage. The derivative's and the revision's
tops rebuilt from 2dba179 in the development build equal those release clones' byte for byte (DEF), as
do the grade's release top and the development build's. Top mutants: 100% drawn and 100% control in each
top; partitions 100% and 95% (the known ``u_level1.hit_decode`` survivor). The sign-off excerpts are
``runs/reports/signoff_*_release-1.6.txt``.

Not run or not checked
----------------------

- ``signoff run --release`` on any configuration of 1.6.
- ``make signoff-lp`` and ``make signoff-derivative`` on 2dba179 (above: their layouts from it were compared).
- ``make signoff-1.0``: no part in use carries the 1.0 layouts.
- A simulation with skewed arrival of the counters' bits; the one-bit check stands in, on the RTL.
- A ring reset during an open core report, and the repeated clearing pass, in any bench run.
