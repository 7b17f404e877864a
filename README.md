# Feltre-SGC

Feltre-SGC is the security-group classifier of a virtual-switch offload NIC. A 16-entry range table
sends each request (security-group tag, remote address, protocol, ports, direction and ID) to one of
four rule partitions. The partition walks a stride-6 multibit trie over the 48-bit key, held in a root
register and seven 256 x 128 SRAM levels, reads a 256-bit word of four port-range rules and returns the
highest-priority match. The response leaves 37 cycles after the request, in order, at one lookup per
cycle. Table writes arrive on a 200 MHz register ring and take one request slot each.

The block is built in ASAP7 as the top level `feltre_sgc` with four placed copies of one hardened
partition `sgc_partition`, 36 SRAMs in all, in two speed grades that drop into the same place of the
chip, 1.125 GHz and 1.25 GHz. A two-rule derivative for a smaller chip has 32 SRAMs at 1.125 GHz in a
die of its own. The specification is the [*Feltre-SGC interface*](doc/interface.rst), the
[*Feltre-SGC plan*](doc/plan.rst) gives the floorplan, clocking and derived budgets, and chip
integration reads the [*Feltre-SGC integration notes*](doc/integration.rst).

<img src="doc/figures/layout_1.7.png" width="480" alt="Routed top level of the 1.125 GHz part, release 1.7">

*Routed top level of the 1.125 GHz part, M2 to M7, from the release run of 1.7: 1.0's die, partition
places, pins and keep-out around release 1.1's partition.*

## Targets and results

The [*Feltre-SGC release notes*](doc/release_notes.rst) describe each release in its own section. Each
release run was made in a clean clone of the release commit with an empty build folder.

- Release 1.0 (b2693b2), the 1.125 GHz block: section Release 1.0.
- Release 1.1 (862af52), wildcard ports by an ECO on 1.0's layouts: section Release 1.1.
- Release 1.2 (2c5bb1d), the 1.25 GHz grade in 1.1's die: section Release 1.2.
- Release 1.3 (6739090), the two-rule derivative with spare cells: section Release 1.3.
- Release 1.4 (c7270cf), the rules-per-leaf code in the status read, made on the derivative by a
  metal-only change from one spare gate: section Release 1.4.
- Release 1.5 (a2558d4), a low-power revision of the 1.125 GHz part (`sgc_partition_lp`, `feltre_sgc_lp`)
  as a drop-in for 1.1: section Release 1.5.
- Release 1.6 (3159c92), the repair of the top's crossings (the core reset against the ring's write
  handshake, and the parity counters' clearing) in every part in use, each with a new top around its
  unchanged partition: section Release 1.6.
- Release 1.7 (f5400f8), the repair of the status read after a ring reset in every part in use, each with a
  new top around its unchanged partition: section Release 1.7. The table gives the parts as built at 1.7,
  from its release run; the partition figures are those of the releases that built them, on the same
  layouts.

Slack is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold also at FF. SRAM
paths, power and IR drop rest on a typical-only SRAM model and are estimates. The run records are in
`runs/`, listed in [*Runs*](runs/index.rst).

