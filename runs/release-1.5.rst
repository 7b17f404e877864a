Release 1.5, low-power revision of the 1.125 GHz part
=====================================================

Release 1.5 is a revision of the 1.125 GHz part with release 1.1's function, built afresh in 1.1's die,
outline, places and pins, that gates each SRAM's clock with the SRAM's own access and loads each trie
level's walk key only for a lookup that reads the level (*Feltre-SGC plan*, section Low-power revision).
Its levels are ``sgc_partition_lp`` and ``feltre_sgc_lp``, with power goals of 48.0 mW for the partition
and 200.0 mW for the block in mode ``func`` at TT. Release 1.5 is built from commit a2558d4. The figures
below come from its release run, whose layouts of both levels equal those of the development build of
the same sources byte for byte (DEF, netlist and extraction), and the picture is
``doc/figures/layout_lp.png`` from that run.

Power before and after
----------------------

Sign-off's power check on the bench's workload run (22,062.8 ns, 24,845 core cycles) at TT, with each
SRAM's 3 mW allowance; the partition is taken on ``u_part0``, as at 1.1. The shares are sorted from
``power/instances.tsv`` by ``make power-breakdown`` and add up to sign-off's ``power_mw`` exactly.

.. list-table:: Partition ``u_part0``, mW (*estimates* for the SRAMs)
   :header-rows: 1

   * - Share
     - 1.1 (release run of 1.3)
     - SRAM gate alone (first build)
     - Release 1.5
   * - SRAM level 1 to level 7, Liberty
     - 3.19 to 3.24 each, 22.53
     - 1.28, 1.26, 1.10, 0.90, 0.81, 0.73, 0.65: 6.73
     - 1.28, 1.26, 1.10, 0.90, 0.81, 0.72, 0.65: 6.73
   * - SRAM leaf halves, Liberty
     - 3.23, 3.21
     - 1.28, 1.28
     - 1.27, 1.26
   * - SRAM allowance, 9 × 3.0
     - 27.00
     - 27.00
     - 27.00
   * - clock-tree buffers (tree builder and SRAM clock buffers)
     - 2.34 + 0.15
     - 2.26
     - 2.08
   * - clock gates
     - 0.08 (46)
     - 0.13 (55)
     - 0.16 (75)
   * - flip-flops, behind a gate / ungated
     - 3.51 / 0.21
     - 3.47 / 0.22
     - 3.17 / 0.21
   * - hold cells
     - 0.06
     - 0.04
     - 0.06
   * - other logic
     - 0.59
     - 0.61
     - 0.49
   * - partition
     - 62.91
     - 43.01
     - 42.44
   * - energy a lookup (14,739 lookups of partition 0)
     - 94.2 pJ
     - 64.4 pJ
     - 63.5 pJ

.. list-table:: The top's own power, mW, with the four partitions counted at ``u_part0``'s figure
   :header-rows: 1

   * - Share
     - 1.1
     - Release 1.5
   * - four partitions (4 × the partition's figure)
     - 251.62
     - 169.77
   * - clock tree: tree builder / trunk, taps and pads
     - 0.84 / 0.94
     - 0.90 / 1.00
   * - clock gates
     - 0.04
     - 0.04
   * - flip-flops, behind a gate / ungated
     - 1.34 / 0.32
     - 1.33 / 0.32
   * - hold cells
     - 0.26
     - 0.25
   * - other logic
     - 0.97
     - 0.99
   * - the top's own
     - 4.71
     - 4.83
   * - block, a bound with every copy at ``u_part0``
     - 256.33
     - 174.60

The top's own power rises by 0.12 mW with its fresh tree (1.1's top is 1.0's layout). Each other copy's
own figure, from sign-off's power check on its instance (``make lp-power-copies``,
``runs/reports/power_copies_release-1.5.tsv``): ``u_part1`` 34.89 mW, ``u_part2`` 31.89 mW and ``u_part3``
30.64 mW, for 5,196, 2,802 and 1,688 lookups. With ``u_part0``'s 42.44 mW they add to 139.85 mW, and with
the top's own to 144.68 mW, 29.9 mW under the bound.

