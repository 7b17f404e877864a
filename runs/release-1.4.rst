Release 1.4, rules-per-leaf code on the derivative
===================================================

Release 1.4 gives word 1 of an accepted status read the part's rules-per-leaf code in bits 11:8 and
makes it on the derivative by a metal-only change of its routed top of release 1.3, from one spare gate
(*Feltre-SGC plan*, section Rules-per-leaf code). The derivative reads 1, every four-rule part 0. The
metal layers of 1.3, which also read 0, are withdrawn. Release 1.4 is built from commit c7270cf. The figures below come from its release run, whose changed
top equals the first build's byte for byte (DEF), and the pictures of the changed area are
``doc/figures/rule_count_area.png`` (x 195 to 225 um, y 250 to 328 um) and
``doc/figures/rule_count_spares.png`` (the w1 cluster), both from that run, with release 1.3 on the left.

The change
----------

The RTL patch (``eco/rule_count/rtl.patch``) gives the ring node a ``RULES_PER_LEAF`` parameter, which the
derivative's top sets to 2, and writes ``{20'd0, RULE_CODE, 5'd0, busy, in_reset, dropped}`` into word 1
of the mirror, with ``RULE_CODE`` 0 for four rules, 1 for two and 2 for three. For code 1 only bit 8 of
word 1 changes, and the gates of 1.3 already compute both factors of its new term:

.. list-table::
   :header-rows: 1

   * - Net of 1.3
     - Driver
     - Function
   * - ``_03696_``
     - AND2 ``_06931_``
     - inverted ring reset and the data-word decode (``ring_in_valid``, ``frame_word`` not 0, no start)
   * - ``_03686_``
     - AND2 ``_06921_``
     - ``reply_read`` and the word-1 decode
   * - ``net2030``
     - hold buffer ``hold2039``
     - data input of ``ring_out_data[8]`` at 1.3, 0 wherever the term is 1

``spare_ao22_w1_1`` takes A1 = ``_03696_``, A2 = ``_03686_`` and B1 = B2 = ``net2030``, and its output
(``rule_count_data8``) drives the register's D. The field was first planned at bit 3, whose data net
``_03714_`` climbs to M5 with four V4 vias between its AO332 and the register, as does bit 4's. A new
route for it would have changed a held layer, so the field went to the byte boundary at bits 11:8, whose
bit 8 data net lies on M2 and M3.

Spare taken
-----------

