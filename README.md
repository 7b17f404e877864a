# Feltre-SGC

Feltre-SGC is the security-group classifier of a virtual-switch offload NIC. A 16-entry range table
sends each request (security-group tag, remote address, protocol, ports, direction and ID) to one of
four rule partitions. The partition walks a stride-6 multibit trie over the 48-bit key, held in a root
register and seven 256 x 128 SRAM levels, reads a 256-bit word of four port-range rules and returns the
highest-priority match. The response leaves 37 cycles after the request, in order, at one lookup per
cycle. Table writes arrive on a 200 MHz register ring and take one request slot each.

The block is built in ASAP7 at 1.125 GHz as the top level `feltre_sgc` with four placed copies of one
hardened partition `sgc_partition`, 36 SRAMs in all. The specification is `doc/interface.rst`, the plan
with its floorplan, clocking and derived budgets is `doc/plan.rst`, and chip integration reads
`doc/integration.rst`. Releases 1.1 and 1.0 are described in `doc/release_notes.rst`.

![Routed top level of release 1.1, M2 to M7, from the release run. The ECO added 17 cells in each partition and moved nothing visible at this scale.](doc/figures/layout.png)

## Release 1.1

Release 1.1 is built from commit 862af52. It changes one behaviour of the partition: a rule whose
protocol wildcard is set now matches whatever the request's ports are (release 1.0 compared its port
fields too). The change is an ECO on the routed 1.0 partition, which make rebuilds from the 1.0 scripts:
17 cells were placed in free sites beside the rule compare registers, no placed cell moved, and the
clock tree, pins and outline stayed. The RTL, bench, model and case changes are patches in
`eco/wildcard_ports/` that make applies to a copy, and the top's layout is that of 1.0. The run record
is `runs/release-1.1.rst`.

