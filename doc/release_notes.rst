Feltre-SGC release notes
========================

Release 1.7
-----------

Release 1.7 repairs the status read after a ring reset in every part in use: the 1.125 GHz part of
release 1.1, the 1.25 GHz grade, the two-rule derivative with the rules-per-leaf code of release 1.4, and
the low-power revision of release 1.5. The partitions, their layouts, the die, pins, partition places and
keep-out of each part are unchanged; each part's top is a new run from its RTL with the repair. Release 1.7
is built from commit f5400f8.

.. figure:: figures/layout_1.7.png
   :width: 60%

   Routed top level of the 1.125 GHz part, M2 to M7, from the release run of 1.7: 1.0's die, partition
   places and pins around release 1.1's partition.

What is new
~~~~~~~~~~~

- After a ring reset, power-up included, a status read whose header came at ring edge ``f + 2`` or
  ``f + 3`` was taken whatever the core was doing, and could return the parity counters' power-up state,
  or, with the ring reset during the clearing pass after a core reset, a half-cleared count (2 for 170).
  The ring side now holds its view of the core's reset report as "in reset" through a ring reset: a header
  with hop count 0 at ``f + 2`` or ``f + 3`` is refused in reset (status 3), read or write (a write there
  was refused busy before), and from ``f + 4`` the ring side sees the core's own report. It acknowledges a
  report only on a sample of it, so a report open at a ring reset is cleared afresh once the ring side has
  seen it. Every status read taken returns parity counts the core held: 0 after power-up until lookups end
  with parity errors, and around a core reset the counts from before it or those made since it
  (*Feltre-SGC interface*, sections Core reset and Ring reset). Parts of release 1.6 and earlier keep the
  fault: software that runs on them discards the parity counts of the first status read after a ring
  reset (*Feltre-SGC integration notes*, section Release 1.7).
- The interface's drop rule and performed-write rule around a core reset name ``s + 2`` and ``s + 3`` where
  the ring side's sample resolves late, so they agree.
- The interface's table of crossings gives the reset value of the ring side's view of the core's reset
  report as "in reset", as its section Ring reset and the design have it, and the integration notes say
  that after a ring reset frames are refused in reset while the ring side sees a core reset report, in the
  interface's terms (documents only, after the release commit; no design or layout input changed).
- The bench has two new runs, ``power_up_reads`` and ``ring_reset_clear``, each failing on the RTL without
  the repair; ``ring_reset`` and ``ring_reset_ack`` play them.
- Proofs of status reads and writes across ring and core resets, on the RTL of every part (``make
  ring-reset-proof``, in CI; commits d9d64e4 and f7f07b0, after the release commit, no design or layout
  input changed): every read the ring node takes after the power-up ring reset samples Gray registers that
  hold counts the core held, and the core never takes a dropped write request or one request twice, at
  every phase of the two clocks with ring rising edges at least five core cycles apart. The read proof
  fails on the RTL without the repair and on its first form, and with ring edges three core cycles apart,
  which the integration notes now exclude (section Clocks).
- The budget repair of the derivative's top takes the port's path (partition pin and register) and finds
  its cells in the netlist, no longer a list of cell names, which changed with the new top.

Verdicts
~~~~~~~~

The release run was three clean clones of f5400f8 beside the locked folder, each with an empty build
folder, whose sign-off runs were kept one at a time by a lock, at 12 jobs. Every own check and hand-off
passed in each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
     - Power, *estimate*
   * - ``sgc_partition_wildcard_ports``
     - SIGNOFF PASS, 29 checks
     - +38.1
     - +9.7
     - 0.48%
     - 62.9 mW
   * - ``feltre_sgc_wildcard_ports``
     - SIGNOFF PASS, 29 checks
     - +114.7
     - +16.4
     - 1.24%
     - 256.5 mW
   * - ``sgc_partition_1250``
     - SIGNOFF PASS, 27 checks
     - +35.2
     - +10.8
     - 0.49%
     - 66.7 mW
   * - ``feltre_sgc_1250``
     - SIGNOFF PASS, 29 checks
     - +33.0
     - +12.1
     - 1.23%
     - 272.2 mW
   * - ``sgc_partition_r2``
     - SIGNOFF PASS, 27 checks
     - +57.4
     - +8.6
     - 0.23%
     - 56.5 mW
   * - ``feltre_sgc_r2``
     - SIGNOFF PASS, 29 checks
     - +127.8
     - +6.4
     - 1.05%
     - 231.0 mW
   * - ``sgc_partition_lp``
     - SIGNOFF PASS, 28 checks
     - +52.0
     - +9.7
     - 0.34%
     - 42.4 mW (goal 48.0)
   * - ``feltre_sgc_lp``
     - SIGNOFF PASS, 29 checks
     - +111.8
     - +13.1
     - 1.14%
     - 174.5 mW, a bound (goal 200.0)

Flat timing is met in both modes at SS and FF in every part, TNS 0: func setup at SS +43.9, +28.5, +68.1
and +72.3 ps, hold at FF +9.7, +10.8, +8.9 and +9.7 ps. Every partition port budget is met in every copy;
the grade's worst is ``u_part1``'s ``parity_error`` at +5.4 ps. ``make signoff-grades`` took 6,542 s,
``make signoff-lp`` 5,438 s and ``make signoff-derivative`` 1,928 s, each with exit 0. At the release bars
(``--release``), run in each release clone after its make, partition before top, every configuration gives
SIGNOFF PASS with the same figures. CI in a clean clone of f5400f8 with an empty HOME passed in 570 s. Details are
in *Release 1.7, reads after a ring reset in every part in use* among the run records.