Changes and their savings
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason from the breakdown
     - Saving, measured
   * - SRAM clock gate (``revision/lp/rtl.patch``, tree step ``revision/lp/cts.tcl``)
     - the SRAM clock pins took 27.3 of 62.9 mW, charged on every edge, while a level's SRAM is accessed
       on 16.9 to 37.6% of the cycles and a leaf half on 36.0%
     - 19.89 mW (62.91 to 43.01), against 19.4 estimated from the accesses; the SRAM clock buffers of 1.1
       (0.15 mW) went with it
   * - walk-key registers (``revision/lp/rtl_walk_key.patch``)
     - after the SRAMs the gated flops are the largest share (3.47 mW), most of it in the levels' request
       registers, whose key bits are used only while the walk goes on
     - 0.57 mW (43.01 to 42.44): flops 0.30, tree 0.18, logic 0.12, less 0.03 for 20 new gates and 0.02 of
       hold cells

No other change was made. Leakage (1.18 mW) is the SRAMs' own in the model, so no threshold swap could
reduce it. The ungated flops (0.21 mW) and the ungated part of the tree (about 0.6 mW) are the next shares;
no change to them was tried.

SRAM clocks
-----------

Each SRAM's clock pin is driven by its own ``ICGx4_ASAP7_75t_SL``, whose clock pin the tree step hangs on a
tap of the register tree (``reports/sram_clock_gates.txt`` of the hand-off):

.. list-table:: Partition, slow corner
   :header-rows: 1

   * - SRAM
     - Tap of its gate
     - After the tree step: arrival for target (ps)
     - Routed: latency / registers' mean / lead (ps)
   * - level 1
     - ``clkbuf_3_0__f_clk``
     - 217.2 for 219.1
     - 191.0 / 226.6 / 35.6
   * - level 2
     - ``clkbuf_3_1__f_clk``
     - 218.0 for 219.3
     - 194.4 / 226.6 / 32.1
   * - level 3
     - ``clkbuf_leaf_3_clk``
     - 224.2 for 219.4
     - 201.5 / 226.5 / 25.1
   * - level 4
     - ``clkbuf_leaf_3_clk``
     - 217.1 for 219.5
     - 196.9 / 227.1 / 30.2
   * - level 5
     - ``clkbuf_leaf_3_clk``
     - 216.8 for 218.8
     - 195.8 / 226.7 / 30.9
   * - level 6
     - ``clkbuf_3_1__f_clk``
     - 216.6 for 219.4
     - 192.8 / 227.1 / 34.3
   * - level 7
     - ``clkbuf_leaf_6_clk``
     - 220.2 for 218.5
     - 195.5 / 226.0 / 30.5
   * - leaf half 0
     - ``clkbuf_leaf_4_clk``
     - 221.4 for 217.7
     - 195.4 / 225.7 / 30.3
   * - leaf half 1
     - ``clkbuf_leaf_6_clk``
     - 208.4 for 217.8
     - 190.2 / 225.7 / 35.5

Flat, the 36 SRAM clock pins lie from 280.2 to 298.3 ps at SS and 190.0 to 205.0 ps at FF, each SRAM
6.7 to 7.4 ps apart between the four copies. Every gate's enable path (``make lp-enable-paths``):

.. list-table:: Worst slack into each gate's enable (ps)
   :header-rows: 1

   * - Gate
     - Placed, setup at SS
     - Routed, setup at SS
     - Routed, hold at FF
   * - level 1
     - +262.3
     - +292.6
     - +155.1
   * - level 2
     - +246.1
     - +261.5
     - +156.7
   * - level 3
     - +227.0
     - +246.6
     - +135.8
   * - level 4
     - +266.8
     - +280.3
     - +147.6
   * - level 5
     - +309.6
     - +333.8
     - +134.0
   * - level 6
     - +223.4
     - +258.5
     - +148.3
   * - level 7
     - +260.8
     - +283.0
     - +139.4
   * - leaf half 0
     - +176.0
     - +216.7
     - +140.9
   * - leaf half 1
     - +241.0
     - +244.4
     - +135.8

