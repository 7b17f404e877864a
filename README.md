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

<img src="doc/figures/layout_1250.png" width="480" alt="Routed top level of the 1.25 GHz grade">

*Routed top level of the 1.25 GHz grade, M2 to M7, from the release run of 1.2. Its die, partition
places, pins and keep-out are those of 1.1.*

## Targets and results

The [*Feltre-SGC release notes*](doc/release_notes.rst) describe each release in its own section. Each
release run was made in a clean clone of the release commit with an empty build folder.

- Release 1.0 (b2693b2), the 1.125 GHz block: section Release 1.0.
- Release 1.1 (862af52), wildcard ports by an ECO on 1.0's layouts: section Release 1.1.
- Release 1.2 (2c5bb1d), the 1.25 GHz grade in 1.1's die: section Release 1.2. Its release run gives the
  1.125 GHz column, on the layouts of 1.1 that it rebuilt, and the 1.25 GHz column.
- Release 1.3 (6739090), the two-rule derivative with spare cells: section Release 1.3. Its release run
  gives the derivative's column, on layouts equal to its first build's byte for byte, and rebuilt both
  grades byte for byte with the same figures but for the hold-cell share, which now counts every delay
  cell.
- Release 1.4 (c7270cf), the rules-per-leaf code in the status read, made on the derivative by a
  metal-only change from one spare gate, with 1.3's derivative metal layers withdrawn: section
  Release 1.4. Its release run gives the column of the rules-per-leaf code (1.3's partition with the changed top) and rebuilt
  the derivative of 1.3 byte for byte with the same sign-off figures.
- Release 1.5 (a2558d4), a low-power revision of the 1.125 GHz part (`sgc_partition_lp`, `feltre_sgc_lp`)
  as a drop-in for 1.1, with each SRAM's clock gated by its own access: section Release 1.5. Its release
  run gives the last column; the grades were signed off again at 3bde6d4, with figures equal to 1.3's.

Slack is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold also at FF. SRAM
paths, power and IR drop rest on a typical-only SRAM model and are estimates. The run records are in
`runs/`, listed in [*Runs*](runs/index.rst).

| Target | Required | 1.125 GHz (release 1.1 layouts) | 1.25 GHz (release 1.2 grade) | Two-rule derivative (release 1.3) | Derivative, rules-per-leaf code (release 1.4) | 1.5 (low power) | Where |
|---|---|---|---|---|---|---|---|
| Core clock | 0.8888 ns (1.0, 1.1), 0.8 ns (grade) | 0.8888 ns | 0.8 ns | 0.8888 ns | 0.8888 ns | 0.8888 ns | `signoff/*.limits.toml` |
| Latency | at most 37 cycles, the same in every partition | 37 in every partition | 37 in every partition | 37 in every partition | 37 in every partition | 37 in every partition | bench run workload, sign-off of both levels |
| Throughput | one lookup a cycle, less one per write | 0 stall cycles | 0 stall cycles | 0 stall cycles | 0 stall cycles | 0 stall cycles | bench run workload, sign-off of both levels |
| Setup, SS, flat | no negative slack | +43.9 ps (func), +669.6 ps (shift), TNS 0 | +29.7 ps (func), +561.0 ps (shift), TNS 0 | +68.1 ps (func), +669.8 ps (shift), TNS 0 | +68.1 ps (func), +669.8 ps (shift), TNS 0; ring clock +2,220.6 ps (+2,380.0 at 1.3) | +72.3 ps (func), +685.4 ps (shift), TNS 0 | `make eco-flat-timing`, `make GRADE=1250 flat-timing`, `make GRADE=r2 flat-timing` |
| Hold, SS and FF, flat | no negative slack | +34.3 / +9.7 ps (func), +34.3 / +9.7 ps (shift) | +27.6 / +9.8 ps (func), +27.6 / +9.8 ps (shift) | +35.4 / +9.3 ps (func), +35.4 / +9.3 ps (shift) | +35.4 / +9.3 ps (func), +35.4 / +9.3 ps (shift) | +35.2 / +9.7 ps (func), +35.2 / +9.7 ps (shift) | as above |
| Setup and hold, each level | no negative slack at SS, TT and FF | partition +38.1 / +9.7 ps, top +97.9 / +11.4 ps | partition +35.2 / +10.8 ps, top +77.6 / +10.3 ps | partition +57.4 / +8.6 ps, top +138.9 / +12.7 ps | partition of 1.3, changed top +138.9 / +12.7 ps | partition +52.0 / +9.7 ps, top +100.3 / +10.4 ps | sign-off of each level |
| Port budgets | every partition port in each placed copy | met, worst +39.8 ps setup and +5.2 ps hold (func), +270.9 ps and +5.2 ps (shift) | met, worst +29.1 ps setup and +13.4 ps hold (func), +182.9 ps and +13.4 ps (shift) | met, worst +17.3 ps setup and +7.3 ps hold (func), +353.8 ps and +7.3 ps (shift) | met, worst +17.3 ps setup and +7.3 ps hold (func) | met, worst +26.2 ps setup and +14.0 ps hold (func), +271.6 ps and +14.0 ps (shift) | `make handoff` |
| Request input, response output, ring ports | 400 ps, 445 ps, 2.0 ns | constrained as required | constrained as required | constrained as required | constrained as required | constrained as required | `constraints/feltre_sgc*.func.sdc`, sign-off of the top |
| Clock insertion, flat | at most 595 ps | 310.2 ps at SS, 213.3 ps at FF | 317.5 ps at SS, 217.5 ps at FF | 327.2 ps at SS, 219.8 ps at FF | 327.2 ps at SS, 219.8 ps at FF | 335.1 ps at SS, 227.3 ps at FF | `make eco-clock-report`, `make GRADE=1250 clock-report`, `make GRADE=r2 clock-report`, `make handoff` |
| Clock skew, flat | at most 100 ps over every flop and SRAM clock pin | 42.0 ps at SS, 36.8 ps at FF over 19,484 sinks | 49.9 ps at SS, 40.4 ps at FF over 19,484 sinks | 46.3 ps at SS, 34.7 ps at FF over 19,044 sinks, spare registers included | 46.3 ps at SS, 34.7 ps at FF over 19,044 sinks | 54.9 ps at SS, 38.8 ps at FF over 19,484 sinks, the 36 SRAM pins behind their gates | as above |
| Hold buffers | under 10% of cell area | 2.66% in the partition, 4.60% of the top's own, every delay cell counted (2.25% by name at 1.2) | 2.99% in the partition, 4.60% of the top's own, every delay cell counted (2.42% by name at 1.2) | 2.85% in the partition, 5.65% of the top's own, every delay cell counted | as 1.3, 5.65% of the top's own | 2.84% in the partition, 5.02% of the top's own | final stage of each level |
| Partition utilization | 53% | 53.1% at global placement | 53.1% at global placement in 1.1's outline | 53.0% at global placement with spares in its own outline | the partition of 1.3 | 53.1% at global placement in 1.1's outline | `make part-check`, `make GRADE=r2 part-check` |
| Channels between partitions | at most 12 um | 11.868 um | 11.868 um | 11.976 um | 11.976 um | 11.868 um | `make top-check-final` |
| SLVT share | at most 32% of cells | 2.11% in the partition, 4.1% at the top | 3.34% in the partition, 4.46% at the top | 2.0% in the partition, 4.26% at the top | as 1.3, 4.26% at the top | 1.79% in the partition, 4.24% at the top | final stage of each level |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | as required | as required | as required | as required; the change uses M1 to M4, V4 and above unchanged | as required | `make part-check top-check-final`, sign-off routing |
| Static IR drop | at most 3% per rail, shared between the levels | partition 0.48%, top 1.09%, 1.57% together | partition 0.49%, top 1.53%, 2.02% together | partition 0.23%, top 1.05%, 1.29% together | partition 0.23%, top 1.05%, 1.29% together | partition 0.34%, top 1.11%, 1.46% together | sign-off of each level |
| Power, workload at TT (*estimate*) | reported; for 1.5 at most 48.0 mW per partition and 200.0 mW for the block, mode func | partition 62.9 mW, whole block 256.3 mW | partition 66.7 mW, whole block 272.1 mW | partition 56.5 mW, whole block 230.9 mW | whole block 230.9 mW | partition 42.4 mW (63.5 pJ a lookup), whole block 174.6 mW with every copy at partition 0's figure, a bound; goals met | sign-off of each level |
| Outline | about 1.3:1, frozen at RTL freeze | 445.616 x 342.6 um (1.30:1), partition 191.808 x 154.98 um | the same, held by `make grade-drop-in` | 424.88 x 328.68 um (1.29:1), partition 181.44 x 147.96 um, held by `make GRADE=r2 top-check-final` (no die goal in its limits yet) | 424.88 x 328.68 um, held by its die area goal (139,650 um2) | the same as 1.1, held by `make lp-drop-in` | sign-off goal `die_area_um2`, `make top-check-final` |
| Monitor keep-out | about 30 x 30 um, no cells, no signal routing | 30.024 x 30.24 um at a third of the die height, empty | the same | 30.024 x 30.24 um at a third of the die height, empty | as 1.3, empty | the same as 1.1 | `make top-check-final` |
| Scan | full scan, shift at 100 MHz | 8 chains per partition, 9 at the top, every chain shifts | the same | the same, spare registers in the chains | the chains of 1.3, every chain shifts | 8 chains per partition, 9 at the top, every chain shifts | `make scan-shift` |
| Size | about 102,000 cells and 36 SRAMs placed, first estimate | 15,764 per partition and 8,461 at the top, 71,517 and 36 SRAMs | 16,581 per partition and 8,601 at the top, 74,925 and 36 SRAMs | 15,288 per partition and 8,777 at the top, 69,929 and 32 SRAMs | as 1.3, 0 cells added, one spare taken | 15,901 per partition and 8,581 at the top, 72,185 and 36 SRAMs | final stage of each level |
| ECO of 1.1 (own targets) | cells moved 0, removed 0, added at most 100 per partition, clock tree unchanged | 0 moved, 0 removed, 17 added, 4 resized, 43 nets rerouted, clock tree unchanged | not an ECO: a full build | not an ECO: a new base layer with spares (184 in the partition, 96 at the top) | metal-only: 0 added, removed, resized, moved, 5 nets rerouted, V1 M2 V2 M3 V3 M4 changed | not an ECO | sign-off frozen check of the partition |

## Closed and open

Closed:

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

- Release 1.5's block power (174.6 mW) is a bound that counts partition 0's activity four times; the
  copies' own figures, each from sign-off's power check on its instance, add to 144.7 mW with the top's
  own. Power and IR drop rest on the typical-only SRAM model with a fixed 3 mW allowance for each SRAM.
- `make signoff-grades` ran on 3bde6d4 (1.4's sources and the revision's locked limits), not on the
  release commit a2558d4, and `make signoff-1.0` and `make signoff-derivative` were not run again. The
  revision's commits change files that their builds read (make files, the four-state runs' file lists,
  new case folders that the patched sources copy). From a2558d4 every DEF, database, netlist and
  extraction of those releases equals byte for byte the one they were signed off on, and the GDS files
  compared equal in content (`runs/reports/rebuild_release-1.5.txt`; 1.0's and 1.1's GDS were not rebuilt
  from a2558d4). Their hand-offs and own checks were not rerun on a2558d4.