Known to be open
~~~~~~~~~~~~~~~~

- The bench reaches the fault's window in a few trials of each sweep, at the clock phases that its
  sweep makes; the proofs cover status reads and the taking and dropping of writes at every phase, but
  not whether a taken write reaches its table, and no simulation skews the counters' bits (the proofs let
  each bit's synchronizer take a change up to half a core cycle late).
- The proofs hold for ring rising edges at least five core cycles apart and on the RTL only; with edges
  three core cycles apart a read can take a half-cleared count.
- The clearing pass repeated for a count that moves during it is not reached from the ports in any
  bench run; the proof's core side reaches it.
- At power-up the core's report is known only once the ring reset has reached the core (ten ring cycles of
  both resets, as the integration notes ask).
- Earlier open items stand (release 1.5's block power is a bound, SRAM figures are estimates, DRC sampled).

Release 1.6
-----------

Release 1.6 repairs two faults of the top's clock-domain crossings in every part in use: the 1.125 GHz
part of release 1.1, the 1.25 GHz grade, the two-rule derivative with the rules-per-leaf code of release
1.4, and the low-power revision of release 1.5. The partitions, their layouts, the die, pins, partition
places and keep-out of each part are unchanged; each part's top is a new run from its RTL with the repair.
Release 1.6 is built from commit 3159c92.

.. figure:: figures/layout_1.6.png
   :width: 60%

   Routed top level of the 1.125 GHz part, M2 to M7, from the release run of 1.6: 1.0's die, partition
   places and pins around release 1.1's partition.

What is new
~~~~~~~~~~~

- A write whose frame met a short core reset could be performed and also reported dropped, and the next
  write could then be taken and lost with no drop recorded. The core's reset report is now a four-phase
  handshake with the ring side, and the ring side holds its request low while it sees the core in reset.
  A taken write whose frame is still arriving at a core reset is performed or dropped and recorded, never
  both, and no dropped write is performed later. The ring side sees the core in reset for four ring
  cycles after a pin pulse of one cycle (five with its request high, one more where a sample resolves
  late), about two before: *Feltre-SGC interface*, section Core reset, gives the window in edges.
- A core reset cleared each parity counter's Gray register in one multi-bit step. Each Gray register now
  changes one bit at an edge; after a core reset it keeps its count until the ring side sees the reset
  and is then cleared bit by bit, so a read returns the counts before the reset or the cleared counts.
- The interface closes five gaps in the ring's write rules: a taken write still arriving at a core reset
  (above), cut writes (not performed, no write in flight, never reported dropped), the ignored data bits
  of targets 10 and 13, and the condition of the busy bit.
- The bench has two new runs, ``reset_write`` and ``gray_steps``, each failing on the RTL without the
  repair, and its model of the reset window follows the handshake.
- The top of 1.1 is a run of its own around the ECO partition, no longer the 1.0 top with the partition's
  views read in; the derivative's top is built from its RTL with the rules-per-leaf code, no longer 1.3's
  with the metal-only change. Both keep the die, pins, partition places and blockages of the tops they
  replace. The derivative's top needed a budget repair on ``u_part0``'s ``parity_error``: four cells
  swapped to SLVT on the routed database.

Verdicts
~~~~~~~~

The release run was three clean clones beside the locked folder, each with an empty build folder, whose
sign-off runs were kept one at a time by a lock, at 12 jobs. Every own check and hand-off passed in each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (commit)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
     - Power, *estimate*
   * - ``sgc_partition_wildcard_ports``
     - SIGNOFF PASS, 29 checks (2dba179)
     - +38.1
     - +9.7
     - 0.48%
     - 62.9 mW
   * - ``feltre_sgc_wildcard_ports``
     - SIGNOFF PASS, 29 checks (2dba179)
     - +124.2
     - +13.5
     - 1.53%
     - 256.4 mW
   * - ``sgc_partition_1250``
     - SIGNOFF PASS, 27 checks (2dba179)
     - +35.2
     - +10.8
     - 0.49%
     - 66.7 mW
   * - ``feltre_sgc_1250``
     - SIGNOFF PASS, 29 checks (2dba179)
     - +54.6
     - +10.8
     - 1.31%
     - 272.0 mW
   * - ``sgc_partition_r2``
     - SIGNOFF PASS, 27 checks (3159c92)
     - +57.4
     - +8.6
     - 0.23%
     - 56.5 mW
   * - ``feltre_sgc_r2``
     - SIGNOFF PASS, 29 checks (3159c92)
     - +107.2
     - +15.4
     - 1.05%
     - 231.0 mW
   * - ``sgc_partition_lp``
     - SIGNOFF PASS, 28 checks (3159c92)
     - +52.0
     - +9.7
     - 0.34%
     - 42.4 mW (goal 48.0)
   * - ``feltre_sgc_lp``
     - SIGNOFF PASS, 29 checks (3159c92)
     - +106.2
     - +15.3
     - 1.68%
     - 174.6 mW, a bound (goal 200.0)

Flat timing is met in both modes at SS and FF in every part, TNS 0. ``make signoff-grades`` took 3,729 s,
``make signoff-lp`` 5,074 s and ``make signoff-derivative`` 1,666 s, each with exit 0. The release
commit is 2dba179; the revision and the derivative were signed off on 3159c92, which differs from it only
in the top's global route stage, and their tops rebuilt from 2dba179 equal those runs' byte for byte. CI
in a clean clone of 2dba179 with an empty HOME passed in 542 s. Details are in *Release 1.6, repair of
the top's crossings in every part in use* among the run records.

Known to be open
~~~~~~~~~~~~~~~~

- ``--release`` was not run on 1.6's configurations; the revision and the derivative were signed off one
  commit before the release commit (above).
- The bench sees the lost second write through its rule on unacknowledged writes only; the core's wait for
  the acknowledge to fall, the repeated clearing pass and a ring reset during an open report are not
  exercised; the one-bit check of the Gray registers runs on the RTL in the project's own target, not in
  sign-off's bench, and no run skews the counters' bits.
- At power-up the core's report is known only once the ring reset has reached the core (ten ring cycles of
  both resets, as the integration notes ask).
