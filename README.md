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
`doc/integration.rst`. Release 1.0 is described in `doc/release_notes.rst`.

![Routed top level of release 1.0, M2 to M7](doc/figures/layout.png)

## Release 1.0

Release 1.0 is built from commit b2693b2. Its release run, `make signoff` in a clean clone with an
empty build folder, gave SIGNOFF PASS on `sgc_partition` (26 checks) and then on `feltre_sgc` (28
checks, its check of levels reading the partition's run), and every own check passed, the hand-off's
budget check among them. Nothing is listed in `signoff/pending` or `tb/pending`. `signoff run --release` then passed at both levels on the same build: SIGNOFF PASS on `sgc_partition`
(27 checks) and on `feltre_sgc` (29 checks), with each level's figures within the record's bounds.
Release 1.0 is signed off at the release bars.
Excerpts of both reports are in `runs/reports/`, the figures in `runs/signoff.csv`, and the run in
`runs/release-1.0.rst`.

## Targets and results

Every figure below comes from the release run, `make signoff` in a clean clone of b2693b2 with an
empty build folder (4,820 s). Slack is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, hold also at FF. SRAM paths rest on a typical-only model and are estimates. Run records
are in `runs/`, and `runs/index.rst` lists them.

| Target | Required | Measured | Where |
|---|---|---|---|
| Latency | at most 37 cycles, the same in every partition | 37 in every partition | bench run workload, sign-off of both levels |
| Throughput | one lookup a cycle, less one per write | 0 stall cycles | bench run workload, sign-off of both levels |
| Setup, SS, flat | no negative slack | +43.9 ps (func), +669.6 ps (shift), TNS 0 | `make flat-timing` |
| Hold, SS and FF, flat | no negative slack | +34.3 / +9.7 ps (func), +34.3 / +9.7 ps (shift) | `make flat-timing` |
| Setup and hold, each level | no negative slack at SS, TT and FF | partition +37.6 / +9.7 ps, top +97.9 / +11.4 ps | sign-off of each level |
| Port budgets | every partition port in each placed copy | met, worst +40.0 ps setup and +5.7 ps hold (func), +270.7 ps and +5.7 ps (shift) | `make handoff` |
| Request input, response output, ring ports | 400 ps, 445 ps, 2.0 ns | constrained as required | `constraints/feltre_sgc.func.sdc`, sign-off of the top |
| Clock insertion, flat | at most 595 ps | 310.2 ps at SS, 213.3 ps at FF | `make clock-report`, `make handoff` |
| Clock skew, flat | at most 100 ps over every flop and SRAM clock pin | 42.0 ps at SS, 36.8 ps at FF over 19,484 sinks | `make clock-report`, `make handoff` |
| Hold buffers | under 10% of cell area | 2.25% in the partition, 4.60% of the top's own | final stage of each level |
| Partition utilization | 53% | 53.1% at global placement | `make part-check` |
| Channels between partitions | at most 12 um | 11.868 um | `make top-check-final` |
| SLVT share | at most 32% of cells | 2.06% in the partition, 4.1% at the top | final stage of each level |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | as required | `make part-check top-check-final`, sign-off routing |
| Static IR drop | at most 3% per rail, shared between the levels | partition 0.48%, top 1.09%, 1.57% together | sign-off of each level |
| Outline | about 1.3:1, frozen at RTL freeze | 445.616 x 342.6 um (1.30:1), partition 191.808 x 154.98 um | sign-off goal `die_area_um2`, `make top-check-final` |
| Monitor keep-out | about 30 x 30 um, no cells, no signal routing | 30.024 x 30.24 um at a third of the die height, empty | `make top-check-final` |
| Scan | full scan, shift at 100 MHz | 8 chains per partition, 9 at the top, every chain shifts | `make scan-shift` |
| Size | about 102,000 cells and 36 SRAMs placed, first estimate | 15,747 per partition and 8,461 at the top, 71,449 and 36 SRAMs | final stage of each level |

## Closed and open

Closed:

- The specification, the plan with its sizes by unit and its review table, and the integration notes.
- The reference model, the RTL at full size and the self-checking testbench with eleven runs, passing
  at both levels with 100% line and branch coverage and every mutant bar.
- Both levels signed off at the release commit, with flat timing, the flat clock report, the partition
  budgets in every placed copy, the scan shift simulation of all 17 chains, the four-state reset check
  and the reset-length proof.
- The partition measures 53.1% at placement on its 154.98 um outline inside the frozen die
  (`runs/partition-floorplan.rst`).
- The flow times both modes as sign-off does and holds no timing exception of its own
  (`runs/scan-enable-modes.rst`).
- The top's hold cells were cut from 8.72% to 4.60% of its own cell area, mostly by keeping each clock
  gate's flops together in the scan chains (`runs/top-hold-buffers.rst`).

Open, and known limits of what was checked:

- One partition mutant survives (the reset of `u_level1.hit_decode`). It shows only after a partition
  reset of one cycle, which the top never sends, as `make reset-proof` shows (`runs/mutants.rst`).
- The rtl check leaves 113 of 13,967 partition compare points on 20,000 random cycles, not a proof.
- DRC runs on the sign-off command's sample of windows (64 of 320 in the partition, 315 of 1,575 at the
  top).
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM model and are estimates.
- `scan_en` needs 1.6 ns to settle over its tree, so the tester must change it only with the clocks
  stopped (`doc/integration.rst`).
- Placed, the design has 71,449 cells against the first estimate of 102,000. The plan takes the
  synthesized sizes as planned, and no logic was added.
- The top's own logic has no placement regions, since global routing overflowed with them.

## Tools

The project needs the `signoff` command, which is its sign-off and is not part of this repository,
and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and
steps in [tools/README.rst](tools/README.rst). It also uses make, Python 3 with pytest, Verilator,
OpenROAD with its Python, OpenSTA, KLayout, SymbiYosys with Yices, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`). `build/` may be a link to a cache
folder.

## Building

Test command, as CI runs it (`.ci/run` installs what it needs and calls it):

    make ci

Main targets:

- `make signoff` rebuilds both levels to GDS from the committed files, runs every own check, the
  sign-off command on the partition and then on the top, and the hand-off. It fails at the end if any
  step failed.
- `make part-gds part-views` builds the partition to GDS with its views, and `make top-gds` the top.
- `make flat-timing clock-report` times both levels flat and writes the clock report.
- `make handoff` writes the hand-off to `build/handoff/` and fails on a missed partition budget.
- `make scan-shift xcheck reset-proof` run the scan shift simulation, the four-state reset check and the
  reset-length proof.