| Target | Required | 1.125 GHz part (1.1) | 1.25 GHz grade (1.2) | Two-rule derivative with the rules-per-leaf code (1.3, 1.4) | Low-power revision (1.5) | Where |
|---|---|---|---|---|---|---|
| Core clock | 0.8888 ns, 0.8 ns for the grade | 0.8888 ns | 0.8 ns | 0.8888 ns | 0.8888 ns | `signoff/*.limits.toml` |
| Latency | at most 37 cycles, the same in every partition | 37 in every partition | 37 in every partition | 37 in every partition | 37 in every partition | bench run workload, sign-off of both levels |
| Throughput | one lookup a cycle, less one per write | 0 stall cycles | 0 stall cycles | 0 stall cycles | 0 stall cycles | bench run workload, sign-off of both levels |
| Setup, SS, flat | no negative slack | +43.9 ps (func), +677.0 ps (shift), TNS 0 | +28.5 ps (func), +573.2 ps (shift), TNS 0 | +68.1 ps (func), +650.4 ps (shift), TNS 0 | +72.3 ps (func), +655.6 ps (shift), TNS 0 | `make GRADE=wildcard_ports flat-timing`, and with `GRADE=1250`, `r2`, `lp` |
| Hold, SS and FF, flat | no negative slack | +37.5 / +9.7 ps in both modes | +27.6 / +10.8 ps in both modes | +35.4 / +8.9 ps in both modes | +35.2 / +9.7 ps in both modes | as above |
| Setup and hold, each level | no negative slack at SS, TT and FF | partition +38.1 / +9.7 ps, top +114.7 / +16.4 ps | partition +35.2 / +10.8 ps, top +33.0 / +12.1 ps | partition +57.4 / +8.6 ps, top +127.8 / +6.4 ps | partition +52.0 / +9.7 ps, top +111.8 / +13.1 ps | sign-off of each level |
| Port budgets | every partition port in each placed copy | met, worst +30.5 ps setup and +11.0 ps hold (func) | met, worst +5.4 ps setup and +14.4 ps hold (func) | met, worst +35.0 ps setup and +11.5 ps hold (func), after the budget repair of one path | met, worst +68.2 ps setup and +9.3 ps hold (func) | `make handoff` |
| Request input, response output, ring ports | 400 ps, 445 ps, 2.0 ns | constrained as required | constrained as required | constrained as required | constrained as required | `constraints/feltre_sgc*.func.sdc`, sign-off of the top |
| Clock insertion, flat | at most 595 ps | 311.3 ps at SS, 213.5 ps at FF | 318.1 ps at SS, 218.3 ps at FF | 327.8 ps at SS, 220.5 ps at FF | 334.8 ps at SS, 228.4 ps at FF | `make clock-report` with `GRADE`, `make handoff` |
| Clock skew, flat | at most 100 ps over every flop and SRAM clock pin | 42.9 ps at SS, 37.1 ps at FF over 19,491 sinks | 49.2 ps at SS, 40.9 ps at FF over 19,491 sinks | 46.1 ps at SS, 34.8 ps at FF over 19,051 sinks, spare registers included | 53.0 ps at SS, 39.2 ps at FF over 19,491 sinks, the 36 SRAM pins behind their gates | as above |
| Hold buffers | under 10% of cell area | 2.66% in the partition, 5.77% of the top's own | 2.99% in the partition, 5.73% of the top's own | 2.85% in the partition, 3.87% of the top's own | 2.84% in the partition, 3.83% of the top's own | final stage of each level |
| Partition utilization | 53% | 53.1% at global placement | 53.1% at global placement in 1.1's outline | 53.0% at global placement with spares in its own outline | 53.1% at global placement in 1.1's outline | `make part-check` with `GRADE` |
| Channels between partitions | at most 12 um | 11.868 um | 11.868 um | 11.976 um | 11.868 um | `make top-check-final` with `GRADE` |
| SLVT share | at most 32% of cells | 2.11% in the partition, 3.92% at the top | 3.34% in the partition, 4.1% at the top | 2.0% in the partition, 4.35% at the top | 1.79% in the partition, 4.2% at the top | final stage of each level |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | as required | as required | as required | as required | `make part-check top-check-final`, sign-off routing |
| Static IR drop | at most 3% per rail, shared between the levels | partition 0.48%, top 1.24%, 1.72% together | partition 0.49%, top 1.23%, 1.72% together | partition 0.23%, top 1.05%, 1.28% together | partition 0.34%, top 1.14%, 1.48% together | sign-off of each level |
| Power, workload at TT (*estimate*) | reported; for 1.5 at most 48.0 mW per partition and 200.0 mW for the block, mode func | partition 62.9 mW, whole block 256.5 mW | partition 66.7 mW, whole block 272.2 mW | partition 56.5 mW, whole block 231.0 mW | partition 42.4 mW (63.5 pJ a lookup), whole block 174.5 mW with every copy at partition 0's figure, a bound; goals met; the copies alone 34.9, 31.9 and 30.6 mW | sign-off of each level |
| Outline | about 1.3:1, frozen at RTL freeze | 445.616 x 342.6 um (1.30:1), partition 191.808 x 154.98 um, die, pins and places of 1.0's top | the same, held by `make grade-drop-in` | 424.88 x 328.68 um (1.29:1), partition 181.44 x 147.96 um, held by its die area goal (139,650 um2) | the same as 1.1, held by `make lp-drop-in` | sign-off goal `die_area_um2`, `make top-check-final` |
| Monitor keep-out | about 30 x 30 um, no cells, no signal routing | 30.024 x 30.24 um at a third of the die height, empty | the same | 30.024 x 30.24 um at a third of the die height, empty | the same as 1.1 | `make top-check-final` |
| Scan | full scan, shift at 100 MHz | 8 chains per partition, 9 at the top, every chain shifts | the same | the same, spare registers in the chains | the same as 1.1 | `make scan-shift` with `GRADE` |
| Size | about 102,000 cells and 36 SRAMs placed, first estimate | 15,764 per partition and 8,885 at the top, 71,941 and 36 SRAMs | 16,581 per partition and 8,922 at the top, 75,246 and 36 SRAMs | 15,288 per partition and 8,697 at the top, 69,849 and 32 SRAMs | 15,901 per partition and 8,433 at the top, 72,037 and 36 SRAMs | final stage of each level |
| Partition layout | the same in every placed copy | the ECO partition of 1.1 (17 cells added to 1.0's, 0 moved) | the grade's of 1.2 | the derivative's of 1.3, with spares | the revision's of 1.5 | sign-off frozen check of `sgc_partition_wildcard_ports`; DEFs equal byte for byte to the releases that built them |

## Closed and open

Closed:

- Status reads and writes across ring and core resets, proved for the RTL of 1.1 (which the grade and
  the revision share) and of the derivative by `make ring-reset-proof`, in CI since d9d64e4 (reads) and
  f7f07b0 (writes): every read the ring node takes after the power-up ring reset samples Gray registers
  that hold counts the core held, the core never takes a dropped write request or one request twice,
  takes none after a core reset before it has seen the acknowledge of its report fall, and a taken
  request is dropped only for a later core reset, for every phase of the two clocks with ring rising
  edges at least five core cycles apart. The read proof fails on the RTL without release 1.7's repair,
  on its first form, and with ring edges three core cycles apart; each check was seen to fail on a bad
  copy (*Reads and writes across resets, proofs* among the run records).
- Release 1.7, the repair of the status read after a ring reset in every part in use: the interface's ring
  reset rules (headers at ring edges `f + 2` and `f + 3` refused in reset, no acknowledge of the view's
  reset value, every read taken returns counts the core held) and the agreeing drop and performed-write
  rules of the core reset, design review row 49, the RTL patch `repair/reset_crossing/rtl_ring_reset.patch`,
  the bench's new runs `power_up_reads` and `ring_reset_clear`, each seen to fail on the RTL without the
  patch and the second also on a copy that acknowledges the reset value, a new top for each part around its
  unchanged partition, the derivative's budget repair now found by its path, every own check and hand-off,
  and sign-off of all eight configurations on the release commit, SIGNOFF PASS in the release runs and
  again at the release bars with `--release` (verdicts in the release notes, section Release 1.7).
- Release 1.6, the repair of the top's crossings in every part in use: the interface's core reset rules
  with the ring side's window in edges and the five gaps in the ring's write rules closed, design review
  rows 47 and 48, the RTL patch, the bench's new runs `reset_write` and `gray_steps`, each seen to fail
  on the RTL without the repair, a bound check that no edge changes more than one bit of a Gray register,
  a new top for each part around its unchanged partition (1.1's top no longer an ECO of 1.0's, the
  derivative's built from its RTL with the rules-per-leaf code), the derivative's budget repair by an SLVT
  swap of four cells on the routed database, every own check and hand-off, and sign-off of all eight
  configurations (verdicts in the release notes, section Release 1.6). The frozen check of 1.1's top,
  open on a fault of the tool since 1.1, has no object any more: that top is a new run, and
  `signoff/pending` is empty.
- Release 1.5, the low-power revision of the 1.125 GHz part: its plan with the power breakdown of 1.1 and
  the budget from the workload's exact SRAM accesses, its design review before the RTL (rows 33 to 46),
  the SRAM clock gates and the walk-key registers with their measured savings (19.89 and 0.57 mW of the
  partition), the revision's tree step, the SRAM model copy that fails on a clock edge without an access
  (seen to fail on 1.1's RTL) with its access-count check, the drop-in check against 1.1, every own check,
  the hand-off with the SRAM clock table, and sign-off of both levels with the power goals met (SIGNOFF PASS on `sgc_partition_lp` and `feltre_sgc_lp`, and at the release bars with `--release`; verdicts in the release notes, section Release 1.5).
- Release 1.4: the rules-per-leaf code in the interface with its table of parts and releases, the RTL,
  bench, model and case patches, a bench written from the interface that fails on the 1.3 RTL, the
  metal-only change from one spare gate with its start checked against the 1.3 release run, its frozen
  check (0 cells added, removed, resized or moved, 5 nets rerouted), the list of changed layers from the
  two GDS files, its design review (rows 21 to 32), its own checks, hand-off and sign-off (verdicts in
  the release notes, section Release 1.4).
- The derivative's die is held by the specification's limits (its die area goal, added to the lock at
  release 1.4) as well as by the project's check.
- The two-rule derivative: its plan with sizes by unit against 1.1, outline, die, spares and spine grid,
  its design review (findings 13 to 20, each with its fix and covering run), its patch set, bench with
  its own cases (12 runs and the leaf half 1 case, 100% line and branch coverage, every mutant bar),
  both levels built without an ECO, every own check passed (floorplan and scan, equivalence of the
  placed partition with its spares, scan shift, four-state reset check, spare lists), its hand-off
  with the spare lists, and sign-off of both levels (verdicts in the release notes, section Release 1.3).
- The traced cause of the 1.25 GHz grade's rise in top IR drop, and the derivative's spine grid that
  halves the spine's drop (*Feltre-SGC plan*, section Two-rule derivative).
- The specification, the plan with its sizes by unit, its review table and the grade's plan, and the
  integration notes for both grades and the derivative.
- The reference model, the RTL at full size and the self-checking testbench, passing at both levels with
  100% line and branch coverage and every mutant bar, for 1.0 with eleven runs and for 1.1 and the
  1.25 GHz grade with the patched sources and twelve.
- The 1.25 GHz grade: both levels signed off (SIGNOFF PASS on `sgc_partition_1250` and
  `feltre_sgc_1250`, and at the release bars with `--release` at 1.2; SIGNOFF PASS again by `make
  signoff-grades` at 3bde6d4 for release 1.5, with the same figures), flat timing met in both modes at SS and FF, every own check passed,
  the drop-in check against 1.1 passed, and its hand-off written with every partition budget met.
- Release 1.1's ECO, proved equal to the patched RTL by the equivalence tool and by sign-off's equiv
  check (*Release 1.1, wildcard ports* among the run records), and its partition signed off.
- The drop-in check of the grade against 1.1, with a failing case for each item.
- Hand-off of both grades, with stand-alone constraints that read flat and with the partitions' Liberty
  views, each checked both ways.
- Release 1.0, signed off at b2693b2 (*Release 1.0* among the run records), and again by
  `make signoff-1.0` on the release commit of 1.4 (SIGNOFF PASS on `sgc_partition` and `feltre_sgc`,
  figures equal to 1.0's).

Open, and known limits of what was checked:

- `--release` was not run on any configuration of 1.6; 1.7 passed it on all eight.
- The bench met the narrow window of the first form of the ring reset repair (which acknowledged the
  view's reset value) in 2 to 5 of the 148 trials of its first sweep; it reaches such windows only at the
  clock phases that its sweeps make. `make ring-reset-proof` covers status reads and the taking and
  dropping of writes at every phase, but not whether a taken write reaches its table, nor that every
  write is taken in the end. The bench of 1.6's repair sees the lost second write only
  through its rule that no write is taken while an earlier one is unacknowledged (one sticky bit serves
  both writes); the core's waiting for the ring side's acknowledge to fall decides nothing in a zero-delay
  simulation, and the clearing pass repeated for a count that moves during it can't be reached from the
  ports (the proof's core side, with free parity errors, reaches it). The check that no edge changes more
  than one bit of a Gray register is bound into the RTL runs of `make repair-bench-sim` and, outside a
  clearing pass, proved by `make ring-reset-proof`; sign-off's crossing check reads the structure only. No
  simulation with skewed arrival of the counters' bits was made; the proof lets each bit's synchronizer
  take a change up to half a core cycle late, bit by bit, and no more.
- The proofs of reads and writes hold for ring rising edges at least five core cycles apart (the interface's
  5.0 ns gives 5.6 at 1.125 GHz and 6.25 at 1.25 GHz), with both reset pins low for ten ring edges at
  power-up, on the RTL, not the netlist. With ring edges three core cycles apart it fails: after a ring
  reset near the end of a clearing pass, the ring side can take a late sample of the ended report for the
  acknowledge of the next one, and a read takes a half-cleared count. The integration notes, section
  Clocks, give the bound.
- At power-up the core's reset report is known only once the ring side's reset has reached the core, as
  the integration notes' ten ring cycles of both resets ensure; a four-state run whose core reset ends
  sooner keeps the report unknown.
- The derivative's budget repair names the path of `u_part0`'s `parity_error` and the port buffers are
  restored by rule in the global route stage; a new layout must pass the hand-off's budget check and
  sign-off's electrical check again, as these did. At commit 2dba179 the budget repair named release 1.6's
  four cells. The grade's worst port budget is +5.4 ps (`parity_error` of `u_part1`), met.
- Release 1.5's block power is a bound that counts partition 0's activity four times; each copy's own
  figure comes from sign-off's power check on its instance (`make lp-power-copies`). Power and IR drop
  rest on the typical-only SRAM model with a fixed 3 mW allowance for each SRAM.
- The revision's SRAM model copy holds read data for 1.5 periods of the run's `+period_ns`, so a run at
  another clock moves the window, and a capture of expired data that no output uses passes. The SRAM
  edge counts are checked by the project's own target on the workload run, not inside sign-off.
- `make signoff-1.0` was not run on 1.6 or 1.7: no part in use carries the 1.0 layouts, and its last verdicts are
  those of release 1.4's run. The ECO script of 1.1's top and the metal-only change of 1.4 run at a2558d4
  and are no longer part of the build, CI or any release run.
- Parts built from the derivative's metal layers of 1.3 would read code 0 and be taken for four-rule
  parts; those layers are withdrawn, and nothing on the ring tells such a part apart.
- No spare register or spare delay cell has been taken in an ECO (release 1.4 took a gate).
- The ring node gives code 0 for a `RULES_PER_LEAF` outside 2 to 4, with no elaboration check, and no
  part with three rules has been built, so code 2 is checked by the model's tests alone.
- The workload run makes no status read, and a rules-per-leaf code missing for one ring cycle after a core
  reset could pass the bench.
- The grade's top IR drop rests on 1.1's spine grid, whose south-west corner is weak (traced at 1.3); only
  the derivative's grid changes.
- The layouts of 1.1 and the grade carry no spare cells.
- One partition mutant survives (the reset of `u_level1.hit_decode`) at both grades and in the derivative.
  It shows only after a partition reset of one cycle, which the top never sends, as `make reset-proof`
  shows (*Mutants* among the run records).
- The rtl check leaves about 110 of 13,967 partition compare points on 20,000 random cycles, not a
  proof, all in `u_level1`'s child counters (109 at 1.1, 112 in the grade, 105 of 13,379 in the
  derivative).
- DRC runs on the sign-off command's sample of windows.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM model and are estimates.
- `scan_en` needs 1.6 ns (1.1) and 2.0 ns (grade) to settle over its tree, so the tester must change it
  only with the clocks stopped (*Feltre-SGC integration notes*, section Scan).
- Placed, the parts have 70,163 to 75,042 cells against the first estimate of 102,000. The plan takes the
  synthesized sizes as planned.
- The top's own logic has no placement regions, since global routing overflowed with them.
- The hand-off check compares the top's worst slacks both ways, not every endpoint: endpoint by
  endpoint, views and flat differ by up to 1.7 ps on paths that are not the worst
  (*Hand-off constraints, read with the views* among the run records).

## Tools

The project needs the `signoff` command, which is its sign-off and is not part of this repository,
and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and
steps in [`tools/`](tools/README.rst). It also uses make, patch, Python 3 with pytest, Verilator,
OpenROAD with its Python, OpenSTA, KLayout with its Python module, SymbiYosys with Yosys, its ABC and Yices, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `build/` may be a link to a cache
folder.

## Building

Test command, as CI runs it (`.ci/run` installs what it needs and calls it):

    make ci

CI runs one parallel make of five jobs at three threads each (`flow/ci.mk` says what each job runs):
the model tests of every patched copy; sign-off's lock on every configuration, and its design, bench,
coverage and mutants once on each distinct RTL set in use (the repaired top of 1.1, which the grade and
the revision share, 1.1's partition, the derivative's partition, the derivative's repaired top with the
rules-per-leaf code, and the revision's partition with its SRAM model copy), and design, bench and
mutants on the 1.0 partition; the repair's bench runs on the repaired RTL and, failing as they must, on
the RTL without it, and the proofs of reads and writes across resets with the reads' must-fail runs; the partitions of 1.0, the 1.25 GHz grade, the derivative and the revision through
global placement with their floorplan and scan checks, equivalence proofs and `--early`; the placed tops
of 1.0, the grade and the derivative with their checks and `--early`; the four-state reset check, the
scan shift simulation and the cases of every own check; the bench of 1.4 on the 1.3 RTL, which must
fail; the revision's model copy cases and SRAM edge counts. A clean clone of f5400f8 passed `.ci/run` with an empty HOME under `env -i` with PATH=/usr/local/bin:/usr/bin:/bin in 570 s, after the release runs of 1.7 (`runs/reports/ci_release-1.7.txt`), and a clean clone of 789a2b8, with the proofs of reads and writes across resets, in 546 s (`runs/reports/ci_ring-reset-proof.txt`).

Main targets:

- `make signoff` runs `make signoff-lp`, `make signoff-derivative` and then `make signoff-grades`; each can
  also run alone in a clean clone, and each fails at the end if any step failed. `SIGNOFF_WRAP` goes in
  front of every sign-off run (for example a lock that keeps two clones' runs from overlapping).
- `make signoff-grades` builds the 1.0 partition and the ECO partition of 1.1 on it, the top of 1.1 around
  that partition (`make GRADE=wildcard_ports`, under `build/wildcard_ports`) and the 1.25 GHz grade in
  full, runs every own check of both, signs off their four configurations, each partition before its
  top, and writes their hand-off.
- `make signoff-derivative` builds the two-rule derivative (partition of 1.3, top from the RTL with the
  rules-per-leaf code and the repair), runs its own checks, signs off both levels and writes the hand-off.
- `make signoff-lp` builds the low-power revision under `build/lp`, runs its own checks (those of the
  grade, the drop-in check against 1.1, the SRAM model copy's cases, the SRAM edge counts, the enable
  paths), signs off its partition, takes each other copy's power (`make lp-power-copies`), signs off its
  top and writes its hand-off with the SRAM clock table (`make lp-sram-clocks`);
  `make power-breakdown workload-accesses` sort sign-off's power by share and count the workload's SRAM
  accesses.
- `make GRADE=G TARGET`, with G one of `wildcard_ports` (the top of 1.1), `1250`, `r2`, `lp`, runs any stage
  or check of that part (for example `top-gds`, `flat-timing clock-report`, `top-check top-check-final`,
  `scan-shift xcheck`, `handoff`; `part-gds part-views part-check` for the three parts that build their
  own partition). `make eco-part eco-part-gds eco-part-views` makes the ECO partition of 1.1, and
  `make eco-top-gds eco-flat-timing eco-clock-report` call the top of 1.1's make.
- `make repair-bench-sim repair-bench-unrepaired` run the bench of the repairs of 1.6 and 1.7 in the
  simulator on the repaired RTL of 1.1 and of the derivative, and their runs on the RTL without each
  repair (and `ring_reset_clear` on a copy that acknowledges the ring side's reset value), which must
  fail.
- `make grade-drop-in grade-drop-in-cases lp-drop-in` compare the grade's and the revision's partition
  abstract and top DEF with 1.1's.
- `make handoff` writes the hand-off of every part in use: 1.1's to `build/wildcard_ports/handoff/`, the
  grade's to `build/1250/handoff/`, the derivative's to `build/r2/handoff/` and the revision's to
  `build/lp/handoff/` (`make handoff-grades` the first two alone), and fails on a missed partition budget
  or a stand-alone constraint file that does not give the flow's slacks.
- `make signoff-1.0` signs off the 1.0 configurations on the 1.0 layouts (`make part-gds part-views top-gds`).
- `make scan-shift xcheck reset-proof` run the scan shift simulation, the four-state reset check and the
  reset-length proof.
- `make ring-reset-proof` runs the proofs of status reads and writes across ring and core resets on the
  repaired RTL of 1.1 and of the derivative, with their cover and reach tasks, and the runs that must
  fail: on the RTL without release 1.7's repair, on its first form, with ring edges three core cycles
  apart, and on copies with one fault each (a clearing pass that ends without comparing the codes, a
  write taken while the core still sees its report's acknowledge or while it is busy), about ten
  minutes at 8 jobs. CI runs `make ring-reset-proof-ci`, all but the write proof's reach and must-fail
  runs.
- At commit a2558d4, `make eco-top` made the top of 1.1 as an ECO of 1.0's (`eco/wildcard_ports/top_eco.tcl`)
  and `make rule-count-top` the metal-only change of 1.4 on the derivative's top (`eco/rule_count`); both
  stay in the tree and are no longer part of the build.