Its release run, `make signoff` in a clean clone beside the locked folder with an empty build folder,
took 7,100 s (118 minutes, beside the partition's --release run for its last part). The lock check ran
and passed at both levels. The run gave SIGNOFF PASS on
`sgc_partition_wildcard_ports` (29 checks) and SIGNOFF OPEN on `feltre_sgc_wildcard_ports`: 29 checks
passed, and its frozen check stopped with "frozen.start is the final layout itself", since release 1.1
leaves the top's layout exactly as at 1.0. That item stands in `signoff/pending` as a fault of the tool,
and `make eco-top-unchanged` stands in for it (the top's DEF equals the start, and the ECO partition's
abstract keeps 1.0's size and 299 pins). Every own check passed. `signoff run --release` then gave
SIGNOFF PASS on `sgc_partition_wildcard_ports` (30 checks, its figures within the record's bounds) and
SIGNOFF FAIL on `feltre_sgc_wildcard_ports` (30 checks passed, frozen failed), since the release bars
allow nothing open. The partition is signed off at the release bars; the top is not, while that item is
open. Excerpts of the reports are in
`runs/reports/` and the figures in `runs/signoff.csv`.

## Release 1.0

Release 1.0 is built from commit b2693b2. Its release run, `make signoff` in a clean clone with an
empty build folder, gave SIGNOFF PASS on `sgc_partition` (26 checks) and then on `feltre_sgc` (28
checks, its check of levels reading the partition's run), and every own check passed, the hand-off's
budget check among them. Nothing was listed in `signoff/pending` or `tb/pending` then. `signoff run
--release` then passed at both levels on the same build: SIGNOFF PASS on `sgc_partition`
(27 checks) and on `feltre_sgc` (29 checks), with each level's figures within the record's bounds.
Release 1.0 is signed off at the release bars.
Excerpts of both reports are in `runs/reports/`, the figures in `runs/signoff.csv`, and the run in
`runs/release-1.0.rst`.

## Targets and results

Every figure below comes from the release run of 1.1, `make signoff` in a clean clone of 862af52
with an empty build folder. Slack is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, hold also at FF. SRAM paths rest on a typical-only model and are estimates. Run records
are in `runs/`, and `runs/index.rst` lists them.

| Target | Required | Measured | Where |
|---|---|---|---|
| Latency | at most 37 cycles, the same in every partition | 37 in every partition | bench run workload, sign-off of both levels |
| Throughput | one lookup a cycle, less one per write | 0 stall cycles | bench run workload, sign-off of both levels |
| Setup, SS, flat | no negative slack | +43.9 ps (func), +669.6 ps (shift), TNS 0 | `make eco-flat-timing` |
| Hold, SS and FF, flat | no negative slack | +34.3 / +9.7 ps (func), +34.3 / +9.7 ps (shift) | `make eco-flat-timing` |
| Setup and hold, each level | no negative slack at SS, TT and FF | partition +38.1 / +9.7 ps, top +97.9 / +11.4 ps | sign-off of each level |
| Port budgets | every partition port in each placed copy | met, worst +39.8 ps setup and +5.2 ps hold (func), +270.9 ps and +5.2 ps (shift) | `make handoff` |
| Request input, response output, ring ports | 400 ps, 445 ps, 2.0 ns | constrained as required | `constraints/feltre_sgc.func.sdc`, sign-off of the top |
| Clock insertion, flat | at most 595 ps | 310.2 ps at SS, 213.3 ps at FF | `make eco-clock-report`, `make handoff` |
| Clock skew, flat | at most 100 ps over every flop and SRAM clock pin | 42.0 ps at SS, 36.8 ps at FF over 19,484 sinks | `make eco-clock-report`, `make handoff` |
| Hold buffers | under 10% of cell area | 2.25% in the partition, 4.60% of the top's own | final stage of each level, `make eco-part-checks` |
| Partition utilization | 53% | 53.1% at global placement (1.0's placement, which the ECO keeps) | `make part-check` |
| Channels between partitions | at most 12 um | 11.868 um | `make top-check-final` |
| SLVT share | at most 32% of cells | 2.11% in the partition, 4.1% at the top | `make eco-part-checks`, final stage of the top |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | as required | `make part-check top-check-final`, sign-off routing |
| Static IR drop | at most 3% per rail, shared between the levels | partition 0.48%, top 1.09%, 1.57% together | sign-off of each level |
| Outline | about 1.3:1, frozen at RTL freeze | 445.616 x 342.6 um (1.30:1), partition 191.808 x 154.98 um | sign-off goal `die_area_um2`, `make top-check-final` |
| Monitor keep-out | about 30 x 30 um, no cells, no signal routing | 30.024 x 30.24 um at a third of the die height, empty | `make top-check-final` |
| Scan | full scan, shift at 100 MHz | 8 chains per partition, 9 at the top, every chain shifts | `make scan-shift` on the ECO partition |
| Size | about 102,000 cells and 36 SRAMs placed, first estimate | 15,764 per partition and 8,461 at the top, 71,517 and 36 SRAMs | final stage of each level |
| ECO (own targets) | cells moved 0, removed 0, added at most 100 per partition, clock tree unchanged | 0 moved, 0 removed, 17 added, 4 resized, 43 nets rerouted, clock tree unchanged | sign-off frozen check of the partition |

## Closed and open

Closed:

- The specification, the plan with its sizes by unit and its review table, and the integration notes,
  with the spare cells that a next full build should carry.
- The reference model, the RTL at full size and the self-checking testbench, passing at both levels with
  100% line and branch coverage and every mutant bar, for 1.0 with eleven runs and for 1.1 with the
  patched sources and twelve.
- Release 1.1's ECO: proved equal to the patched RTL by the equivalence tool and by sign-off's equiv
  check, with the rule compare path at +57.6 ps against +51.7 ps at 1.0 (`runs/release-1.1.rst`).
- The partition signed off at the release commit, with flat timing, the flat clock report, the partition
  budgets in every placed copy, the scan shift simulation of all 17 chains, the four-state reset check
  and the reset-length proof.
- Hand-off constraints that stand alone, one file per level, mode and corner, each within 0.05 ps of the
  flow's worst slacks in a plain timing session.
- Release 1.0, signed off at b2693b2 (`runs/release-1.0.rst`).

Open, and known limits of what was checked:

- The top's frozen check in `feltre_sgc_wildcard_ports` stays open as a fault of the tool, as above, so
  the top of 1.1 is not signed off at the release bars.
- One partition mutant survives (the reset of `u_level1.hit_decode`). It shows only after a partition
  reset of one cycle, which the top never sends, as `make reset-proof` shows (`runs/mutants.rst`).
- The rtl check leaves 109 of 13,967 partition compare points on 20,000 random cycles, not a proof, all
  in `u_level1`'s child counters.
- DRC runs on the sign-off command's sample of windows (64 of 320 in the partition, 315 of 1,575 at the
  top).
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM model and are estimates.
- `scan_en` needs 1.6 ns to settle over its tree, so the tester must change it only with the clocks
  stopped (`doc/integration.rst`).
- Placed, the design has 71,517 cells against the first estimate of 102,000. The plan takes the
  synthesized sizes as planned, and no logic was added.
- The top's own logic has no placement regions, since global routing overflowed with them.
- `make signoff-1.0` was not run on the 1.1 release build.

## Tools

The project needs the `signoff` command, which is its sign-off and is not part of this repository,
and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and
steps in [tools/README.rst](tools/README.rst). It also uses make, patch, Python 3 with pytest, Verilator,
OpenROAD with its Python, OpenSTA, KLayout, SymbiYosys with Yices, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `build/` may be a link to a cache
folder.

## Building

Test command, as CI runs it (`.ci/run` installs what it needs and calls it):

    make ci

Main targets:

- `make signoff` rebuilds both levels of 1.0 to GDS from the committed files, makes the ECO of 1.1 on
  them, runs every own check, the sign-off command on both ECO configurations, partition first, and the
  hand-off. It fails at the end if any step failed.
- `make signoff-1.0` signs off the 1.0 configurations on the 1.0 layouts.
- `make eco-part eco-part-gds eco-part-views` makes the ECO partition, and `make eco-top-gds` the top
  with it; `make eco-paths` reports the rule compare path before and after.
- `make part-gds part-views` builds the 1.0 partition to GDS with its views, and `make top-gds` the top.
- `make eco-flat-timing eco-clock-report` times both levels of 1.1 flat and writes the clock report.
- `make handoff` writes the hand-off of 1.1 to `build/handoff/` and fails on a missed partition budget or
  a stand-alone constraint file that does not give the flow's slacks.
- `make scan-shift xcheck reset-proof` run the scan shift simulation, the four-state reset check and the
  reset-length proof.
