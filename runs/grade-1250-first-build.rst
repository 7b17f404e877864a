1.25 GHz grade, first build
===========================

The 1.25 GHz grade is the RTL of release 1.1 built afresh for a core period of 0.8 ns, in the outline,
pins and top floorplan of 1.1 (*Feltre-SGC plan*, section 1.25 GHz grade). This record covers the
timing of the 1.1 layouts at 0.8 ns, which set the plan, and the first build of both levels, which
closed without an ECO.

Starting point
--------------

``scripts/endpoint_slack.tcl`` timed the routed 1.1 partition alone under
``constraints/sgc_partition_1250.func.sdc``, and both levels of 1.1 flat under
``constraints/feltre_sgc_1250.func.sdc``, at SS. It lists every endpoint below 0 ps with the cells,
threshold voltages, wire delay and clock arrivals of its worst path.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Partition alone
     - Flat
     - Worst (ps)
     - Cells
     - RVT share
     - Wire (ps)
     - Capture clock against launch (ps)
   * - SRAM address (popcount and base add)
     - 16
     - 64
     - −44.9
     - 14.8
     - 78%
     - 3.3
     - −34.7
   * - popcount first stage, ``u_child_count.full_count``
     - 26
     - 104
     - −43.5
     - 13.4
     - 100%
     - 2.6
     - +2.7
   * - rule compare, ``u_rule_match.match_compare``
     - 4
     - 16
     - −31.2
     - 17.2
     - 86%
     - 4.3
     - +0.8

Cells, RVT share, wire and clock are means over the class. Flat, the same 46 endpoints fail in each of
the four copies, and no path of the top or across a partition port fails. With the wire under 7 ps on
every failing path, the cause is the depth of RVT logic, and on the SRAM address paths the SRAM clock's
lead as well. ``wr_data`` to the write-data register, the partition's worst path at 1.1 (+37.5 ps under
600 ps of input delay), moves to +48.7 ps under the grade's 500 ps.

Synthesis
---------

Synthesis of the partition at 0.8 ns with every threshold voltage allowed kept RVT for 94.8% of the
cells, and its estimate (ideal clocks, wires by fan-out) ended at −53.0 ps. With RVT barred except for
the instantiated clock gates, 99.6% of the cells were LVT and the estimate ended at −32.0 ps, for
14,592.7 against 14,577.6 um² of area with the SRAMs. At 1.1 the estimate had ended at −17.0 ps and the
routed partition at +37.5 ps, so the layout's repairs were expected to close the rest.

.. code-block:: text

   standard cells 13958
     LVT                  13896   99.6%
     RVT                     46    0.3%
     SLVT                    16    0.1%

Layout
------

``make GRADE=1250 part-final`` took 2 min 7 s on 8 threads, and ``make GRADE=1250 top-final`` 5 min
32 s on 4. Global placement measured 53.1% utilization in the fixed outline (``make GRADE=1250
part-check``, every floorplan and scan item passed). Global routing ended without overflow at both
levels, and detailed routing without violations.

.. list-table:: Worst slack by stage (ps), setup at SS, hold at FF
   :header-rows: 1

   * - Stage
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - clock tree and repair
     - +13.8
     - +5.7
     - +42.4
     - +10.1
   * - global route and repair
     - +24.8
     - +10.7
     - +61.3
     - +1.1
   * - detailed route
     - +28.6
     - +10.9
     - +71.5
     - +9.8
   * - final, extracted
     - +28.6
     - +10.9
     - +71.5
     - +9.8

The repairs in placement and after took most cells back to RVT where their slack allowed, so the
routed netlists hold little LVT or SLVT:

.. list-table:: Threshold voltages of the routed levels, in cells
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - ``sgc_partition``
     - 16,581
     - 577
     - 15,451
     - 553
     - 3.34%
   * - ``feltre_sgc``
     - 8,601
     - 411
     - 7,806
     - 384
     - 4.46%

Hold cells take 2.42% of the partition's cell area (1,046 cells) and 4.60% of the top's (842 cells).

Flat timing
-----------

``make GRADE=1250 flat-timing clock-report`` timed both levels flat, with every copy's extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``func``
     - +29.7
     - +27.6
     - +199.3
     - +9.8
   * - ``shift``
     - +561.0
     - +27.6
     - +692.8
     - +9.8

TNS is 0 in every run. Over 19,484 sinks the clock insertion is 317.5 ps and the skew 49.9 ps at SS.

Drop-in
-------

The grade's partition abstract against 1.1's and the grade's top DEF against 1.1's:

.. code-block:: text

   PASS sgc_partition: size 191.808 x 154.98 um and 299 pins as at the start
   PASS die: 445.616 x 342.6 um from ( 0 0 ) as in the reference
   PASS pins: 232 top pins with their direction, layers, shapes and places as in the reference
   PASS partitions: u_part0 FIXED ( 6 10.368 ) FN, u_part1 FIXED ( 247.808 10.368 ) N, ...
   PASS blockages: 8 blockages as in the reference, placement at 207.792 99.09 237.816 129.33, ...

Sign-off of the partition
-------------------------

``signoff run signoff/sgc_partition_1250.toml`` (16 min 23 s) passed 27 checks. Setup slack was
+35.2 ps at SS, hold +10.8 ps at FF, IR drop 0.49%, power 66.7 mW on the workload at 1.25 GHz (of which
59.0 mW is the SRAMs, *estimate*), DRC 0 on 64 of 320 windows. The check ``record`` failed, since the
run was made without ``--record`` and ``runs/signoff.csv`` had no row for the grade yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sgc_partition_1250: run once with --record, and commit it
   SIGNOFF FAIL sgc_partition_1250 (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off of the top
-------------------

``signoff run signoff/feltre_sgc_1250.toml`` (46 min 58 s) passed 28 checks. Setup slack was +77.6 ps at
SS, hold +10.3 ps at FF, IR drop 1.53%, power 272.1 mW for the whole block on the workload (*estimate*),
DRC 0 on 315 of 1,575 windows. The check ``levels`` failed because the partition's run had failed on
its record, and ``record`` failed for the same want of a row:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sgc_partition: build/signoff/sgc_partition_1250/report.json says FAIL
   SIGNOFF FAIL feltre_sgc_1250 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The top's IR drop, 1.53% against 1.09% at 1.1 and within the top's share of 2.0%, is worst at the
bottom of the spine next to the clock's root buffer (204.1, 1.35 um), in the first row. Together with the
partition's 0.49% the two levels drop 2.02% against the limit of 3%.

No ECO was needed. Both failures need only the recorded rows, which the release run writes with
``--record``. The layouts were then rebuilt in another build folder after a change to the router's stage
checks (commit 697901a), with the same partition and top DEFs byte for byte.
