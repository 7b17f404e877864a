Release 1.0
===========

``make signoff`` ran in a clean clone of b2693b2 with an empty build folder. It built both levels from
synthesis to GDS, ran every own check, the sign-off command on the partition and then on the top, and
the hand-off. It took 4,820 s (80 minutes) on this machine, beside a CI run for part of the time.

Verdicts
--------

::

    SIGNOFF PASS sgc_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS feltre_sgc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: every level and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgc_partition``
     - ``feltre_sgc``
   * - Setup WNS at SS, sign-off (ps)
     - +37.6
     - +97.9, partitions by their views
   * - Hold WNS, sign-off (ps)
     - +9.7
     - +11.4
   * - Static IR drop, VDD
     - 0.48%
     - 1.09%
   * - DRC
     - 0, on 64 of 320 windows
     - 0, on 315 of 1,575 windows
   * - LVS
     - pass
     - pass
   * - Cells at synthesis
     - 13,508
     - 6,081
   * - Cell area (um²)
     - 2,723.2
     - 1,516.3
   * - Hold cells, share of cell area
     - 2.25%
     - 4.60%
   * - Power, workload at TT (mW)
     - 62.8
     - 256.0
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The own checks passed: the floorplan and scan check of both levels, the scan shift simulation of all
17 chains, the four-state reset check on the RTL and the synthesized netlists, the sizes by unit, the
channel count, every failing case of the project's own checks, the reset-length proof and the
hand-off with its budget check. Flat timing, with each partition copy's extraction read by path:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
   * - func SS
     - +43.9
     - +34.3
     - 0
   * - func FF
     - +267.0
     - +9.7
     - 0
   * - shift SS
     - +669.6
     - +34.3
     - 0
   * - shift FF
     - +788.9
     - +9.7
     - 0

Hand-off
--------

``make handoff``, the last step of the run, wrote 34 files to ``build/handoff/`` (``contents.txt``):
both GDS, both routed databases and DEFs, both netlists and extractions, both levels' LEF and Liberty at
SS, TT and FF, the constraints of both modes for each level, the flat timing summaries, the budgets,
the pin order and the clock report. Excerpts, from b2693b2:

``sgc_partition.budgets.txt``, worst slack per copy::

    func: worst slack by placed copy, setup at the setup corner, hold at the hold corner (ps)
      u_part0: setup +40.0 at parity_error, hold +5.7 at rsp_id[6]; 296 ports, 1 with an untimed side
      u_part1: setup +75.5 at parity_error, hold +6.2 at rsp_rule[5]; 296 ports, 1 with an untimed side
      u_part2: setup +147.7 at scan_in[6], hold +12.0 at rsp_action[3]; 296 ports, 1 with an untimed side
      u_part3: setup +98.8 at scan_out[0], hold +9.8 at rsp_id[6]; 296 ports, 1 with an untimed side
    shift: worst slack by placed copy, setup at the setup corner, hold at the hold corner (ps)
      u_part0: setup +699.1 at scan_en, hold +5.7 at rsp_id[6]; 296 ports, 0 with an untimed side
      u_part1: setup +697.8 at scan_en, hold +6.2 at rsp_rule[5]; 296 ports, 0 with an untimed side
      u_part2: setup +277.3 at scan_en, hold +12.0 at rsp_action[3]; 296 ports, 0 with an untimed side
      u_part3: setup +270.7 at scan_en, hold +9.8 at rsp_id[6]; 296 ports, 0 with an untimed side

The untimed side in ``func`` is ``scan_en``, which the functional constraints hold at 0.

``pin_order.txt``::

    sgc_partition own frame: 297 pins on the west edge, M4, y 10.524 to 67.356 um, smallest step 0.192 um; clk at (0.042, 33.180)
    u_part0 in feltre_sgc: 297 pins on the east edge, M4, y 20.892 to 77.724 um, smallest step 0.192 um; clk at (197.766, 43.548)
    u_part1 in feltre_sgc: 297 pins on the west edge, M4, y 20.892 to 77.724 um, smallest step 0.192 um; clk at (247.850, 43.548)
    u_part2 in feltre_sgc: 297 pins on the east edge, M4, y 187.740 to 244.572 um, smallest step 0.192 um; clk at (197.766, 210.396)
    u_part3 in feltre_sgc: 297 pins on the west edge, M4, y 187.740 to 244.572 um, smallest step 0.192 um; clk at (247.850, 210.396)
    feltre_sgc: 70 pins on the north edge, M5, x 199.308 to 245.676 um, smallest step 0.672 um; ring_clk at (222.828, 342.558)
    feltre_sgc: 160 pins on the south edge, M5, x 202.476 to 233.004 um, smallest step 0.192 um; clk at (222.828, 0.042)

``clock_report.txt`` at SS, with the same groups at FF in the file (``clock_handoff.tsv`` lists the
1,152 port register and SRAM clock pins one by one)::

    clk      all                               19484 sinks  insertion  310.2 ps  skew   42.0 ps
    clk      u_part0 port_register               279 sinks  insertion  305.9 ps  skew    6.9 ps
    clk      u_part3 port_register               279 sinks  insertion  300.8 ps  skew    6.9 ps
    clk      all copies port_register           1116 sinks  insertion  305.9 ps  skew   12.0 ps
    clk      u_part0 sram                          9 sinks  insertion  279.0 ps  skew    5.7 ps
    clk      all copies sram                      36 sinks  insertion  279.0 ps  skew   10.8 ps
    partition clock pins 117.9 117.7 112.1 111.8 ps, spread 6.1 ps (planned at most 8)
    CORNER FF
    clk      all                               19484 sinks  insertion  213.3 ps  skew   36.8 ps
    clk      all copies port_register           1116 sinks  insertion  210.5 ps  skew   16.8 ps
    clk      all copies sram                      36 sinks  insertion  188.7 ps  skew   12.3 ps

Release bars
------------

Nothing was listed in ``signoff/pending`` or ``tb/pending``. ``signoff run --release`` ran on both
levels of the same build, partition first, without ``--record``, since a release compares the figures
with ``runs/signoff.csv`` as the release run wrote it::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sgc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 1957 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS feltre_sgc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A first attempt with ``--record`` stopped at once with SIGNOFF ERROR, because a release does not write
the record it compares with.

Not checked
-----------

- The sign-off command's lock check had no locked folder to compare with in the clone and reported
  N/A. The working checkout's lock check passed (``signoff lock``).
- DRC at the top ran on the command's sample of the die's windows, as at every run.
