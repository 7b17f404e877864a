Release 1.7, reads after a ring reset in every part in use
==========================================================

Release 1.7 repairs one fault of the top's clock-domain crossing in ``sgc_write_cdc``, in every part in
use: the 1.125 GHz part of release 1.1, the 1.25 GHz grade, the two-rule derivative with the
rules-per-leaf code of release 1.4, and the low-power revision of release 1.5. The partitions are
unchanged. Each part's top is a new run from its RTL with the repair. Release 1.7 is built from commit
f5400f8. The figures below come from its release run, and the picture ``doc/figures/layout_1.7.png``
is the top of the 1.125 GHz part from that run.

The fault
---------

Release 1.6 left the parity error counters' Gray registers without a reset, holding their value after a
core reset until the ring side acknowledged the core's reset report and then setting them to the cleared
count one bit an edge. That relied on the ring side refusing reads while the registers could change. After
a ring reset, though, the ring side's synchronized view of the report restarted from its reset value, "not
in reset", so a read whose header was sampled at ring edge ``f + 2`` or ``f + 3`` was taken whatever the
core was doing (*Feltre-SGC design review*, row 49):

- at power-up, in each release order of the two resets, such a read returned the Gray registers' power-up
  state (in the bench's first power-up trial without the repair, word 2 was ``c8f44401``, counts of 1,
  68, 244 and 200, with no lookup made);