- The revision's SRAM model copy holds read data for 1.5 periods of the run's `+period_ns`, so a run at
  another clock moves the window, and a capture of expired data that no output uses passes. The SRAM
  edge counts are checked by the project's own target on the workload run, not inside sign-off.
- `hold-share-cases` could fail only on its last bad case until release 1.5 (found by reading the make
  file; fixed and seen to fail on a middle case).
- CI took 1,167 s beside the release builds and two sign-off runs, near its 20-minute limit.
- The top's frozen check in `feltre_sgc_wildcard_ports` stays open as a fault of the tool
  (`signoff/pending`). Its start is now the 1.0 top database, which sign-off's OpenROAD can't read
  ("incompatible database schema revision 0.139 > 0.129"). A DEF that the router writes from that
  database equals the final DEF byte for byte, which the check refuses ("frozen.start is the final
  layout itself"), and a netlist start can't show placement. `make eco-top-unchanged` stands in, so the
  top of 1.1 is not signed off at the release bars. The check was tried again for release 1.3 on the
  release build of 1.2 and for release 1.4 on the release build of 1.3 (`--only frozen`), and for release 1.5 in the
  whole sign-off run of `make signoff-grades`, and stopped with the same message.
- Parts built from the derivative's metal layers of 1.3 would read code 0 and be taken for four-rule
  parts; those layers are withdrawn, and nothing on the ring tells such a part apart.
- The change of 1.4 took a spare gate. Taking a spare register (QN alone, the reset term into D) or a
  spare delay cell is written down in the plan but was not rehearsed.
- The ring node gives code 0 for a `RULES_PER_LEAF` outside 2 to 4, with no elaboration check, and no
  part with three rules has been built, so code 2 is checked by the model's tests alone.
- The scratch route of the change holds the other nets' wiring at the LEF's spacing, not at a
  non-default rule's. For this change no new wire comes nearer a net with such a rule than 1.3's
  wiring did, checked once by geometry.
- No drawn mutant landed on the new constant; copies of the RTL that write the code into every frame or
  drop it for four ring cycles after a reset fail the bench. The workload run makes no status read, and
  a code missing for one ring cycle after a core reset could pass, since the reads there start every
  second ring cycle.
- The derivative's partition clock pins are 9.1 ps apart flat (planned at most 8 ps, 3.8 ps at 1.1),
  within every limit.
- The grade's top IR drop stays at 1.53% (its spine grid is 1.1's). The cause is traced to the spine's
  grid at its south-west corner and a clock buffer placed there; only the derivative's grid changes.
