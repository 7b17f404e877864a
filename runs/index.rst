Runs
====

One row per run that decided something. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with
the 5% derates and the specification's uncertainty. Before the clock tree it uses ideal clocks. Hold
is at the corner named, and at SS where none is named. Area is the standard-cell area without taps,
fill and macros. DRC counts sign-off's DRC violations, or the router's markers where sign-off's DRC
has not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`partition-first-synthesis`
     - 53b1aef, before the FAx1 bar
     - sgc_partition
     - detailed placement
     - -273
     - not kept
     - not read
     - not routed
     - not routed
     - not kept
   * - :doc:`partition-placement`
     - 53b1aef
     - sgc_partition
     - detailed placement
     - +57.9
     - 0
     - -9.6 (not repaired)
     - not routed
     - not routed
     - 2,576
   * - :doc:`top-placement`
     - b668e94
     - feltre_sgc
     - detailed placement
     - +135.4
     - 0
     - +22.9
     - not routed
     - not routed
     - 1,401
   * - :doc:`partition-route`
     - a5dacac
     - sgc_partition
     - GDS, whole sign-off run
     - +35.8
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 2,730.8
   * - :doc:`top-route`
     - a5dacac, regions as placed at b668e94
     - feltre_sgc
     - GDS
     - +138.0
     - 0
     - +12.5 (FF)
     - 0, 305 with regions
     - 0 router markers, sign-off DRC not run
     - 1,617.6
   * - :doc:`flat-timing`
     - a5dacac, shift reset bound from 3da192c
     - both levels, flat
     - flat timing of the routed levels
     - +31.0
     - 0
     - +8.1 (FF)
     - as routed
     - as routed
     - as routed
   * - :doc:`core-reset-stretch`
     - cd532e8, f2fa6ea
     - feltre_sgc
     - RTL bench and four-state check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - :doc:`mutants`
     - 8c1723c
     - both levels
     - RTL mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - :doc:`top-signoff`
     - a5dacac to the 0.6 um straps
     - feltre_sgc
     - whole sign-off run
     - +115.1 (flow), +31.0 flat
     - 0
     - +12.6 (FF)
     - 0
     - 0 sign-off DRC violations after the fix
     - 1,605.8
   * - :doc:`partition-floorplan`
     - 87c4cb2
     - sgc_partition
     - GDS, flow's own extraction
     - +43.7
     - 0
     - +9.9 (FF)
     - 0
     - 0 router markers
     - 2,751.4
   * - :doc:`scan-enable-modes`
     - 46b2c9d
     - both levels
     - clock tree
     - +28.8 (partition)
     - 0
     - +7.7 (FF, partition)
     - not routed
     - not routed
     - 2,706.6 (partition)
   * - :doc:`top-hold-buffers`
     - 46b2c9d, classes of the old layout at ce53ed7
     - feltre_sgc
     - GDS
     - +129.9
     - 0
     - +15.8 (FF)
     - 0
     - 0 router markers
     - 1,549.3
   * - :doc:`closure-signoff`
     - 87c4cb2 to 6c1149a
     - both levels
     - whole sign-off of the partition, quick runs of the top
     - +43.6 (partition, sign-off)
     - 0
     - +10.1 (FF, partition, sign-off)
     - 0
     - 0
     - 2,751.4 (partition)
   * - :doc:`release-1.0`
     - b2693b2
     - both levels, flat
     - GDS, whole sign-off of both levels, hand-off
     - +37.6 (partition), +97.9 (top), +43.9 flat
     - 0
     - +9.7 (partition), +11.4 (top), +9.7 flat (FF)
     - 0
     - 0 on the sampled windows
     - 2,723.2 (partition), 1,516.3 (top)
   * - :doc:`release-1.1`
     - 862af52, ECO on the rebuilt 1.0 layouts
     - both levels, flat
     - placement ECO of the routed partition, GDS, whole sign-off of both ECO configurations, hand-off
     - +38.1 (partition), +97.9 (top), +43.9 flat
     - 0
     - +9.7 (partition), +11.4 (top), +9.7 flat (FF)
     - 0
     - 0 on the sampled windows
     - 2,724.8 (partition), 1,516.3 (top)
   * - :doc:`grade-1250-first-build`
     - 3d366c1, 1.25 GHz grade
     - both levels, flat
     - GDS, views, flat timing, sign-off of the partition (record check failed, no row yet) and the top
     - +35.2 (partition), +77.6 (top), +29.7 flat
     - 0
     - +10.8 (partition), +10.3 (top), +9.8 flat (FF)
     - 0
     - 0 on the sampled windows
     - 2,802.0 (partition), 1,544.6 (top)
   * - :doc:`handoff-sdc-views`
     - beff95e
     - stand-alone constraints, both grades
     - hand-off constraint check, flat and with the partition views
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - :doc:`release-1.2`
     - 2c5bb1d, both grades rebuilt from a clean clone
     - both grades, both levels, flat
     - GDS of both grades and of 1.1 on the rebuilt 1.0 layouts, every own check, whole sign-off of four configurations, hand-off of both grades, --release runs
     - grade: +35.2 (partition), +77.6 (top), +29.7 flat; 1.1: +38.1, +97.9, +43.9 flat
     - 0
     - grade: +10.8, +10.3, +9.8 flat (FF); 1.1: +9.7, +11.4, +9.7 flat (FF)
     - 0
     - 0 on the sampled windows
     - 2,802.0 (partition), 1,544.6 (top)
   * - :doc:`derivative-r2-first-build`
     - 5b949c2 to cd29dab, two-rule derivative
     - both levels, flat
     - GDS, views, flat timing, own checks, hand-off, IR of two spine grids, sign-off of both levels (record and levels failed, no row yet)
     - +57.4 (partition), +138.9 (top), +68.1 flat
     - 0
     - +8.6 (partition), +12.7 (top), +9.3 flat (FF)
     - 0
     - 0 on the sampled windows
     - 2,650.7 (partition), 1,554.0 (top)
   * - :doc:`release-1.3`
     - 6739090, two clean clones (derivative, both grades)
     - derivative and both grades, both levels, flat
     - GDS of the derivative and of both grades, every own check, whole sign-off of six configurations, hand-off of all three, --release on the derivative
     - derivative: +57.4 (partition), +138.9 (top), +68.1 flat; grades as at 1.2
     - 0
     - derivative: +8.6, +12.7, +9.3 flat (FF); grades as at 1.2
     - 0
     - 0 on the sampled windows
     - 2,650.7 (partition), 1,554.0 (top)
   * - :doc:`release-1.4`
     - 9e9cfae to c7270cf (first build of the change), c7270cf (two clean clones: derivative, 1.0)
     - derivative with the metal-only change, both levels, flat; 1.0 both levels
     - changed top to GDS from the routed 1.3 top, frozen check, own checks, whole sign-off of five configurations, hand-off, --release on the derivative's three
     - changed top +138.9, flat +68.1 (ring clock +2,220.6, was +2,380.0); 1.0 as at 1.0
     - 0
     - changed top +12.7, flat +9.3 (FF); 1.0 as at 1.0
     - 0
     - 0 on the sampled windows
     - 1,554.0 (changed top, 0 cells added)
   * - :doc:`release-1.5`
     - 3a7577d (development build), a2558d4 (release clone), 3bde6d4 (grades clone)
     - low-power revision, both levels, flat; grades and 1.1 both levels
     - GDS of the revision, every own check, whole sign-off of both levels and --release, each copy's power, hand-off; sign-off of the grades' four configurations
     - revision: +52.0 (partition), +100.3 (top), +72.3 flat; grades as at 1.3
     - 0
     - revision: +9.7, +10.4, +9.7 flat (FF); grades as at 1.3
     - 0
     - 0 on the sampled windows
     - 2,739.4 (partition), 1,528.2 (top)
   * - :doc:`release-1.6`
     - 3159c92 (derivative, revision), 2dba179 (grades, release commit)
     - the four parts in use, both levels, flat
     - new tops to GDS around unchanged partitions, every own check, whole sign-off of eight configurations, hand-offs
     - tops +124.2 (1.1), +54.6 (grade), +107.2 (derivative), +106.2 (revision); flat +43.9, +29.7, +68.1, +72.3
     - 0
     - tops +13.5, +10.8, +15.4, +15.3; flat +9.7, +10.8, +9.3, +9.7 (FF)
     - 0
     - 0 on the sampled windows
     - tops 1,525.6, 1,545.7, 1,576.4, 1,551.1
   * - :doc:`release-1.7`
     - f5400f8
     - the four parts in use, both levels, flat
     - new tops to GDS around unchanged partitions, every own check, whole sign-off of eight configurations, hand-offs
     - tops +114.7 (1.1), +33.0 (grade), +127.8 (derivative), +111.8 (revision); flat +43.9, +28.5, +68.1, +72.3
     - 0
     - tops +16.4, +12.1, +6.4, +13.1; flat +9.7, +10.8, +8.9, +9.7 (FF)
     - 0
     - 0 on the sampled windows
     - tops 1,555.0, 1,566.5, 1,558.1, 1,518.6
   * - :doc:`ring-reset-proof`
     - d9d64e4 (reads), f7f07b0 (writes)
     - the tops' RTL of 1.1 and of the derivative (ring side, write handshake, write control)
     - unbounded proofs of status reads and writes across ring and core resets, with covers, reach tasks and must-fail runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