- with a ring reset during the clearing pass after a core reset, the ring reset cleared the ring side's
  acknowledge, the core stopped its pass with some bits set, and such a read returned a code that decodes
  to a count never held (2 for a count of 170, in the bench's first such trial without the repair).

The repair
----------

``repair/reset_crossing/rtl_ring_reset.patch``, applied after ``rtl.patch`` to the sources of every part:

- The ring side's synchronizer of the core's reset report resets to "in reset". A header with hop count 0
  sampled at ring edge ``f + 2`` or ``f + 3`` is refused in reset (status 3), read or write; from ``f + 4``
  the ring side sees the core's own report, sampled from ``f + 2``.
- The ring side never acknowledges that reset value: two registers (``report_sampled``), cleared by the
  ring reset, hold the acknowledge low until the synchronizer holds a sample of the report, so the
  acknowledge can rise again at ``f + 4`` at the earliest. A report open at the ring reset, or begun
  during it, is acknowledged again once the ring side has seen it, and the core then clears the Gray
  registers afresh from bit 7.

The first form of the patch had the reset value alone, acknowledged like a report. The bench's sweep of
a ring reset across the clearing pass failed on it in 2 to 5 of 148 trials: a core reset whose report
rose just after ring edge ``f + 2`` was sampled low there, the acknowledge of the reset value let the core
start its pass, and a read at ``f + 4``, seen out of reset, took a half-cleared count::

    BENCH FAIL 43576790 ns: ring_reset_clear trial 57 (ring_clk 4.99 ns, core reset 14 core cycles after the ring reset's first edge, ring reset of 1 ring cycles, reads of 4 words from f + 4): read taken at f + 4 gives parity counts 15000008, expected aa000008 (before the core reset) or 0

The gating of the acknowledge closed it, and the interface no longer describes an acknowledge of the
reset value. ``repair/reset_crossing/must_fail_ring_reset_ack.diff`` takes the gating out of a copy of the
repaired RTL, on which ``ring_reset_clear`` must fail; it is never applied to the design.

Bench
-----

``repair/reset_crossing/tb_ring_reset.patch`` goes into every part's bench copy after ``tb.patch``, and
``model_ring_reset.patch`` into the model copy (``model_ring_reset_r2.patch`` adjusts the derivative's
model test of the first read after a ring reset). The bench follows the interface's sections Core reset and
Ring reset as they now read: headers at ``f + 2`` and ``f + 3`` must be refused in reset, and a report that
the core has not ended when the ring side's acknowledge falls is seen in reset until a clearing pass that
starts after ``f + 4`` has ended. The runs ``ring_reset`` and ``ring_reset_ack`` play the new runs after
their own, so sign-off's bench runs them; both also run alone.

- ``power_up_reads``: 72 trials of both resets held low for 12 to 15 ring cycles and released together,
  ring first (the core eight ring cycles later) or core first (the ring three or eight later), a read or
  write at ``f + 2`` or ``f + 3``, and reads until one is taken, which must give counts of 0. The Gray
  check of ``tb/parity_gray_check.sv`` gives the Gray registers random values at time 0 and at each
  trial; each trial ends with 1 to 40 lookups with parity errors, whose counts the next trial reads back.
- ``ring_reset_clear``: 290 trials. Partition 3 counts 170 (Gray 1111_1111) through a protocol-52 range
  entry and a root with a parity error, partition 0 counts 1 to 30, then a three-cycle core reset; the
  ring reset is swept from 40 core cycles before the core reset to 30 after it, one to three ring cycles
  long, at ``ring_clk`` 4.99 and 5.01 ns, with read headers at ``f + 2`` and ``f + 3`` and whole reads from
  ``f + 4`` (a second sweep from ``f + 5`` or ``f + 6``) until one is taken, which must give the counts
  from before the core reset or 0; a last read must give 0.
- In the ``ring_reset`` cases the read at ``f + 2`` now leaves refused in reset with its data unchanged,
  and the writes at ``f + 2`` and ``f + 3`` refused in reset, not busy.

``make repair-bench-unrepaired`` runs them on the RTL without ``rtl_ring_reset.patch``, where each must
fail with its own messages, on 1.1's RTL and on the derivative's::

    BENCH FAIL 188870 ns: power_up_reads trial 0 (resets released together, 12 ring cycles, ring_clk 5.00 ns): read header at f + 2 left with status 1, expected 3 (refused in reset)
    BENCH FAIL 198870 ns: power_up_reads trial 0 (resets released together, 12 ring cycles, ring_clk 5.00 ns): read taken at f + 2 after power-up gives parity counts c8f44401, expected 0
    BENCH FAIL 772570 ns: ring_reset_clear trial 0 (ring_clk 4.99 ns, ring reset at r + 1 for 2 ring cycles, core reset 0 core cycles after a ring edge, reads of 3 words): read header at f + 3 left with status 1, expected 3 (refused in reset)
    BENCH FAIL 782550 ns: ring_reset_clear trial 0 (ring_clk 4.99 ns, ring reset at r + 1 for 2 ring cycles, core reset 0 core cycles after a ring edge, reads of 3 words): read taken at f + 3 gives parity counts 02000003, expected aa00001c (before the core reset) or 0

and ``ring_reset_clear`` on the copy that acknowledges the reset value (above). ``make repair-bench-sim``
runs every run of 1.1's and the derivative's design descriptions and the four runs of the repair on the
repaired RTL at 0.8888 ns, and the repair's runs at 0.8 ns: 40 runs pass, and the 10 must-fail cases fail
as they must. The longest listed run is ``ring_reset_ack`` at 2.6 s of the design description's 40 s.
On 1.1's repaired RTL at 0.8888 ns, ``ring_reset_clear`` takes its first read with the counts from before
the core reset in 21 trials and with 0 in 269, and refuses 316 reads in reset from ``f + 4``;
``power_up_reads`` refuses 24 reads at ``f + 2``, 24 at ``f + 3`` and 64 from ``f + 4``, and takes its
first read by ``f + 14``.

Layouts
-------

The partitions are those of the earlier releases: their sources and scripts did not change. Each top is a
new run from its RTL with the repair, in the floorplan of its 1.6 top (die, pins, partition places,
blockages); top builds take about three minutes each at three threads.

The derivative's new top left ``u_part0``'s ``parity_error`` over its budget, as 1.6's had::

    FAIL func u_part0/parity_error max: flat 387.2 ps against a budget of 380.0 ps, slack -7.2 ps

through three repeaters and an AND2 to ``u_spine0.response_parity_a``, all RVT. The budget repair of 1.6
named its four cells, and the new top no longer had ``rebuffer1433``: the final stage stopped. The final
stage now takes the path as ``PIN:REGISTER`` (``TOP_BUDGET_SLVT_PATHS``) and gives SLVT twins to every RVT
or LVT cell both in the pin's fan-out and in the register's fan-in: here ``rebuffer200``, ``rebuffer199``,
``rebuffer970`` and ``_09580_``, the same four stages of the path as at 1.6. The port then meets its budget by 122.3 ps (hand-off
budget check PASS). A missing register, a pin with no path to the register and a missing pin each stop the
stage with their own message. At commit 2dba179 the list of 1.6's four names runs as it did.

.. list-table:: Each part's top at 1.7 against 1.6 (sign-off and flat at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - 1.125 GHz part (1.6 / 1.7)
     - 1.25 GHz grade (1.6 / 1.7)
     - Derivative (1.6 / 1.7)
     - Low-power revision (1.6 / 1.7)
   * - top, sign-off setup / hold (ps)
     - +124.2 / +13.5 / +114.7 / +16.4
     - +54.6 / +10.8 / +33.0 / +12.1
     - +107.2 / +15.4 / +127.8 / +6.4
     - +106.2 / +15.3 / +111.8 / +13.1
   * - flat func setup SS / hold FF (ps)
     - +43.9 / +9.7 / +43.9 / +9.7
     - +29.7 / +10.8 / +28.5 / +10.8
     - +68.1 / +9.3 / +68.1 / +8.9
     - +72.3 / +9.7 / +72.3 / +9.7
   * - flat shift setup SS (ps)
     - +659.0 / +677.0
     - +586.7 / +573.2
     - +654.3 / +650.4
     - +663.1 / +655.6
   * - clock insertion / skew, SS (ps)
     - 311.2 / 44.6 / 311.3 / 42.9
     - 317.4 / 49.8 / 318.1 / 49.2
     - 327.9 / 45.5 / 327.8 / 46.1
     - 334.8 / 55.0 / 334.8 / 53.0
   * - top cells / hold share / SLVT
     - 8,504 / 4.22% / 4.36% / 8,885 / 5.77% / 3.92%
     - 8,718 / 4.86% / 4.13% / 8,922 / 5.73% / 4.1%
     - 9,011 / 5.98% / 4.23% / 8,697 / 3.87% / 4.35%
     - 8,870 / 6.09% / 4.16% / 8,433 / 3.83% / 4.2%
   * - top IR drop, worst rail
     - 1.53% / 1.24%
     - 1.31% / 1.23%
     - 1.05% / 1.05%
     - 1.68% / 1.14%
   * - block power, workload at TT (mW, *estimate*)
     - 256.4 / 256.5
     - 272.0 / 272.2
     - 231.0 / 231.0
     - 174.6 / 174.5
   * - worst port budget slack, func setup / hold (ps)
     - +40.0 / +0.0 / +30.5 / +11.0
     - +34.4 / +15.6 / +5.4 / +14.4
     - +57.1 / +11.6 / +35.0 / +11.5
     - +50.2 / +15.4 / +68.2 / +9.3

Sinks on ``clk`` are unchanged (19,491 in the 1.125 GHz parts, 19,051 in the derivative); the two new
registers are on ``ring_clk``, whose scan chain now holds 258 flops (262 in the derivative). The top's hold
buffers differ from 1.6's by up to 2.3 points of its cell area with the new placements, and every share is
under the limit of 10%. The grade's worst port budget is ``u_part1``'s ``parity_error`` at +5.4 ps, met.
The revision's partition power is 42.44 mW (goal 48.0), its block 174.5 mW as a bound (200.0), and the
other copies alone 34.88, 31.89 and 30.64 mW, as at 1.6. Scan shift passes all nine chains and the
four-state reset check passes on each part's RTL and netlists in the release runs. Top mutants: 100% drawn
and 100% control in each top; partitions 100% and 95% (the known ``u_level1.hit_decode`` survivor).

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - the four new tops on the first form of the patch
     - ``--only slack,electrical`` passed on each; the derivative's final stage stopped on a budget cell
       name of 1.6 that no longer existed, and without the swap its top met every budget (worst +50.9 ps)
   * - the bench's new runs on the first form
     - ``ring_reset_clear`` failed in 2 to 5 of 148 trials at each clock (above); the patch took its
       present form
   * - the four new tops on the present patch
     - ``--only slack,electrical`` passed on each; the derivative missed the budget of ``u_part0``'s
       ``parity_error`` by 7.2 ps, and the budget repair by path met it by 122.3 ps
   * - ``feltre_sgc_wildcard_ports`` at the release bars in the development build
     - 29 checks passed, ``levels`` failed: the partition's sign-off in that build was older than the ECO
       copy's ``sgc_write_cdc.sv``, which the partition's configuration lists
   * - release clones of f5400f8, CI, and the release bars in the clones
     - every sign-off run PASS, every own check and hand-off passed (below)

Release run
-----------

Three clean clones of f5400f8 beside the locked folder, each with an empty build folder; every sign-off
run went through one lock, at 12 jobs, so each duration includes waits for the others (and for one
sign-off run of the development build at the release bars, below, which held the lock for 26 minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - Duration
     - Exit
     - SIGNOFF lines
   * - ``make signoff-derivative``
     - 1,928 s
     - 0
     - SIGNOFF PASS ``sgc_partition_r2`` (27 checks), SIGNOFF PASS ``feltre_sgc_r2`` (29); hand-off written
   * - ``make signoff-lp``
     - 5,438 s
     - 0
     - SIGNOFF PASS ``sgc_partition_lp`` (28), SIGNOFF PASS ``feltre_sgc_lp`` (29), power goals passed; each
       other copy's ``--only power``: 34.883, 31.889 and 30.635 mW; hand-off with the SRAM clock table
   * - ``make signoff-grades``
     - 6,542 s
     - 0
     - SIGNOFF PASS ``sgc_partition_1250`` (27), ``feltre_sgc_1250`` (29), ``sgc_partition_wildcard_ports``
       (29), ``feltre_sgc_wildcard_ports`` (29); hand-off of both
   * - ``.ci/run``, clone of f5400f8, HOME empty, ``env -i`` with a plain PATH
     - 570 s
     - 0
     - ``runs/reports/ci_release-1.7.txt``

Then, in each clone, every configuration at the release bars, one at a time under the lock, each partition
before its top: ``signoff run signoff/NAME.toml --release -j 12``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Duration
     - SIGNOFF line
   * - ``sgc_partition_wildcard_ports``, ``feltre_sgc_wildcard_ports``
     - 411 s, 813 s
     - SIGNOFF PASS (30 checks), SIGNOFF PASS (30)
   * - ``sgc_partition_1250``, ``feltre_sgc_1250``
     - 331 s, 751 s
     - SIGNOFF PASS (28), SIGNOFF PASS (30)
   * - ``sgc_partition_r2``, ``feltre_sgc_r2``
     - 397 s, 797 s
     - SIGNOFF PASS (28), SIGNOFF PASS (30)
   * - ``sgc_partition_lp``, ``feltre_sgc_lp``
     - 397 s, 798 s
     - SIGNOFF PASS (29), SIGNOFF PASS (30)

Each figures line equals the release run's. Every layout of the release clones equals the development
build's byte for byte (DEF), the partitions' those of 1.6. The sign-off excerpts are ``runs/reports/signoff_*_release-1.7.txt`` and, at the release bars,
``runs/reports/signoff_*_release-1.7_release.txt``.

Not run or not checked
----------------------

- ``make signoff-1.0``: no part in use carries the 1.0 layouts.
- A simulation with skewed arrival of the counters' bits; the one-bit check stands in, on the RTL.
- A formal proof that no read is taken while a Gray register may change; the bench's sweeps stand in.
  (Commit d9d64e4 added one after the release: *Reads and writes across resets, proofs* among the run records.)
- The repeated clearing pass, for a count that moves during the pass, in any bench run.