- The layouts of 1.1 and the grade carry no spare cells.
- One partition mutant survives (the reset of `u_level1.hit_decode`) at both grades and in the derivative.
  It shows only after a partition reset of one cycle, which the top never sends, as `make reset-proof`
  shows (*Mutants* among the run records).
- The rtl check leaves about 110 of 13,967 partition compare points on 20,000 random cycles, not a
  proof, all in `u_level1`'s child counters (109 at 1.1, 112 in the grade, 105 of 13,379 in the
  derivative).
- DRC runs on the sign-off command's sample of windows (64 of 320 in the partition, 315 of 1,575 at the
  top; 57 of 285 and 284 of 1,419 in the derivative).
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM model and are estimates.
- `scan_en` needs 1.6 ns (1.1) and 2.0 ns (grade) to settle over its tree, so the tester must change it
  only with the clocks stopped (*Feltre-SGC integration notes*, section Scan).
- Placed, the design has 71,517 cells at 1.125 GHz, 74,925 in the grade and 69,929 in the derivative
  against the first estimate of 102,000. The plan takes the synthesized sizes as planned, and no logic was added.
- The top's own logic has no placement regions, since global routing overflowed with them.
- The hand-off check compares the top's worst slacks both ways, not every endpoint: endpoint by
  endpoint, views and flat differ by up to 1.7 ps on paths that are not the worst
  (*Hand-off constraints, read with the views* among the run records).
