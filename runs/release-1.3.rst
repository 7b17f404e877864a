Release 1.3, the two-rule derivative
====================================

Release 1.3 adds the two-rule derivative, ``RULES_PER_LEAF`` at 2 with eight SRAMs in each partition, in
an outline and die of its own and with spare cells at both levels, and gives again the verdicts of
release 1.2's four configurations (*Feltre-SGC plan*, section Two-rule derivative). Its first build is
recorded in *Two-rule derivative, first build*. Release 1.3 is built from commit 6739090.

Sizes against 1.1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
   * - partition cells at synthesis (registers)
     - 13,508 + 17 by the ECO (4,228)
     - 12,921 (4,074)
   * - partition cells placed and routed
     - 15,764
     - 15,288, 184 of them spares
   * - partition cell area, routed
     - 2,724.8 um²
     - 2,650.7 um²
   * - SRAMs per partition, in all
     - 9, 36
     - 8, 32
   * - partition outline
     - 191.808 × 154.98 um (29,726 um²)
     - 181.44 × 147.96 um (26,846 um²)
   * - partition utilization at global placement
     - 53.1%
     - 53.0%, spares included
   * - top cells at synthesis, routed
     - 6,081, 8,461
     - 6,074, 8,777, 96 of them spares
   * - top cell area, routed
     - 1,516.3 um²
     - 1,554.0 um²
   * - die
     - 445.616 × 342.6 um (152,668 um², 1.30)
     - 424.88 × 328.68 um (139,650 um², 1.29)
   * - block cells routed
     - 71,517
     - 69,929

The outline is wider than its SRAM row, which 1.1's method would have made 174.528 um wide and the die
1.21:1. At 181.44 um the five channels widen to 9.104 um, and the height for 53% gave 147.96 um. The SRAMs
stand in level order from the spine-facing edge, with the leaf SRAM last, beside the rule match. The
pins keep four M4 tracks apart, from 3.756 to 60.588 um.

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Gates (INVx2, NAND2x1, NOR2x1, AO22x1, OR3x1, AND3x1, OR2x2 SLVT)
     - BUFx2, HB1xp67
     - TIELO, TIEHI
     - Registers
     - Area
   * - partition, 8 clusters
     - 16 each, 112
     - 8 each
     - 8 each
     - 40 on ``clk``
     - 26.36 um², 0.99% of the routed cell area
   * - top, 4 clusters
     - 8 each, 56
     - 4 each
     - 4 each
     - 20 on ``clk``, 4 on ``ring_clk``
     - 14.64 um², 0.94%

``make GRADE=r2 part-spares top-spares`` found every spare on the routed layouts placed in its cluster,
its inputs on its tie net, no gate output loaded and every register chained and clocked. The spare
registers are in the scan chains (partition chains of 514 and 515 flops, top chains 0 to 7 of 319 and
320, chain 8 of 259 on ``ring_clk``), and every chain shifts (``make GRADE=r2 scan-shift``).

Timing, power and IR drop
-------------------------