The netlist stage ranks the top's eight spare AO22 gates by estimated wire to the four pins they join
(``reports/spare_choice.tsv``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Cluster, side
     - Centre (um)
     - To ``ring_out_data[8]`` (um)
     - Wire estimate (um)
   * - ``spare_ao22_w1_1``, taken
     - w1, west
     - 203.283, 254.745
     - 82.2
     - 282.9
   * - ``spare_ao22_w1_0``
     - w1, west
     - 203.283, 253.665
     - 83.3
     - 287.2
   * - ``spare_ao22_e1_1``
     - e1, east
     - 222.183, 254.205
     - 74.4
     - 304.1
   * - ``spare_ao22_e1_0``
     - e1, east
     - 222.021, 253.935
     - 74.5
     - 304.6
   * - ``spare_ao22_w0_0``, ``_w0_1``, ``_e0_0``, ``_e0_1``
     - w0, e0
     - y 85.0 to 86.0
     - 242.4 to 251.3
     - 959.1 to 980.4

One gate of kind AO22 was taken, from cluster w1, and no register, buffer or delay cell. The spare list of
the changed top marks it (``use`` taken) and passes with 96 of 96 spares.

Nets, layers and wire
---------------------

.. list-table:: Wire of the five touched nets (um) and vias, from the two DEFs
   :header-rows: 1

   * - Net
     - Change
     - 1.3: M2 / M3 / M4
     - 1.4: M2 / M3 / M4
     - Vias 1.3 → 1.4 (V1, V2, V3)
   * - ``_03696_``
     - gains A1
     - 2.21 / 7.25 / 6.19
     - 4.42 / 65.43 / 4.18
     - 13, 16, 5 → 14, 20, 7
   * - ``_03686_``
     - gains A2
     - 1.19 / 1.01 / 0
     - 2.09 / 60.34 / 0
     - 5, 4, 0 → 6, 7, 0
   * - ``net2030``
     - loses the register, gains B1 and B2
     - 0.14 / 0.16 / 0
     - 2.99 / 68.74 / 10.51
     - 1, 2, 0 → 3, 4, 4
   * - ``rule_count_data8``
     - new: spare to the register
     - none
     - 13.09 / 68.54 / 0
     - none → 1, 6, 0
   * - ``spare_low_w1``
     - loses four spare inputs
     - 5.36 / 3.17 / 0
     - 4.99 / 3.17 / 0
     - 37, 16, 0 → 33, 14, 0
   * - total
     -
     - 8.90 / 11.59 / 6.19
     - 27.57 / 266.22 / 14.69
     - 56, 38, 5 → 57, 51, 11

The change adds 18.7 um of M2, 254.6 um of M3 and 8.5 um of M4, and no wire on M1 or above M4. The
scratch route took 2 seconds (one violation after its first pass, none after the second).

.. list-table:: Layers from the two GDS files (``reports/changed_layers.tsv``), flattened
   :header-rows: 1

   * - Layer
     - XOR area (um²)
     - Box of the difference (um)
   * - V1
     - 0.0036
     - 203.058, 254.682 to 204.372, 313.434
   * - M2
     - 0.3702
     - 203.053, 254.682 to 216.571, 323.514
   * - V2
     - 0.0100
     - 203.076, 254.682 to 216.594, 323.514
   * - M3
     - 4.6620
     - 203.076, 254.749 to 216.594, 323.519
   * - V3
     - 0.0043
     - 203.076, 254.784 to 214.038, 320.520
   * - M4
     - 0.4541
     - 203.065, 254.784 to 214.049, 320.520

Every other layer of the 45 in the files is unchanged, M1 among them: the five V1 vias removed and six
added all land inside M1 pins of cells, so the merged M1 mask is the same. The first comparison expected
M1 to change and failed on it (``FAIL M1 is expected to change but did not``), and the list was set to the
six layers measured.

What was held, and how
----------------------

- The start: the netlist stage first checks that the routed top's DEF and database equal, by SHA-256, those
  of the 1.3 release run (clean clone of 6739090). ``make GRADE=r2`` rebuilt them byte for byte at every
  stage stamp that the tools' files changed.
- The other nets' wiring: in the scratch session every net but the five is a special net whose wires and
  vias are special shapes, which the routers neither move nor route. Only the five nets' routes leave that
  session, and they are written into the netlist stage's database, which holds every other wire of 1.3.
  ``read_def -incremental`` was tried first and left the five nets without wires, so the routes are
  written with the wire encoder.
- The cells: no instance is added, removed, moved or resized, and the tie net keeps dont_touch.
- Sign-off's frozen check, with the DEF of 1.3 as start (sign-off's OpenROAD can't read the router's
  database): ports, netlist (but for the spare and its register), clock tree, placement, base layers,
  pins, pin order and outline kept, and no change on V4 to Pad.

.. list-table:: Frozen check (``--only frozen``, before the release run)
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 5
     - 5
   * - items
     -
     - 21 of 21 passed, the netlist with 2 changes excepted

Timing against 1.3
------------------