- `make signoff-grades` was not run on the release commit of 1.4, which changes files that the grades'
  builds read (release notes, section Release 1.4). Their layouts rebuilt from it equal 1.3's byte for
  byte, and their figures and verdicts are those of the release run of 1.3.

## Tools

The project needs the `signoff` command, which is its sign-off and is not part of this repository,
and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and
steps in [`tools/`](tools/README.rst). It also uses make, patch, Python 3 with pytest, Verilator,
OpenROAD with its Python, OpenSTA, KLayout with its Python module, SymbiYosys with Yices, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `build/` may be a link to a cache
folder.

## Building

Test command, as CI runs it (`.ci/run` installs what it needs and calls it):

    make ci

CI runs one parallel make of five jobs at three threads each (`flow/ci.mk` says what each job runs):
the model tests of every patched copy; sign-off's lock on every configuration, and its design, bench,
coverage and mutants once on each distinct RTL set (1.0's top, 1.1's partition, the derivative's
partition, 1.4's changed top, and the revision's partition of 1.5 with its SRAM model copy); the
partitions of 1.0, the 1.25 GHz grade, the derivative and the revision through global placement with
their floorplan and scan checks, equivalence proofs and `--early`; the placed tops of 1.0, the grade and
the derivative with their checks and `--early`; the four-state reset check, the scan shift simulation and
the cases of every own check; the bench of 1.4 on the 1.3 RTL, which must fail; the revision's model
copy cases and SRAM edge counts. The metal-only change of 1.4 needs the routed top of 1.3 and runs in
`make signoff-derivative`, not in CI. A clean clone of a2558d4 with an empty HOME and `env -i` with
PATH=/usr/local/bin:/usr/bin:/bin alone passed in 1,167 s, beside the release runs of 1.5
(`runs/reports/ci_release-1.5.txt`).