- The revision's top IR drop rose to 1.68% (2.02% with the partition), at the spine's weak south-west corner.
- Earlier open items stand (release 1.5's block power is a bound, SRAM figures are estimates, DRC sampled).

Release 1.5
-----------

Release 1.5 is a low-power revision of the 1.125 GHz part, ``sgc_partition_lp`` and ``feltre_sgc_lp``, and
a drop-in for release 1.1: the same die, partition outline and places, pins, pin order and keep-out, the
same function, ring and bench. Each SRAM's clock passes a clock gate of its own, enabled by that SRAM's
read or write, and each trie level loads the key bits still to walk only for a lookup that reads it. The
plan derives both from the power breakdown of 1.1 (*Feltre-SGC plan*, section Low-power revision), and the
design review covers the change of clock structure before its RTL was written (*Feltre-SGC design
review*, rows 33 to 46). Releases 1.0 to 1.4 build as before. Release 1.5 is built from commit a2558d4.

.. figure:: figures/layout_lp.png
   :width: 60%

   Routed top level of the low-power revision, M2 to M7, from the release run of 1.5: 1.1's die and
   partition places, 36 gated SRAMs.

What is new
~~~~~~~~~~~

- The revision's RTL is 1.1's with two patches of its own in ``revision/lp``: the SRAM wrapper's clock
  gate (an ``ICGx4`` SLVT cell that drives the SRAM's clock pin, enable ``ce_in``, test enable
  ``scan_en``), and the walk-key registers. The locked bench, model and cases of 1.1 run on it unchanged.
- The revision's own copy of the SRAM's simulation model is the macro model of both of its sign-off
  configurations. It fails on a clock rise without an access, gives a word that fails every parity check
  once read data has expired, and counts each SRAM's clock edges when asked. It fails on 1.1's RTL, and
  the edges it counts on the workload equal the accesses counted from the bench's log, for all 36 SRAMs
  (``make lp-model-cases lp-access-counts lp-access-count-cases``).
- The partition's tree step is a script of the revision's own (``revision/lp/cts.tcl``), which hangs each
  SRAM's gate on the register tree so that the SRAM pin leads its registers by about 30 ps with the gate
  in the path. 1.0 to 1.4 keep their step.
- Power breakdowns by share and by SRAM from sign-off's figures (``make power-breakdown``), the workload's
  lookups and SRAM accesses (``make workload-accesses``), the slack of every SRAM gate's enable path
  (``make lp-enable-paths``), the hand-off's table of the gate in front of every SRAM clock pin
  (``make lp-sram-clocks``), and each placed copy's own power (``make lp-power-copies``).
- ``make signoff-lp`` builds, checks, signs off and hands off the revision; ``make signoff`` and
  ``make handoff`` include it. CI runs the revision's RTL set and its partition to global placement.
- The README is short, as the specification asks; the release narratives are here.

Power
~~~~~

Sign-off's power check on the workload run at TT, the partition on ``u_part0`` (60% of the workload's
lookups and the most accesses on every SRAM), with each SRAM's 3 mW allowance (*estimates*: the SRAM
figures rest on its typical-only model):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.5
     - Goal
   * - partition (``u_part0``)
     - 62.9 mW, 94.2 pJ a lookup
     - 42.4 mW, 63.5 pJ a lookup
     - at most 48.0 mW
   * - whole block, each copy counted at ``u_part0`` (a bound)
     - 256.3 mW
     - 174.6 mW
     - at most 200.0 mW
   * - ``u_part1``, ``u_part2``, ``u_part3``, each on its own instance
     - as ``u_part0``
     - 34.9, 31.9 and 30.6 mW (148.1, 251.1 and 400.4 pJ a lookup; 5,196, 2,802 and 1,688 lookups)
     - none of their own