Slack in ps at SS (setup) and FF (hold) with 5% OCV and the specification's uncertainty, from sign-off of
each level and from ``make GRADE=r2 flat-timing``. TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Level
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - partition, sign-off
     - +57.4
     - +8.6
     - +4,995.9
     - +8.6
   * - top, sign-off
     - +138.9
     - +12.7
     - +675.5
     - +12.7
   * - flat, both levels
     - +68.1 (hold at SS +35.4)
     - +9.3 (setup at FF +284.4)
     - +669.8 (hold at SS +35.4)
     - +9.3 (setup at FF +789.3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells LVT / RVT / SLVT (SLVT share)
     - 39 / 14,944 / 305 (2.0%)
     - 44 / 8,359 / 374 (4.26%)
   * - hold cells, every delay cell counted, spares aside
     - 1,134, 2.85% of the cell area
     - 1,091, 5.65%
   * - utilization
     - 53.0% at global placement, 53.6% routed
     - 79.0% of the spine's rows, partitions as macros
   * - power on the workload at TT (*estimate*)
     - 56.5 mW (49.7 mW of it the SRAMs)
     - 230.9 mW, whole block
   * - static IR drop
     - 0.23% (VSS), 0.19% (VDD)
     - 1.05% (VSS, at ``u_part1``'s supply pins), 0.95% (VDD)
   * - DRC
     - 0 on 57 of 285 windows
     - 0 on 284 of 1,419 windows

IR drop together is 1.29% against 3%. Flat over every flop and SRAM clock pin of ``clk``, the spare
registers included (19,044 sinks), insertion is 327.2 ps and skew 46.3 ps at SS, 219.8 and 34.7 ps at FF,
against 595 and 100 ps. The partition clock pins spread 9.1 ps flat (planned at most 8 ps, 3.8 ps at 1.1),
and the top's registers lie −19.3 to +4.5 ps from the port registers' mean of 316.1 ps (planned within 25).

Hand-off
--------

``make GRADE=r2 handoff`` wrote 39 files to ``build/r2/handoff``: the 37 of each grade's hand-off and the
spare lists of both levels. Every partition budget is met in every placed copy, the worst at +17.3 ps
setup (``u_part0`` ``parity_error``) and +7.3 ps hold (``u_part0`` ``rsp_rule[0]``) in ``func``. The pin
order check passed, and ``scan_en`` settles 1,618.3 ps after the pin at SS.

Release runs
------------

One run of everything would have taken about four hours, so the release run was split by design into
two clean clones of 6739090 beside the locked folder, each with an empty build folder, started together:
``make -j3 signoff-derivative`` in one and ``make -j3 signoff-grades`` in the other, both with
``SIGNOFF_WRAP="flock LOCK"`` on one lock file, so that no two sign-off runs of the two clones overlapped.
Builds and own checks of the two clones ran side by side.

``make signoff-derivative`` took 4,793 s (80 minutes) and exited 0. It built the derivative from its
sources to GDS at both levels with the views, flat timing and clock report, and ran its own checks: the
floorplan and scan checks of both levels and the routed top's check (die, ratio, pins, channels,
keep-out), equivalence of the placed partition with its spares against the RTL, the sizes by unit, the
partition channels, the scan shift simulation of all 17 chains and the four-state reset check on its
netlists, the spare lists of both levels, and the SRAM row, spare and floorplan cases. Then sign-off ran
on its partition and its top with ``--record``, and its hand-off was written (excerpts in
``runs/reports/signoff_sgc_partition_r2.txt`` and ``signoff_feltre_sgc_r2.txt``)::

    SIGNOFF PASS sgc_partition_r2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS feltre_sgc_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's DEF, the top's DEF and every flat timing summary of this run equal those of the first
build byte for byte, so the figures above are this run's. The runs wrote 14 and 15 figures of the
derivative to ``runs/signoff.csv``.

``make signoff-grades`` ran release 1.2's run in the other clone: it rebuilt the 1.0 layouts and made the
ECO of 1.1 on them, built the 1.25 GHz grade in full, ran every own check of both grades, signed off
their four configurations with ``--record`` and wrote their hand-off. It took 15,088 s (251 minutes,
part of it waiting on the lock while the derivative's sign-off runs held it) and exited 0. Every layout it built equals release 1.2's byte for byte (the final DEFs of the 1.0 top, the
ECO partition of 1.1 and both levels of the grade), and so do the flat timing summaries and the figures
of every sign-off run, so release 1.2's figures stand for both grades. Its verdicts (excerpts in
``runs/reports/signoff_*_release-1.3.txt``)::

    SIGNOFF PASS sgc_partition_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS feltre_sgc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sgc_partition_wildcard_ports: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN feltre_sgc_wildcard_ports (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The one figure that moved is the hold-cell share, which now counts every delay cell whatever its name:
2.99% in the grade's partition (2.42% by name at 1.2), 2.66% in 1.1's partition (2.25%), and 4.60% at
both tops, where no port buffer had become a delay cell.

The frozen check of 1.1's top was also tried on its own with signoff 1.6d (``--only frozen`` on the
release build of 1.2), and stopped with the same message ("incompatible database schema revision
0.139 > 0.129"), so its ``tool:`` row in ``signoff/pending`` stays.

Release bars
------------

``signoff run --release`` ran on the derivative's two configurations of the derivative clone's build,
each with its own ``--out`` and under the same lock::

    SIGNOFF PASS sgc_partition_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS feltre_sgc_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 837 s and the top's 2,333 s (excerpts in
``runs/reports/signoff_*_r2_release.txt``). The record check found every figure of the derivative in
``runs/signoff.csv``. The release bars were not run again on the grades, whose layouts and sign-off figures equal release
1.2's, where the grade passed them and 1.1's top failed on its frozen item alone.

CI
--

``.ci/run`` ran in a clean clone of 6739090 with an empty HOME and ``env -i`` with the machine's PATH, and
passed in 757 s beside the release runs. With the distribution's Python first on the path, its registry
install of pytest was refused (externally managed), so ``.ci/run`` now installs pytest from the
distribution as well (bf4bfa9). A clean clone of bf4bfa9 with an empty HOME and ``env -i`` with
``PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin`` alone then passed in 793 s, also
beside the release runs (excerpt in ``runs/reports/ci_release-1.3.txt``). It ran the derivative's model
tests (31 passed), sign-off's lock, design, bench and mutants on its partition and the lock on its top,
its partition through global placement with its floorplan and scan check, equivalence proof and
``--early``, its placed top with its check and ``--early``, and the SRAM row, spare list and annotation
cases, besides everything it ran for release 1.2.

After the release commit
------------------------

``make handoff`` now hands off the derivative too, after both grades, and ``make handoff-grades``, which
``signoff-grades`` now calls, hands off the two grades as ``make handoff`` did at 6739090 (82cdeba).

Not run, and open
-----------------

- ``make signoff-1.0`` was not run on this release's builds.
- The derivative's limits carry no die area goal yet. The project's top check holds its die and ratio
  until the specification's limits take it.
- The spare-cell ECO procedure was not rehearsed on a routed layout.
- The grade's top IR drop stays at 1.53%, since only the derivative's spine grid changed.
- 1.1's top stays OPEN on its frozen ``tool:`` row, and is not signed off.