Main targets:

- `make signoff-lp` builds the low-power revision of release 1.5 under `build/lp`, runs its own checks
  (those of the grade, the drop-in check against 1.1, the SRAM model copy's cases, the SRAM edge counts,
  the enable paths), signs off its partition, takes each other copy's power (`make lp-power-copies`),
  signs off its top and writes its hand-off with the SRAM clock table (`make lp-sram-clocks`).
  `make GRADE=lp TARGET` runs any stage or check of it; `make power-breakdown workload-accesses` sort
  sign-off's power by share and count the workload's SRAM accesses.
- `make signoff` runs `make signoff-lp`, `make signoff-derivative` and then `make signoff-grades`; each can also run alone
  in a clean clone. `signoff-derivative` builds the derivative, runs its own checks, signs off its
  partition and then its top, makes the metal-only change of 1.4, runs its own checks and signs it off,
  and writes the hand-off of both tops. `signoff-grades` rebuilds the 1.0 layouts and the
  ECO of 1.1 on them, builds the 1.25 GHz grade in full, runs every own check of both grades, the
  sign-off command on the grade's two configurations and on 1.1's two, each partition before its top,
  and the hand-off. Each fails at the end if any step failed. `SIGNOFF_WRAP` goes in front of every
  sign-off run (for example a lock that keeps two clones' runs from overlapping).
- `make rule-count-top` makes the metal-only change of release 1.4 on the derivative's routed top
  (`build/r2/rule_count/feltre_sgc`), `make rule-count-flat rule-count-simulations rule-count-layers
  rule-count-floorplan-check` time it flat, run its scan shift and four-state checks, list the changed
  layers from the two GDS files and check its floorplan, `make rule-count-bench-sim
  rule-count-bench-1.3` run its bench in the simulator and on the 1.3 RTL, which must fail, and
  `make rule-count-handoff` writes its hand-off to `build/r2/rule_count/handoff`.
- `make GRADE=r2 TARGET` runs any stage or check of the derivative (for example `part-gds part-views`,
  `top-gds`, `flat-timing clock-report`, `part-check top-check`, `part-spares top-spares`, `handoff`).
- `make signoff-1.0` signs off the 1.0 configurations on the 1.0 layouts.
- `make GRADE=1250 TARGET` runs any stage or check of the grade (for example `part-gds part-views`,
  `top-gds`, `flat-timing clock-report`, `part-check top-check`, `scan-shift xcheck`).
- `make grade-drop-in grade-drop-in-cases` compares the grade's partition abstract and top DEF with 1.1's.
- `make part-gds part-views` builds the 1.0 partition to GDS with its views, and `make top-gds` the top.
- `make eco-part eco-part-gds eco-part-views` makes the ECO partition of 1.1, and `make eco-top eco-top-gds`
  the top's database of 1.1 with it; `make eco-paths` reports the rule compare path before and after.
- `make eco-flat-timing eco-clock-report` times both levels of 1.1 flat and writes the clock report.
- `make handoff` writes the hand-off of 1.1 to `build/handoff/`, of the 1.25 GHz grade to
  `build/1250/handoff/`, of the derivative of 1.3 to `build/r2/handoff/` (the start of the change, whose
  metal layers are withdrawn), of the derivative of 1.4 to `build/r2/rule_count/handoff/` and of the
  low-power revision of 1.5 to `build/lp/handoff/`
  (`make handoff-grades` the first two alone, `make GRADE=r2 handoff` the 1.3 derivative's alone), and fails on a missed partition budget or a stand-alone constraint file that
  does not give the flow's slacks.
- `make scan-shift xcheck reset-proof` run the scan shift simulation, the four-state reset check and the
  reset-length proof.