The SRAM gate saved 19.9 mW of the partition (its SRAMs' Liberty power fell from 28.96 to 9.29 mW), and the walk-key registers
0.57 mW more (flops 0.30, clock tree 0.18, logic 0.12, less 0.05 for their gates and hold cells). The plan
gives the breakdown before and after.

Verdicts
~~~~~~~~

The release run was two clean clones beside the locked folder, each with an empty build folder, whose
sign-off runs were kept one at a time by a lock, at 12 jobs. ``make signoff-lp`` in a clean clone of
a2558d4 took 10,087 s (168 minutes), part of it waiting on the lock, and ended on its line that every
own check and the hand-off passed (its exit code was not written: the wrapper that records it was
stopped during the hand-off, so that the ``--release`` runs could start beside it). It passed every own
check (floorplan
and scan, equivalence of the placed partition, the top's checks, unit sizes, channels, scan shift, the
four-state reset check, the drop-in check against 1.1, the model copy's cases, the SRAM edge counts and
their case, the enable paths, the SRAM clock cases) and wrote the hand-off with its SRAM clock table:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
     - Power (goal)
   * - ``sgc_partition_lp``
     - SIGNOFF PASS, 28 checks
     - +52.0
     - +9.7
     - 0.34%
     - 42.4 mW (48.0)
   * - ``feltre_sgc_lp``
     - SIGNOFF PASS, 29 checks
     - +100.3
     - +10.4
     - 1.11%
     - 174.6 mW, a bound (200.0)
   * - flat
     - met in both modes at SS and FF
     - +72.3 (func), +685.4 (shift)
     - +9.7 at FF in both modes
     - 1.46% together
     -

``signoff run --release`` on the same build gave SIGNOFF PASS on ``sgc_partition_lp`` (29 checks) and
SIGNOFF PASS on ``feltre_sgc_lp`` (30 checks), so both are signed off at the release bars.

``make signoff-grades`` in the other clone, of commit 3bde6d4, took 10,548 s (176 minutes, part of it
waiting on the lock) and exited 0: SIGNOFF PASS on ``sgc_partition_1250`` (27 checks), ``feltre_sgc_1250``
(29) and ``sgc_partition_wildcard_ports`` (29), and SIGNOFF OPEN on ``feltre_sgc_wildcard_ports`` (29
passed, open on its frozen tool row, tried again there with the same message), every figure equal to the
release run of 1.3. 3bde6d4 holds release 1.4's sources and the revision's locked limits, so the grades are
now signed off on a commit that holds 1.4's changes. It is not the release commit: the revision's
commits after it change files that the grades' builds read (the Makefile's includes, a setting in the
partition's make file, the sign-off, hand-off and CI make files, the four-state runs' file lists, and new
case folders that the patched sources copy). From a2558d4, in a third clean clone and in the release
clone, every DEF, database, netlist and extraction of both levels of 1.0, 1.1, the 1.25 GHz grade, the
two-rule derivative and its changed top of 1.4 equals byte for byte that of the run that signed it off
(the grades' run of 3bde6d4 for 1.1 and the grade, release 1.4's runs of c7270cf for 1.0, whose layouts
the grades' run also rebuilt equal, and for the derivative), and the GDS files rebuilt are equal in
content with only the header's date differing; 1.0's and 1.1's GDS were not rebuilt from a2558d4
(``runs/reports/rebuild_release-1.5.txt``). ``make signoff-1.0`` and
``make signoff-derivative`` were not run again; their verdicts are those of release 1.4's run of c7270cf,
on these same layouts, under unchanged sign-off configurations.

CI in a clean clone of a2558d4 with an empty HOME passed in 1,167 s, beside the release builds and two
sign-off runs.

Details are in *Release 1.5, low-power revision of the 1.125 GHz part* among the run records.

Known to be open
~~~~~~~~~~~~~~~~

- The block's power is a bound: it counts ``u_part0``'s figure four times. The copies' own figures add to
  144.7 mW with the top's own; the SRAM figures rest on the typical-only model with a fixed allowance.
- ``make signoff-grades`` ran on 3bde6d4, not on the release commit, and ``make signoff-1.0`` and ``make
  signoff-derivative`` were not run again; their layouts from a2558d4 equal those they were signed off on
  (above). Their hand-offs and own checks were not rerun on a2558d4.
- The top of 1.1 stays open on its frozen tool row.
- The model copy holds read data for 1.5 periods of the run's ``+period_ns``; a run whose clock differs
  from that setting moves the window, and a capture of expired data that no output uses passes (a node
  register that takes ``valid_read`` in place of ``walk_read``).
- The SRAM edge counts are checked on the workload run by the project's own target, in CI and in
  ``make signoff-lp``, not inside sign-off; an enable high when no lookup needs the SRAM shows there
  and in the power figure only.
- The tree step's leads came out 25.1 to 35.6 ps routed, against a target of 30 ps.

Release 1.4
-----------

Release 1.4 gives word 1 of an accepted status read the part's rules-per-leaf code in bits 11:8: 0 for
four rules, 1 for two and 2 for three (*Feltre-SGC interface*, section Parts and the rules-per-leaf code),
so that software can tell the derivative from a four-rule part before it loads leaves. The two-rule
derivative returns 1 through a metal-only change on its routed top of release 1.3, made from one spare
gate. The plan derives the change (*Feltre-SGC plan*, section Rules-per-leaf code), and the design
review covers it (*Feltre-SGC design review*, rows 21 to 32). Releases 1.0 to 1.3 build as before.
Release 1.4 is built from commit c7270cf.

Withdrawn: the metal layers of release 1.3's derivative. It reads 0, as a four-rule part does, so software
would load four-rule leaves into it and lose rules 2 and 3 of every leaf without an error. Every derivative
must be built from the metal layers of release 1.4. Its base layers are taken as taped out and are
unchanged.

What is new
~~~~~~~~~~~

- The interface gives the field, its values and a table of parts and releases, and says that the code goes
  into accepted reads only, like the rest of the mirror. The integration notes say how software reads it
  before it loads leaves.
- The change's RTL, bench, model and case changes are patches in ``eco/rule_count``, applied after the
  derivative's. The bench checks the code on every accepted read and that every other frame keeps its bits
  11:8, through both resets and in cut and refused frames, and it fails on the RTL of 1.3.
- The metal-only change (``make rule-count-top``) starts from the routed top of 1.3, checked by SHA-256
  against the 1.3 release run. One spare AO22 of the top (``spare_ao22_w1_1``) makes bit 8, and five nets
  are routed again on M2 to M4 in a session that holds every other wire. No instance is added, removed,
  moved or resized. The masks that change are V1, M2, V2, M3, V3 and M4.
- The changed top has its own sign-off configuration, ``feltre_sgc_r2_rule_count``, on the derivative's
  limits with their new die area goal, and a frozen table with goals on the cells and the rerouted nets.
- The hand-off of the changed top (``build/r2/rule_count/handoff``) adds the list of changed layers and
  marks the taken spare in the spare list. ``make handoff`` writes it.
- The specification's limits of the derivative's top carry the die area goal (139,600 to 139,700 um²).
- CI runs coverage on every distinct RTL set, and ``make signoff-1.0`` points to each level's SIGNOFF line.

Verdicts
~~~~~~~~

The release run was two clean clones of c7270cf beside the locked folder, each with an empty build folder,
whose sign-off runs were kept one at a time by a lock, at 12 jobs. ``make signoff-derivative`` took 8,255 s
(138 minutes, part of it waiting on the lock), exited 0, passed every own check of the derivative and of
the change and wrote both hand-offs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
   * - ``sgc_partition_r2``
     - SIGNOFF PASS, 27 checks
     - +57.4
     - +8.6
     - 0.23%
   * - ``feltre_sgc_r2``
     - SIGNOFF PASS, 29 checks
     - +138.9
     - +12.7
     - 1.05%
   * - ``feltre_sgc_r2_rule_count``
     - SIGNOFF PASS, 30 checks
     - +138.9
     - +12.7
     - 1.05%
   * - flat, changed top
     - met in both modes at SS and FF
     - +68.1 (func), +669.8 (shift)
     - +9.3 at FF in both modes
     - 1.29% together

The changed top's frozen check kept 21 of 21 items, with 0 cells added, removed, resized or moved and 5
nets rerouted, and its goals, the die area goal among them, passed. ``signoff run --release`` on the same
build gave SIGNOFF PASS on ``sgc_partition_r2`` (28 checks), ``feltre_sgc_r2`` (30 checks) and ``feltre_sgc_r2_rule_count`` (31 checks), so all three are signed off at the release bars.

``make signoff-1.0`` in the other clone took 5,118 s (85 minutes, part of it waiting on the lock), exited 0
and gave SIGNOFF PASS on ``sgc_partition`` (27 checks) and ``feltre_sgc`` (29 checks), with the lock check
passed at both, on layouts whose sign-off figures equal release 1.0's. Its last line now points to these
SIGNOFF lines.

``make signoff-grades`` was not run for this release, although the release commit changes files that
its builds read: ``tools/router_stage.tcl`` (entries for the three new stages), ``tools/sim.mk`` (a
setting for the top's folder, which defaults to the old one), ``flow/handoff.mk`` and ``flow/spares.mk``
(settings for the changed top's hand-off, which default to the old values). Their stamps therefore change
and make would rebuild them. The figures of the grades and of release 1.1 are those of the release run
of 1.3. In a third clean clone of c7270cf, ``make GRADE=1250 part-gds top-gds`` and ``make eco-part-gds
eco-top-gds`` (513 s, exit 0) rebuilt both levels of the 1.25 GHz grade and of 1.1 with every DEF,
database, netlist and extraction equal byte for byte to those of 1.3's grades run, and the derivative's
and the 1.0 layouts came out equal too, so those verdicts stand on the same layouts. Their sign-off
configurations did not change.

Details are in *Release 1.4, rules-per-leaf code on the derivative* among the run records.

Known to be open
~~~~~~~~~~~~~~~~

- Parts built from the derivative's metal layers of 1.3 can't be told from four-rule parts, so those
  layers are withdrawn.
- The top of 1.1 is not signed off at the release bars while its frozen tool row stands; it was tried again
  for this release with the same message.
- The ring node gives code 0 for a ``RULES_PER_LEAF`` outside 2 to 4, and code 2 has never been built.
- Taking a spare register or a spare delay cell was not rehearsed; this change took a spare gate.
- ``make signoff-grades`` was not run on the release commit (above).


Release 1.3
-----------

Release 1.3 adds the two-rule derivative for a smaller chip: the RTL of release 1.1 with
``RULES_PER_LEAF`` at 2, so that each partition keeps one leaf SRAM, eight SRAMs in all, and the
block 32. It has its own partition outline (181.44 × 147.96 um) and die (424.88 × 328.68 um, 1.29:1), is
closed at 1.125 GHz against the limits of 1.0 with its own cell ceilings (``signoff/*_r2.limits.toml``),
and carries spare cells at both levels. It closed in its first build, without an ECO (*Two-rule
derivative, first build* among the run records). The plan derives its outline, spares and spine grid
(*Feltre-SGC plan*, section Two-rule derivative), and the design review covers it (*Feltre-SGC design
review*, findings 13 to 20). Releases 1.0, 1.1 and 1.2 build as before. Release 1.3 is built from commit
6739090.

What is new
~~~~~~~~~~~

- The derivative's changes are patches in ``derivative/r2``, applied after 1.1's to a copy: the default
  of ``RULES_PER_LEAF`` in the partition, the bench's constant and the folder of its cases, and the
  model's constant. Its cases are made by the locked generator from the patched model, with a case of
  its own (``leaf_half1``) that writes leaf half 1 with rules that would change the results if they
  landed. ``make GRADE=r2`` builds it under ``build/r2``.
- Function: a write to leaf half 1 is accepted and changes nothing, and bit 1 of the rule number in
  ``rsp_rule`` reads 0. The ring can't tell the derivative from a part with four rules per leaf, so the
  chip's software must know the part (*Feltre-SGC integration notes*, section Two-rule derivative).
- The partition is wider than its SRAM row so that the die comes out at 1.29, with channels of 9.104 um,
  and its height gave 52.9% at the first global placement, where the outline was frozen. The pins keep
  1.1's pitch in a band that starts at 3.5 um. The top's die and its ratio are held by the project's
  top check until the specification's limits take the die area.
- Spare cells at both levels, about 1% of the cell area: the gate kinds of release 1.1's ECO, buffers,
  delay cells, ties and spare registers in the scan chains and on the clock tree, four of the top's on
  ``ring_clk``. The hand-off lists them.
- The spine's M5 straps stand at 5.4 um, phased from the spine's edges, which halves the spine's IR
  drop. The 1.25 GHz grade's top drop had risen from 1.09% to 1.53% at the spine's south-west corner,
  which lay 10.6 um from the nearest strap, and a clock tree buffer placed on the bottom rail beside the
  request port buffers took it the rest of the way (*Feltre-SGC plan*, section Two-rule derivative).
- The floorplan stops on a partition netlist whose SRAMs differ from its row, such as one with nine.
- The hold-cell share counts every delay cell whatever its name, at every level and configuration, so
  the 1.1 and 1.25 GHz figures rise a little against release 1.2's.
- ``make signoff`` runs ``signoff-derivative`` and ``signoff-grades``, which can run alone in clean
  clones of one commit.

Verdicts
~~~~~~~~

The release run was split by design into two clean clones of 6739090 beside the locked folder, each with
an empty build folder, whose sign-off runs were kept one at a time by a lock (``SIGNOFF_WRAP``).
``make signoff-derivative`` took 4,793 s (80 minutes), exited 0, passed every own check of the derivative
and wrote its hand-off:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
   * - ``sgc_partition_r2``
     - SIGNOFF PASS, 27 checks
     - +57.4
     - +8.6
     - 0.23%
   * - ``feltre_sgc_r2``
     - SIGNOFF PASS, 29 checks
     - +138.9
     - +12.7
     - 1.05%
   * - flat, derivative
     - met in both modes at SS and FF
     - +68.1 (func), +669.8 (shift)
     - +9.3 at FF in both modes
     - 1.29% together

``signoff run --release`` on the same build gave SIGNOFF PASS on ``sgc_partition_r2`` (28 checks) and
``feltre_sgc_r2`` (30 checks), so the derivative is signed off at the release bars.

.. figure:: figures/layout_r2.png
   :width: 70%

   Routed top level of the two-rule derivative, M2 to M7, from the release run of 1.3: 424.88 x 328.68
   um, four partitions of 181.44 x 147.96 um with eight SRAMs each around the spine.

``make signoff-grades`` in the other clone took 15,088 s (251 minutes, part of it waiting on the lock while the derivative's sign-off runs held it) and gave release 1.2's verdicts again, on
layouts equal to 1.2's byte for byte: SIGNOFF PASS on ``sgc_partition_1250`` (27 checks),
``feltre_sgc_1250`` (29) and ``sgc_partition_wildcard_ports`` (29), and SIGNOFF OPEN on
``feltre_sgc_wildcard_ports``, whose frozen check sign-off's OpenROAD still can't run. Every own check of
both grades passed and their hand-off was written.

After the release commit, ``make handoff`` also hands off the derivative, and ``make handoff-grades``
hands off the two grades alone (82cdeba).

Details are in *Release 1.3, the two-rule derivative* among the run records.

Release 1.2
-----------

Release 1.2 adds a 1.25 GHz grade of release 1.1. Its function, RTL, testbench, latency of 37 cycles,
die, partition outline, partition places and orientations, pins, pin order, monitor keep-out and
channels are those of 1.1, so the chip can take either grade without a floorplan change. It is closed
at a core clock period of 0.8 ns against the same limits as 1.1 (``signoff/*_1250.limits.toml``). The
1.125 GHz grade of releases 1.0 and 1.1 builds exactly as before. Release 1.2 is built from commit 2c5bb1d.

What is new
~~~~~~~~~~~

- The grade is built in full, not as an ECO: the RTL of 1.1 (1.0's with the patch of 1.1 applied to a
  copy) is synthesized again for 0.8 ns, and both levels are laid out with the flow of 1.0 under
  ``build/1250`` (``make GRADE=1250``). Synthesis maps to LVT in place of RVT, and the layout's repairs
  take cells back to RVT where their slack allows. The partition keeps 1.1's outline by a fixed die
  height. The grade closed in its first build, without an ECO (*1.25 GHz grade, first build* among the
  run records).
- The grade's partition takes ``wr_data`` with 500 ps of input delay in place of 600 ps. Every other port
  budget, the top's port delays, the ring clock and the shift clock are those of 1.1.
- ``make grade-drop-in`` holds the grade's partition abstract (size and every pin) and its top DEF (die,
  pins, partition places and orientations, blockages with the keep-out) to 1.1's.
- The top of 1.1 is a database of its own: the routed 1.0 top database with the 1.1 partition's abstract
  and views read in, written by the ECO's top stage as ODB and DEF, and handed off as 1.1's top
  database. Its DEF, netlist and extraction equal 1.0's byte for byte.
- The top's stand-alone constraints name nothing inside a partition, so they read flat and with the
  partitions' Liberty views, and the hand-off check reads them both ways.
- ``make handoff`` hands off both grades, 1.1's into ``build/handoff`` and the grade's into
  ``build/1250/handoff``.

Verdicts
~~~~~~~~

The release run, ``make signoff`` in a clean clone of 2c5bb1d beside the locked folder and with an
empty build folder, took 9,326 s (155 minutes). It rebuilt 1.0 and the ECO of 1.1 on it, built the
grade in full, ran every own check of both grades, wrote the hand-off of both grades and signed off the
four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
   * - ``sgc_partition_1250``
     - SIGNOFF PASS, 27 checks
     - +35.2
     - +10.8
     - 0.49%
   * - ``feltre_sgc_1250``
     - SIGNOFF PASS, 29 checks
     - +77.6
     - +10.3
     - 1.53%
   * - flat, 1.25 GHz
     - met in both modes at SS and FF
     - +29.7 (func), +561.0 (shift)
     - +9.8 at FF in both modes
     - 2.02% together
   * - ``sgc_partition_wildcard_ports``
     - SIGNOFF PASS, 29 checks
     - +38.1
     - +9.7
     - 0.48%
   * - ``feltre_sgc_wildcard_ports``
     - SIGNOFF OPEN, 29 checks passed, frozen open as a fault of the tool
     - +97.9
     - +11.4
     - 1.09%
   * - flat, 1.125 GHz
     - met in both modes at SS and FF
     - +43.9 (func), +669.6 (shift)
     - +9.7 at FF in both modes
     - 1.57% together

``signoff run --release`` on the same build gave SIGNOFF PASS on ``sgc_partition_1250`` (28 checks)
and ``feltre_sgc_1250`` (30 checks), so the 1.25 GHz grade is signed off at the release bars.
On 1.1 it gave SIGNOFF PASS on ``sgc_partition_wildcard_ports`` (30 checks) and SIGNOFF FAIL on
``feltre_sgc_wildcard_ports``, whose frozen item, open as a fault of the tool, fails at the release bars;
its other 30 checks passed.

Details are in *Release 1.2, the 1.25 GHz grade* among the run records.

Known to be open
~~~~~~~~~~~~~~~~

- The top of 1.1 is not signed off: its frozen check can't read the 1.0 top database with sign-off's
  OpenROAD (a fault of the tool, ``signoff/pending``), and ``make eco-top-unchanged`` stands in.
- The grade has no spare cells.
- DRC ran on sampled windows; the rtl check leaves 112 compare points on random cycles; one control
  mutant survives; SRAM timing, power and IR drop are estimates from a typical-only model.
- The top's IR drop rose from 1.09% to 1.53% in the grade; where it is worst is known, its cause was not
  traced.
- ``make signoff-1.0`` was not run on the release build.
- At 2c5bb1d, ``make signoff`` ends with a line that says every level passed, although a SIGNOFF OPEN
  verdict also exits 0; the top of 1.1 was OPEN. The line was corrected after the release run.

Release 1.1
-----------

Release 1.1 changes one behaviour of the partition ``sgc_partition``, in all four placed copies: a rule
whose protocol wildcard is set matches whatever the request's ports are, and its port low, port high and
port select fields are not compared (*Feltre-SGC interface*, section Rule match). In release 1.0 such a
rule, written with its port fields at zero, matched only requests whose selected port was 0. Valid,
direction, priority and tie-break, parity, the response table and the latency of 37 cycles are those
of 1.0, and the dispatcher's range table still compares the port range. Release 1.1 is built from
commit 862af52.

What was rebuilt
~~~~~~~~~~~~~~~~

The change was made as an ECO on the routed 1.0 partition, which make rebuilds from the 1.0 scripts.
The RTL, bench, model, cases, constraints and layout scripts of 1.0 are unchanged, and
``make signoff-1.0`` still signs 1.0 off. The changes to the RTL, bench, model and cases are patches in
``eco/wildcard_ports/``, which make applies to a copy in the build folder.

- The partition's layout gained 17 cells beside the rule compare registers, in sites freed of fill.
  No placed cell moved or was removed, and the clock tree, pins and outline are those of 1.0. Four
  cells on the rule compare paths were swapped to SLVT in their places, and 43 nets were routed
  again. The partition's GDS, abstract, Liberty views and extraction were made again from the ECO's
  database.
- The top's netlist, placement, clock tree, pins and wiring are those of 1.0. Its GDS takes the ECO
  partition's GDS at each copy, and its Liberty views, the flat timing, the clock report and the
  partition budgets were made again with the ECO partition.
- The testbench has a twelfth run, wildcard_ports. Five 1.0 case programs have changed expectations,
  each listed with its reason in ``eco/wildcard_ports/cases.patch``.
- The handed-off constraints stand alone: every port delay names its reference pin, in one file for
  each level, mode and corner (``LEVEL.MODE.CORNER.sdc``), in place of 1.0's copies of the committed
  constraints, which call a procedure of the sign-off command.

Verdicts
~~~~~~~~

The release run, ``make signoff`` in a clean clone of 862af52 beside the locked folder and with an
empty build folder, took 7,100 s (118 minutes, beside the partition's --release run for its last part). It rebuilt 1.0 from synthesis to GDS, made the ECO on it and
signed off both ECO configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static IR drop
   * - ``sgc_partition_wildcard_ports``
     - SIGNOFF PASS, 29 checks
     - +38.1
     - +9.7
     - 0.48%
   * - ``feltre_sgc_wildcard_ports``
     - SIGNOFF OPEN, 29 checks passed, frozen open as a fault of the tool
     - +97.9
     - +11.4
     - 1.09%
   * - flat, both levels
     - met in both modes at SS and FF
     - +43.9 (func), +669.6 (shift)
     - +9.7 at FF in both modes
     - 1.57% together

The partition's frozen check measured 17 cells added, 0 removed, 0 moved and 4 resized, with 43 nets
routed again, against its own targets of at most 100 added and none moved or removed. The top's frozen
check stops on a start equal to its final layout, which is the point of release 1.1 at the top. That
item stands in ``signoff/pending`` with the reason, and ``make eco-top-unchanged`` stands in for it.

Every own check passed: the floorplan and scan checks, the scan shift simulation of all 17 chains on the
ECO partition's netlist, the four-state reset check on the patched RTL and netlists, the proof of the
routed ECO netlist against the patched RTL, the rule compare path report, the top-unchanged check, every
failing case of the own checks, the reset-length proof and the hand-off, with its budget check (worst
+39.8 ps setup and +5.2 ps hold) and the check of the stand-alone constraints (within 0.05 ps of the
flow's worst slacks). The flat clock insertion is 310.2 ps and the skew 42.0 ps at SS, as in 1.0. Details
are in *Release 1.1, wildcard ports* among the run records.

``signoff run --release`` then ran on both ECO configurations of the same build, partition first. It
gave SIGNOFF PASS on ``sgc_partition_wildcard_ports`` (30 checks, its figures within the bounds of
``runs/signoff.csv``) and SIGNOFF FAIL on ``feltre_sgc_wildcard_ports`` (30 checks passed, frozen failed),
because the release bars allow nothing open. Release 1.1's partition is signed off at the release bars;
its top is not, while the frozen item stands.

Known to be open
~~~~~~~~~~~~~~~~

- The top's frozen check is open as a fault of the tool, as above, so the top is not signed off at the
  release bars.
- The one partition mutant survivor of 1.0, the reset of ``u_level1.hit_decode``, survives on the
  patched RTL too (*Mutants*).
- The rtl check proves 13,858 of 13,967 partition compare points, and the other 109 rest on random
  cycles, all in ``u_level1``'s child counters, which the ECO does not touch.
- DRC runs on a sample of windows, as the sign-off command draws them.
- Figures that involve the SRAMs rest on a typical-only model and are estimates.
- The handed-off constraints of the top name registers inside the partition copies, so they serve flat
  timing, not a top timed with the partition's Liberty views.
- ``make signoff-1.0`` was not run on this build. The 1.0 layouts that it signs off are the ECO's start,
  rebuilt by the release run from the 1.0 scripts, with the figures of 1.0.

Release 1.0
-----------

Feltre-SGC 1.0 is the security-group classifier block ``feltre_sgc`` in ASAP7 at 1.125 GHz: a top level
with its dispatcher, merge, write ring node and clock distribution, and four placed copies of the
hardened partition ``sgc_partition``, each with nine 256 x 128 SRAMs. It is built from commit
b2693b2.

Contents
~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~

- One partition mutant survives, the reset of ``u_level1.hit_decode``, which only a one-cycle reset at
  the partition's pin could expose. The top never sends one (*Mutants*).
- The rtl check proves 13,854 of 13,967 partition compare points, and the other 113 rest on random
  cycles.
- DRC is run on a sample of windows, as the sign-off command draws them.
- Figures that involve the SRAMs rest on a typical-only model and are estimates.
- ``scan_en`` settles over its tree in 1.6 ns, which the tester's rule in *Feltre-SGC integration
  notes* covers.
- The design places 71,449 cells against the first estimate of 102,000, as the plan's sizes explain.