.. list-table:: Worst slack (ps), flat, 5% OCV, the partition of 1.3 in each copy
   :header-rows: 1

   * - Mode, corner
     - Setup 1.3 / 1.4
     - Hold 1.3 / 1.4
     - Worst setup on ``ring_clk`` 1.3 / 1.4
     - Worst hold on ``ring_clk`` 1.3 / 1.4
   * - func, SS
     - +68.1 / +68.1
     - +35.4 / +35.4
     - +2,380.0 / +2,220.6
     - +51.4 / +51.4
   * - func, FF
     - +284.4 / +284.4
     - +9.3 / +9.3
     - +2,692.0 / +2,618.8
     - +16.9 / +16.9
   * - shift, SS
     - +669.8 / +669.8
     - +35.4 / +35.4
     - +6,380.0 / +6,220.6
     - +51.4 / +51.4
   * - shift, FF
     - +789.3 / +789.3
     - +9.3 / +9.3
     - +6,692.0 / +6,618.8
     - +16.9 / +16.9

TNS is 0 in every run. The new path through the spare is now the worst setup path on ``ring_clk``
(``ring_in_start`` to ``ring_out_data[8]``, +2,205.7 ps at the top's own timing) and leaves 80.7 ps of hold
at FF. The insertion and skew are 1.3's: ``clk`` 327.2 / 46.3 ps at SS and 219.8 / 34.7 ps at FF over
19,044 sinks, ``ring_clk`` 176.9 / 26.6 ps at SS and 107.7 / 10.2 ps at FF, with the earliest ring sink
0.1 ps later at SS. In the hand-off the partition budgets move by at most 0.3 ps (worst +17.3 ps setup
and +7.3 ps hold in ``func``, as at 1.3), and ``scan_en`` still settles 1,618.3 ps after its pin. The top's
summary (+138.9 ps setup at sign-off, +12.7 ps hold), hold cells (1,091, 5.65%), SLVT share (374 of 8,777,
4.26%) and cell counts are 1.3's. The scan shift passes all nine chains on the changed top (2,480 shift
cycles on ``clk``, 359 on ``ring_clk``), and the four-state reset check passes on the patched RTL and on the
changed top's netlist.

Bench
-----

All twelve bench runs pass on the 1.4 RTL in the simulator and in Verilator. On the 1.3 RTL the run
``ring_frames`` fails on the new checks (``make rule-count-bench-1.3``)::

    BENCH FAIL 278870 ns: ring edge 56: status read word 1 00000000 gives rules-per-leaf code 0, expected 1
    BENCH FAIL 278870 ns: ring program cycle 29: ring_out 1 0 00000000, model 1 0 00000100
    ERROR: .../feltre_sgc_tb.sv:222: BENCH FAIL 20 errors in run ring_frames

In a run of sign-off's coverage and mutant checks alone on the sources of the first build
(``--only coverage,mutants``), coverage of the 1.4 set was 468 of 468 lines and 126 of 126 branches, and
of the default draw of mutants 30 of 30 were caught (one equivalent, one set aside) and 20 of 20 control
mutants, as on the 1.3 set; a second draw (seed 2) caught 30 of 30 and 20 of 20. The release run's sign-off
passed both checks again (coverage 3 of 3 items, mutants 2 of 2). No draw landed on the new constant. Copies of the RTL that write
the code into every frame, or leave it out for four ring cycles after either reset, fail the bench.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - netlist read of the 1.3 top, bits 3 to 31 of word 1
     - bits 3 and 4 have M5 wires on their data nets; the field moved to bits 11:8
   * - scratch route, first
     - stopped under ``--no-guess`` on the global router's note that timing is not available (GRT-0300);
       that message now passes in the scratch stage alone
   * - routes back by ``read_def -incremental``
     - the five nets stayed without wires; the final stage writes them with the wire encoder
   * - frozen check, first (``--only frozen``)
     - PASS, 19 of 19 items, nets rerouted 5
   * - layout sign-off, ``--only`` every layout and logic check (38.5 minutes)
     - 20 checks passed (equiv, rtl, frozen, drc, lvs, slack, clocks, electrical among them); power, ir and
       levels could not read the partition's report, which a sign-off run of ``sgc_partition_r2`` started
       by mistake beside it had emptied; goals lacked the bench figures that ``--only`` left out
   * - GDS comparison, first
     - failed on M1 expected to change; the list is the six layers measured
   * - frozen check with the netlist kept and no exception
     - 2 changes, the spare and the register; both are excepted by name