The worst setup paths start at the write-target register (``write_target``, four to seven cells), the
worst hold paths at the level above's decode registers. The gates are clocked 78 to 88 ps at SS and 47 to
54 ps at FF before the registers that launch their enables.

Timing against 1.1
------------------

.. list-table:: Worst slack (ps), flat, 5% OCV; 1.1 from the release run of 1.5's grades clone (3bde6d4)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1 / 1.5
     - Hold 1.1 / 1.5
   * - func, SS
     - +43.9 / +72.3
     - +34.3 / +35.2
   * - func, FF
     - +267.1 / +254.5
     - +9.7 / +9.7
   * - shift, SS
     - +669.6 / +685.4
     - +34.3 / +35.2
   * - shift, FF
     - +788.9 / +791.4
     - +9.7 / +9.7

TNS is 0 in every run. Per level at sign-off: partition +52.0 ps setup and +9.7 ps hold (1.1: +38.1 /
+9.7), top +100.3 ps setup and +10.4 ps hold (1.1: +97.9 / +11.4). The partition budgets are met in every placed copy, worst
+26.2 ps setup (``parity_error`` in ``u_part0``) and +14.0 ps hold in ``func`` (1.1: +39.8 / +5.2).

Clock insertion and skew over all 19,484 flops and SRAM clock pins: 335.1 / 54.9 ps at SS and 227.3 / 38.8
ps at FF (1.1: 310.2 / 42.0 and 213.3 / 36.8). The SRAM pins are the earliest sinks (280.2 ps at SS). The
partition's own tree takes 227.6 ps at SS in the flow (1.1: 200.2), with its flops within 23.0 ps. The
partition clock pins lie within 7.6 ps of each other, and the top's flops from -16.4 to -0.1 ps of the
port registers' mean (318.3 ps). Hold cells are 2.84% of the partition's cell area (1,175) and 5.02% of the
top's own (942); SLVT 1.79% of the partition's cells and 4.24% of the top's. The partition was at 53.1% at
global placement. Scan shift passes all nine chains and the four-state reset check passes on the
revision's RTL and netlists.

Bench, coverage and mutants
---------------------------

