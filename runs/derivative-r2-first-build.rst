Two-rule derivative, first build
================================

The derivative is the RTL of release 1.1 with ``RULES_PER_LEAF`` at 2 in its own outline, with spare
cells at both levels (*Feltre-SGC plan*, section Two-rule derivative). This record covers its first
build in the working build folder, from the first synthesis to sign-off of both levels, in commits
5b949c2 to cd29dab. The release run is recorded in *Release 1.3*.

Synthesis and outline
---------------------

The partition synthesized to 12,921 cells (4,074 registers, 46 clock gates) and 8 SRAMs, against
13,508 and 9 at 1.0, in 7 s. The leaf store and the rule match halve, and nothing else moves by more
than 0.6%. The top synthesized to 6,074 cells.

With 1.1's method the floorplan gave 174.528 × 153.36 um and a die ratio of 1.21. The partition width
was set to 181.44 um from the die ratio of 1.3, which widens the five SRAM channels to 9.104 um, and
the height came from utilization. The first global placement measured 52.9%, and the outline was
frozen there at 181.44 × 147.96 um. The top's die is 424.88 × 328.68 um (1.293). ``make GRADE=r2
top-check`` held the die, the ratio, the pins, the channels and the keep-out. Its first run failed on
the partitions' pins, because the top check still used 1.0's pin band, and passed once it took the
derivative's.

First layouts
-------------

Without spares, both levels closed at the first global route and went to the final stage without an
ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup / hold (ps)
     - Top setup / hold (ps)
     - Note
   * - global route, no spares
     - +44.3 / +11.7
     - +121.9 / +7.3
     - no overflow; the partition's tightest spot is the mouth of level 1's channel at 110%
   * - final, no spares
     - +52.7 / +7.6
     - +132.8 / +16.9
     - flat func SS +52.8 / +39.4, FF hold +11.5
   * - final, with spares
     - +55.0 / +9.3
     - +118.6 / +12.7
     - flat func SS +68.1 / +35.4, FF +284.4 / +9.3

Setup at SS and hold at FF, from each stage's summary.

Spares
------

The partition carries 184 spares (26.36 um², 1.07% of the cells placed before them) in eight clusters,
and the top 96 (14.64 um²) in four, with four ``ring_clk`` registers. The partition's clock latency
rose from 202.6 to 223.7 ps with the spare registers, whose clusters in the empty south-east of the
logic band stretch the tree, and the SRAM leads stayed at 27.5 to 32.0 ps. ``make GRADE=r2
part-spares top-spares`` found every spare placed, tied and chained on the routed layouts, and
``part-equiv`` proved the placed netlist with its spares equal to the RTL.

Two of the project's scripts stopped on the spares:

- Detailed routing of the top stopped in the clock trim after the first pass ("invalid command name
  NULL"). The spare ``ring_clk`` registers moved the ring flops' group more than the 3 ps tolerance off
  its target, and the trim then looked for a pad buffer in front of a tap that hangs on the port's own
  net. The trim now skips such a tap.
- Flat timing stopped on 612 drivers without parasitics, all of them spare outputs, which are on no net.
  The count now leaves out pins on no net, in flat timing, the budgets and the stand-alone constraints,
  and ``make annotation-cases`` shows that a loaded driver still counts.

Review
------

The plan's review (*Feltre-SGC design review*, findings 13 to 20) led to the spare buffers, delay cells
and ``ring_clk`` registers, the spare ECO rules, the two-rule statements in the interface, the pin band
checked to 2 um below the SRAM row, and the hold-cell share counting every delay cell. Counted that
way, the partition's share is 2.85% with spares, against 2.04% by name before them.

IR drop and the spine grid
--------------------------

With 1.1's spine straps (10.8 um from the core's edge), sign-off read 0.97% on VDD at the spine's
south-west corner (6.77 mV at (193.16, 1.35)) and 1.05% on VSS at ``u_part1``'s pins. With straps at
5.4 um phased from the spine's edges, the spine's worst node fell to 3.44 mV on VDD and 2.77 mV on VSS,
and the top's figure stays 1.05%, set at the partitions' pins (``signoff run --only power,ir``, own
``--out`` folders). The partition reads 0.23%.

Sign-off in the working build
-----------------------------

``signoff run signoff/sgc_partition_r2.toml`` passed 27 checks and failed only ``record``, since the
derivative had no recorded row yet (setup +57.4 ps at SS, hold +8.6 ps at FF, IR 0.23%, 56.5 mW, DRC 0,
14 minutes). The release run records the rows.

Not checked here: the spare ECO procedure was not rehearsed on a routed layout, and the partition clock
pins spread 9.1 ps flat (planned at most 8 ps, 3.8 ps at 1.1), which stays within every limit.
