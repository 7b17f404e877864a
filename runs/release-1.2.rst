Release 1.2, the 1.25 GHz grade
===============================

Release 1.2 adds a 1.25 GHz grade of release 1.1: the same RTL, bench and function, synthesized and
laid out afresh for a core period of 0.8 ns, in the die, partition outline, pins and top floorplan of
1.1. The 1.125 GHz grade of releases 1.0 and 1.1 builds as before. The top of 1.1 became a database of
its own. The grade's first build is recorded in *1.25 GHz grade, first build*, and the release run
rebuilt it from the committed files with every figure of the grade's sign-off, flat timing and clock
report to the last digit the same. The first build's DEFs were not kept, so the DEFs were not compared.

Closure by path group
---------------------

The partition's worst setup slack at SS by path group, timed with ``scripts/endpoint_slack.tcl`` on the
routed partition alone (extracted, 5% derates), before (the routed 1.1 partition under the grade's
constraints) and after (the grade's routed partition):

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoints
     - 1.1 at 0.8 ns (ps)
     - Grade (ps)
     - Cells on the path, RVT / LVT / SLVT
   * - SRAM address (popcount and base add)
     - 16 per copy
     - −44.9
     - +29.7
     - 55% / 19% / 27%
   * - popcount first stage (``u_child_count``)
     - 26 per copy
     - −43.5
     - +49.1
     - 81% / 17% / 2%
   * - rule compare (``u_rule_match``)
     - 4 per copy
     - −31.2
     - +47.4
     - 43% / 36% / 21%
   * - ``wr_data`` to the write-data register
     - 128
     - +48.7
     - +35.2
     - 96% / 4% / 0%

The threshold-voltage shares are those of the cells on the worst paths of the group below 80 ps. Synthesis
mapped the partition to LVT, and the repairs in layout took most cells back to RVT where their slack
allowed, so that SLVT sits where the deep paths need it. ``wr_data`` lost 100 ps of budget (500 ps of
input delay against 600) and keeps 35 ps.

Threshold voltages, hold cells and utilization
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT (share)
     - Hold cells (share of cell area)
   * - ``sgc_partition``, 1.25 GHz
     - 16,581
     - 577
     - 15,451
     - 553 (3.34%)
     - 1,046 (2.42%)
   * - ``feltre_sgc``, 1.25 GHz
     - 8,601
     - 411
     - 7,806
     - 384 (4.46%)
     - 842 (4.60%)
   * - ``sgc_partition``, 1.1
     - 15,764
     - 45
     - 15,387
     - 332 (2.11%)
     - 911 (2.25%)
   * - ``feltre_sgc``, 1.1
     - 8,461
     - 61
     - 8,053
     - 347 (4.10%)
     - 830 (4.60%)

The SLVT ceiling is 32% of the cells at each level. The partition measured 53.1% utilization at global
placement in the fixed outline of 1.1 (``make GRADE=1250 part-check``).

Clock, power and IR drop
------------------------

Clock insertion and skew are flat, over all 19,484 flop and SRAM clock pins of ``clk`` in both levels
(``make GRADE=1250 clock-report`` at SS, the hand-off's clock report at FF). Power is sign-off's, at TT
on the workload's activity from the bench run without cell delays, at each grade's own clock; the
SRAMs' share rests on the kit's typical-only model (*estimate*). IR drop is sign-off's static figure
for each level with ideal supplies at its pins; the two levels share the limit of 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz (1.1)
     - 1.25 GHz
   * - insertion and skew, SS (ps)
     - 310.2 / 42.0
     - 317.5 / 49.9
   * - insertion and skew, FF (ps)
     - 213.3 / 36.8
     - 217.5 / 40.4
   * - SRAM clock pins, insertion and skew over all copies, SS (ps)
     - 279.0 / 10.8
     - 281.2 / 13.6
   * - partition power on the workload, of which SRAMs and leakage (mW)
     - 62.9, 56.0, 1.18
     - 66.7, 59.0, 1.18
   * - whole block on the workload (mW)
     - 256.3
     - 272.1
   * - IR drop, partition / top / together
     - 0.48% / 1.09% / 1.57%
     - 0.49% / 1.53% / 2.02%

The grade's insertion is 7 ps longer than 1.1's at SS and its skew 8 ps wider, both well inside 595 ps
and 100 ps. The top's IR drop rose from 1.09% to 1.53%: it is worst at the bottom of the spine next to
the clock's root buffer (204.1, 1.35 um), in the first row; the cause of the rise was not traced. Together with the partition the drop is 2.02% of the 3% limit.

Top of 1.1
----------

The top of 1.1 is now a database of its own. ``eco/wildcard_ports/top_eco.tcl`` opens the routed 1.0 top
database with the 1.1 partition's timing views, reads the 1.1 abstract and moves the four partitions onto
it, and writes ODB, DEF, netlist and extraction under ``build/eco/wildcard_ports/feltre_sgc`` (``make
eco-top``, 17 s). Its DEF, netlist and SPEF equal 1.0's byte for byte, and its reports give 1.0's figures
(setup +100.1 ps, hold +11.4 ps at FF in the flow). The hand-off of 1.1 takes this database.

Sign-off's frozen check was tried with three starts, each with ``--only frozen``:

.. list-table::
   :header-rows: 1

   * - Start
     - Message
   * - the 1.0 top database, ``build/feltre_sgc/6_final.odb``
     - ``openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129``
   * - a DEF written by the router from that database
     - ``frozen.start is the final layout itself``
   * - the 1.0 netlist ``build/feltre_sgc/6_final.v``
     - ``frozen.start is a netlist, which can show only ports, logic, netlist, clock_tree``

The database start, which the configuration now names, can't be read by the OpenROAD that sign-off runs.
A DEF start is byte for byte the final DEF, since 1.1 keeps the top's layout of 1.0, and a netlist start
would drop placement, wiring, pins and outline from what the check keeps. No figures came out. The item
stays in ``signoff/pending`` as a fault of the tool, with these messages, and ``make eco-top-unchanged``
stands in for it (the top's DEF equals the start, and the ECO partition's abstract keeps 1.0's size and
299 pins; a moved pin fails). Sign-off 1.6d, installed before the release run, was tried again: a
database that the router writes holding only the technology LEF is refused by its OpenROAD with the
same schema message, and the release run's frozen check stopped on the 1.0 top database with it.

Release run
-----------

``make signoff`` ran in a clean clone of 2c5bb1d beside the locked folder, with an empty build folder,
as ``make -j3 signoff`` at the Makefile's eight threads a stage. It took 9,326 s (155 minutes) on this
machine, for part of that time beside a CI run (below). It rebuilt the 1.0 layouts from synthesis to
GDS, made the ECO of 1.1 on them with the top of 1.1 as a database of its own, built the 1.25 GHz grade
in full from synthesis to GDS with its views, flat timing and clock report, and ran every own check of
both grades: the floorplan and scan checks of both levels, the final top check (channels, keep-out), the
sizes by unit, the partition channels, the ECO's checks, proof and rule compare path report, the
top-unchanged check of 1.1, the scan shift simulation of all 17 chains and the four-state reset check
on each grade's netlists, the drop-in check of the grade against 1.1 with its cases, the reset-length
proof and the failing cases of every own check. Then sign-off ran on the four configurations, each
partition before its top, with ``--record``, and the hand-off of both grades was written.

Every figure of the grade in this record and in the README is this run's. A first release run, at
5654d7f, was cut off by a restart of the machine while the grade's top was in sign-off, after the grade's
partition had passed; its build folder was lost with it, and the hand-off's constraint form changed
after that commit (beff95e), so the release was run again from the later commit. The verdicts (excerpts in
``runs/reports/signoff_sgc_partition_1250.txt``, ``signoff_feltre_sgc_1250.txt``,
``signoff_sgc_partition_wildcard_ports_release-1.2.txt`` and
``signoff_feltre_sgc_wildcard_ports_release-1.2.txt``)::

    SIGNOFF PASS sgc_partition_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS feltre_sgc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sgc_partition_wildcard_ports: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  frozen       0 of 1 items passed, 79 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129; see build/signoff/feltre_sgc_wildcard_ports/frozen/start.log [open: tool: ...]
    SIGNOFF OPEN feltre_sgc_wildcard_ports (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

Sign-off of the grade's partition took 914 s and of its top 2,209 s, most of it DRC. The runs wrote 14
and 15 figures of the grade to ``runs/signoff.csv`` (rows committed with this record), and wrote the rows
of 1.1 again with the same figures, which left them unchanged. The make target ended with exit 0 and the line "signoff: release 1.2,
both grades, every level and every own check passed". That line was wrong for the top of 1.1: a SIGNOFF
OPEN verdict exits 0, so the recipe could not tell it from a pass. The recipe's last line now says that
each level's verdict is its SIGNOFF line; the top of 1.1 is not signed off.

Hand-off
--------

``make handoff`` wrote both grades, 37 files each (``contents.txt``): GDS, ODB, DEF, netlist and SPEF of
both levels, LEF and Liberty at SS, TT and FF of both levels, the stand-alone constraints per level, mode
and corner, the partition budgets, the pin order, the flat timing summaries, the ``scan_en`` settling
time and the clock report at every partition port register and SRAM clock pin in each placed copy. The
partition budgets are met in every copy of both grades:

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Worst setup
     - Worst hold
   * - 1.1, func
     - +39.8 ps, ``u_part0`` ``parity_error``
     - +5.2 ps, ``u_part0`` ``rsp_id[6]``
   * - 1.1, shift
     - +270.9 ps, ``u_part3`` ``scan_en``
     - +5.2 ps, ``u_part0`` ``rsp_id[6]``
   * - 1.25 GHz, func
     - +29.1 ps, ``u_part1`` ``scan_out[1]``
     - +13.4 ps, ``u_part1`` ``rsp_id[0]``
   * - 1.25 GHz, shift
     - +182.9 ps, ``u_part3`` ``scan_en``
     - +13.4 ps, ``u_part1`` ``rsp_id[0]``

Each of the 16 stand-alone constraint files was read back. The partition files give the flow's slacks
0.000 ps apart. Each top file was read flat and with the partitions as their Liberty views: over the
top's own 5,483 timed endpoints, the worst setup and hold with the views equal the flat figures 0.000 ps
apart in every file (hold 28.990 ps at SS and 9.845 ps at FF in the grade, 34.278 and 11.411 ps in 1.1).

Release bars
------------

``signoff/pending`` lists the top of 1.1's frozen item alone, and ``tb/pending`` does not exist.
``signoff run --release`` ran on the build of the release run after ``make signoff`` had ended, without
``--record``, one configuration at a time, each with an output folder of its own
(``build/signoff-release/NAME``), the grade first. The grade passed the release bars at both levels,
the partition in 985 s and the top in 2,459 s, with every figure within the record's bounds
(excerpts in ``runs/reports/signoff_sgc_partition_1250_release.txt`` and
``signoff_feltre_sgc_1250_release.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sgc_partition_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS feltre_sgc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On 1.1 the partition passed the release bars (1,018 s) and the top failed on its frozen item alone
(2,816 s), since at the release bars an open item fails; every other check of the top of 1.1 passed,
with its figures within the record's bounds (excerpts ``signoff_sgc_partition_wildcard_ports_release-1.2_release.txt``
and ``signoff_feltre_sgc_wildcard_ports_release-1.2_release.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sgc_partition_wildcard_ports: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ERROR frozen       0 of 1 items passed, 100 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129; ... [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL feltre_sgc_wildcard_ports (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The top of 1.1 is therefore not signed off, at the release bars or without them.
CI
--

``.ci/run`` ran in another clean clone of 2c5bb1d with an empty HOME and a bare environment (``env -i``
with PATH alone), beside the release run's sign-off of the grade's top: it passed in 565 s ("ci: every
step passed"), against the 20 minutes allowed.

Not run, and open
-----------------

- ``make signoff-1.0`` was not run on this build. The 1.0 layouts were rebuilt as the ECO's start.
- ``feltre_sgc_wildcard_ports`` stays SIGNOFF OPEN on its frozen item, a fault of the tool
  (``signoff/pending``), with ``make eco-top-unchanged`` standing in.
- DRC ran on sign-off's sampled windows only (64 of 320 in the partition, 315 of 1,575 at the top).
- The rtl check of the grade's partition leaves 112 of 13,967 compare points on random cycles, all in
  ``u_level1``'s child counters; not a full proof.
- One control mutant of the partition survives at both grades (the reset of ``u_level1.hit_decode``),
  as at 1.1.
- The grade has no spare cells.
- The rise of the top's IR drop from 1.09% to 1.53% was located but its cause was not traced.
- Power, SRAM timing and IR drop rest on the typical-only SRAM model (*estimate*), and power leaves out
  glitches (activity from a run without cell delays).