The twelve bench runs of 1.1 pass on the revision's RTL with the model copy, in the simulator and in
Verilator at sign-off, with latency 37 and no stall. Coverage is 100% of lines and branches; 30 of 30
drawn mutants and 19 of 20 control mutants are caught (sign-off's ``mutants`` figures 100% and 95%).
The model copy's cases (``make lp-model-cases``): its unit bench passes and eight faulty copies of it
fail; 1.1's RTL fails on it (36 SRAMs clocked without an access, the first at 6.216 ns)::

    fakeram_256x128 feltre_sgc_tb.dut.u_part0.u_level1.u_table.u_ram: clock rise at 6.216 ns with ce_in low (the clock gate passed an edge without an access)

A node register that takes its word a cycle early fails the workload run (20 errors, 12 of them
parity-error responses on the expired word). On the workload, the clock edges of the 36 SRAMs equal the
accesses replayed from the bench's log (116,254 in all), and with level 3's enable forced high the bench
still passes and the four level-3 SRAMs differ (24,845 edges against 7,837, 3,567, 1,646 and 962).

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - power of 1.1, sorted by share (release run of 1.3's grades clone)
     - SRAM clock pins 27.3 of 62.9 mW; allowance 27.0; every other share under 4 mW
   * - workload replay of partition 0
     - 14,739 lookups; level SRAMs enabled on 16.9 to 37.6% of cycles, leaf halves on 36.0%; the gated
       estimate 43.5 mW
   * - design review of the plan
     - ten findings (rows 37 to 46); the gate into a buffer would have needed taps two levels above 1.1's,
       so the wrapper's gate drives the SRAM pin itself
   * - first build, SRAM gate alone
     - partition 43.01 mW (``--only power``), SRAM leads 27.7 to 33.7 ps routed, flow setup +79.9 ps
   * - second build, with the walk-key registers
     - 42.44 mW (``--only power``); partition latency +24 ps, flow setup +50.6 ps, hold cells 848 to 1,175
   * - sign-off of the partition on the development build (without ``--record``)
     - 28 checks passed; only ``record`` failed, for want of a row; ``power_mw`` 42.443
   * - the copy's stale-read case with ``valid_read`` in place of ``walk_read``
     - passed the bench: the extra words are never used, so the case became a node register a cycle early
   * - four-state reset check of the revision's RTL, first
     - stopped: the simulator had no model of the SLVT gate; the run's file list now takes renamed models
       for cells that the RTL instantiates
   * - CI, clean clone of a2558d4
     - passed in 1,167 s beside the release builds and two sign-off runs

Release run
-----------

Two clean clones beside the locked folder, each with an empty build folder; every sign-off run of both
went through one lock (``SIGNOFF_WRAP="flock LOCK"``, ``SIGNOFF_JOBS=12``), so each duration includes waits
for the other clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Duration
     - Exit
     - SIGNOFF lines (lock check)
   * - ``make signoff-lp``, clone of a2558d4
     - 10,087 s (168 minutes)
     - success line (code not written)
     - SIGNOFF PASS ``sgc_partition_lp``: 28 passed; SIGNOFF PASS ``feltre_sgc_lp``: 29 passed (lock passed
       in each); each other copy's ``--only power``: 34.886, 31.890 and 30.635 mW
   * - ``signoff run --release``, same build
     - 1,072 s and 2,629 s of sign-off, started during the hand-off
     -
     - SIGNOFF PASS ``sgc_partition_lp``: 29 passed; SIGNOFF PASS ``feltre_sgc_lp``: 30 passed (lock passed in each)
   * - ``make signoff-grades``, clone of 3bde6d4
     - 10,548 s
     - 0
     - SIGNOFF PASS ``sgc_partition_1250``: 27; SIGNOFF PASS ``feltre_sgc_1250``: 29; SIGNOFF PASS
       ``sgc_partition_wildcard_ports``: 29; SIGNOFF OPEN ``feltre_sgc_wildcard_ports``: 29 passed, open on
       frozen (its tool row)
   * - rebuild from a2558d4 of the grade, the derivative and its changed top, third clone
     - 1,153 s
     - 0
     - every DEF, database, netlist and extraction equal to the signed-off runs', GDS equal in content
       (``runs/reports/rebuild_release-1.5.txt``); 1.0's and 1.1's layouts came from the release clone
   * - ``make ci``, fourth clone of a2558d4, HOME empty, ``env -i`` with a plain PATH
     - 1,167 s
     - 0
     - sign-off's lock, design, bench, coverage and mutants on every RTL set
       (``runs/reports/ci_release-1.5.txt``)

The grades' sign-off figures equal those of the release run of 1.3 line for line, and the release
clone's layouts of the revision equal the development build's byte for byte. The sign-off excerpts are
``runs/reports/signoff_*_release-1.5.txt``.

Not run or not checked
----------------------

- ``make signoff-grades`` on the release commit: it ran on 3bde6d4 (above); the layouts it signed off
  were rebuilt from a2558d4 and compared.
- ``make signoff-1.0`` and ``make signoff-derivative``: not run again; their layouts were rebuilt from
  a2558d4 and compared with release 1.4's run. Their hand-offs and own checks were not rerun on a2558d4.
- The GDS of 1.0 and 1.1 were not rebuilt from a2558d4 (their DEFs were).
- A whole sign-off run of the revision's top before the release run: the development build's partition
  was signed off (all but ``record``), its top was judged by the flow's checks and flat timing alone.
- DRC ran on sign-off's sample of windows, as for every release.
- No change to the ungated flops or the ungated part of the clock tree was tried.