Release run
-----------

Two clean clones of c7270cf beside the locked folder, each with an empty build folder. Every sign-off run
of both clones went through one lock (``SIGNOFF_WRAP="flock LOCK"``, ``SIGNOFF_JOBS=12``), so each
duration includes waits for the other clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Duration
     - Exit
     - SIGNOFF lines (lock check)
   * - ``make signoff-derivative``
     - 8,255 s
     - 0
     - SIGNOFF PASS ``sgc_partition_r2``: 27 passed; SIGNOFF PASS ``feltre_sgc_r2``: 29 passed; SIGNOFF PASS
       ``feltre_sgc_r2_rule_count``: 30 passed (lock passed in each)
   * - ``signoff run --release``, same build
     - 616 s, 1,642 s and 1,750 s of sign-off, ending at 01:09, 01:36 and 02:05 after waits for the lock
     -
     - SIGNOFF PASS ``sgc_partition_r2``: 28 passed; SIGNOFF PASS ``feltre_sgc_r2``: 30 passed; SIGNOFF PASS
       ``feltre_sgc_r2_rule_count``: 31 passed (lock passed in each)
   * - ``make signoff-1.0``
     - 5,118 s
     - 0
     - SIGNOFF PASS ``sgc_partition``: 27 passed; SIGNOFF PASS ``feltre_sgc``: 29 passed (lock passed in each)
   * - ``make ci``, third clone, HOME empty, ``env -i`` with a plain PATH
     - 849 s
     - 0
     - sign-off's lock, design, bench, coverage and mutants on every RTL set (``runs/reports/ci_release-1.4.txt``)

The sign-off figures of the derivative's two levels and of 1.0's equal those of their earlier releases
(``runs/reports/signoff_*_release-1.4.txt``), and the rebuilt layouts are byte for byte those of 1.3's
release run: the derivative's DEF and database (checked by the change's start hashes), and the 1.0
partition's and top's DEF and database against the grades' clone of 1.3. The changed top's sign-off is
``runs/reports/signoff_feltre_sgc_r2_rule_count.txt``; its setup and hold figures (+138.9 / +12.7 ps),
power (230.9 mW), IR drop (0.95% VDD, 1.05% VSS) and die area (139,650 um²) are those of
``feltre_sgc_r2``. Its bench ran in Verilator in the sign-off (16 of 16 items) and its gate-level
simulation (24 of 24).

``make signoff-grades`` was not run on c7270cf. The commit changes files that the grades' builds read
(``tools/router_stage.tcl``, ``tools/sim.mk``, ``flow/handoff.mk``, ``flow/spares.mk``), in entries and
settings whose defaults keep the grades' behaviour, so make rebuilds them. In a third clean clone of
c7270cf, ``make GRADE=1250 part-gds top-gds`` and ``make eco-part-gds eco-top-gds`` took 513 s and exited
0, and every DEF, database, netlist and extraction of both levels of the 1.25 GHz grade and of 1.1 equals
that of 1.3's grades clone byte for byte (SHA-256). Their sign-off configurations did not change, so their
figures and verdicts stay those of the release run of 1.3, on the same layouts. Their stand-alone
constraints, hand-off and own checks were not rerun.

The frozen check of ``feltre_sgc_wildcard_ports`` was tried again with ``--only frozen`` on the build of
1.3's grades clone and stopped as before (``incompatible database schema revision 0.139 > 0.129``), so
the top of 1.1 stays open on its tool row.

Not run or not checked
----------------------

- The grades' and 1.1's sign-off, own checks and hand-off (above); their layouts were rebuilt and compared.
- Taking a spare register or delay cell: not needed by this change.
- The three-rule code: in the RTL, model and bench, but no part is built with it.
- DRC ran on sign-off's sample of 284 of the top's 1,419 windows. In the first build's layout sign-off the
  sample held a window (9) over part of the new M3 run; the rest of the new wiring was not checked by DRC.
