Feltre-SGC 1.0 release notes
============================

Feltre-SGC 1.0 is the security-group classifier block ``feltre_sgc`` in ASAP7 at 1.125 GHz: a top level
with its dispatcher, merge, write ring node and clock distribution, and four placed copies of the
hardened partition ``sgc_partition``, each with nine 256 x 128 SRAMs. It is built from commit
b2693b2.

Contents
--------

- RTL of both levels (``rtl/``), the self-checking testbench with eleven runs (``tb/``) and the Python
  reference model (``model/``).
- Constraints by mode for both levels (``constraints/``), functional and scan shift.
- The layout flow under make (``flow/``, ``scripts/``, with the tool-specific parts in ``tools/``), from
  synthesis to GDS for both levels, the flat timing, the hand-off and the sign-off configuration
  (``signoff/``).
- The specification, plan, integration notes and design review (``doc/``), and the run records
  (``runs/``).

The hand-off is built by ``make handoff`` into ``build/handoff/`` and is not committed:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``feltre_sgc.gds``
     - top with the four partitions merged
     - ``flow/scripts/top_gds.py`` on the routed top
   * - ``sgc_partition.gds``
     - partition with the kit's cells merged
     - ``flow/scripts/merge_gds.py``
   * - ``*.odb``, ``*.def``
     - routed databases of both levels
     - the final stage of each level
   * - ``*.v``, ``*.spef``
     - netlists and extractions of both levels
     - the final stage of each level
   * - ``sgc_partition.lef``, ``feltre_sgc.lef``
     - abstracts
     - ``flow/common/views.tcl``
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``
     - timing views of both levels, one session a corner, from constraints without the driving cell
     - ``flow/common/views.tcl``, checked by ``scripts/view_corners.py``
   * - ``*.func.sdc``, ``*.shift.sdc``
     - constraints of both modes for both levels
     - copied from ``constraints/``
   * - ``sgc_partition.budgets.tsv`` and ``.txt``
     - every partition port's budget in each mode against the flat figure in each placed copy
     - ``scripts/partition_budgets.tcl`` and ``.py``
   * - ``pin_order.csv`` and ``.txt``
     - every partition pin in its own frame and in each placed copy, and the top's pins
     - ``scripts/pin_order.py``
   * - ``clock_report.txt``, ``clock_handoff.tsv``
     - insertion and skew at every partition port register and SRAM clock pin, per copy, at SS and FF
     - ``scripts/clock_report.py``
   * - ``flat_timing_*.txt``
     - flat setup and hold in both modes at SS and FF
     - ``scripts/flat_timing.tcl``

Verdicts
--------

The release run, ``make signoff`` in a clean clone of b2693b2 with an empty build folder, took 4,820 s
and gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
   * - ``sgc_partition``
     - SIGNOFF PASS, 26 checks
     - +37.6
     - +9.7
     - 0.48%
   * - ``feltre_sgc``
     - SIGNOFF PASS, 28 checks
     - +97.9
     - +11.4
     - 1.09%
   * - flat, both levels
     - met in both modes at SS and FF
     - +43.9 (func), +669.6 (shift)
     - +9.7 at FF in both modes
     - 1.57% together

Every own check passed: the floorplan and scan checks, the scan shift simulation, the four-state reset
check, the sizes by unit, the reset-length proof, every failing case of the own checks and the
hand-off's budget check, met in every placed copy in both modes (worst +40.0 ps setup and +5.7 ps
hold). The flat clock insertion is 310.2 ps and the skew 42.0 ps at SS over 19,484 flops and SRAM
clock pins. Details are in *Release 1.0* among the run records.

``signoff run --release`` then ran on both levels of the same build, with nothing listed in
``signoff/pending`` or ``tb/pending``, and gave SIGNOFF PASS on ``sgc_partition`` (27 checks) and on
``feltre_sgc`` (29 checks), each level's figures within the bounds of ``runs/signoff.csv``. Release 1.0
is signed off at the release bars.

Known to be open
----------------

- One partition mutant survives, the reset of ``u_level1.hit_decode``, which only a one-cycle reset at
  the partition's pin could expose. The top never sends one (*Mutants*).
- The rtl check proves 13,854 of 13,967 partition compare points, and the other 113 rest on random
  cycles.
- DRC is run on a sample of windows, as the sign-off command draws them.
- Figures that involve the SRAMs rest on a typical-only model and are estimates.
- ``scan_en`` settles over its tree in 1.6 ns, which the tester's rule in *Feltre-SGC integration
  notes* covers.
- The design places 71,449 cells against the first estimate of 102,000, as the plan's sizes explain.
