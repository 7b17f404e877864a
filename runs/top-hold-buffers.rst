Top, hold buffers by class
==========================

The routed top of ``feltre_sgc`` carried 1,786 hold buffers (``hold*``), 140.0 um² or 8.72% of its
own cell area of 1,605.8 um², against the 10% limit. The figures of *Top, routing* (1,920 cells,
9.3%) come from an earlier route. We traced every hold cell to the endpoints behind it and timed the
same layout with the hold cells taken out, to see which paths they fix and why.

The databases are ``build/feltre_sgc/4_1_cts.odb`` and ``6_final.odb`` with ``6_final.spef``, built
from the constraints and stage scripts of ce53ed7, in which ``flow_scan_free`` leaves ``scan_en`` free.
Copies were timed in the flow's own session (both corners, propagated clocks, the partition's Liberty
views). The classes and reports come from ``flow/top/hold_classes.tcl``. A path is classed by the names
of its start and end pins, and a cell by the worst hold path through its output.

After repair
------------

``6_final.odb`` with its extraction, endpoints at FF. An endpoint counts where a hold path through a
hold cell reaches it. The ``scan_en`` cell feeds the scan enable of 845 flops.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Share of own area
     - Endpoints
     - Worst slack (ps)
     - Total slack (ps)
   * - spine to partition port registers
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - partition outputs to the merge
     - 10
     - 0.73
     - 0.05%
     - 10
     - +44.2
     - +468.1
   * - write data
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - scan, top flop or ``scan_in`` to top flop on SI
     - 1,048
     - 80.42
     - 5.01%
     - 856
     - +14.7
     - +20,884
   * - scan, into or out of a partition
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - scan, ``scan_en``
     - 1
     - 0.10
     - 0.01%
     - 845
     - +33.0
     - +96,878
   * - ring domain
     - 34
     - 2.71
     - 0.17%
     - 42
     - +20.5
     - +1,309
   * - resets and reset synchronizers
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - request and response ports
     - 415
     - 35.04
     - 2.18%
     - 119
     - +21.7
     - +4,005
   * - other top-internal functional
     - 309
     - 23.55
     - 1.47%
     - 246
     - +21.7
     - +6,484
   * - other
     - 0
     - 0
     - 0
     - 0
     -
     -

Before repair
-------------

The same databases with every hold cell removed, timed on the placement estimate, at FF. Only three
classes fail. The 4_1_cts column is what the clock tree stage's repair saw.

.. list-table::
   :header-rows: 1

   * - Class
     - ``6_final``, failing endpoints
     - Worst (ps)
     - Total (ps)
     - ``4_1_cts``, failing endpoints
     - Worst (ps)
     - Total (ps)
   * - scan, top flop to top flop on SI
     - 98
     - −20.5
     - −950.8
     - 91
     - −19.9
     - −928.3
   * - request and response ports
     - 103
     - −18.6
     - −1,119.0
     - 103
     - −19.4
     - −1,298.5
   * - other top-internal functional
     - 79
     - −8.6
     - −449.3
     - 76
     - −8.1
     - −407.3
   * - every other class
     - 0
     -
     -
     - 0
     -
     -

Spine to partition, write data, partition scan hops and resets need no hold cell at all. Within the
5 ps margin of the repair, 188 scan hops of ``6_final`` fall short. At SS only the ports fail badly
(103 endpoints, worst −32.6 ps), because their input delays carry the clock's 5% derate.

Dominant class
--------------

Scan hops between top flops take 1,048 of the 1,786 cells, 57% of the hold area. The clock tree stage
placed about 620 of them and the routing stage about 420. At routing the repair found 12 endpoints under its
margin (worst 4.9 ps) and still added 713 cells, since it also pads ends that meet the margin
narrowly. At the clock tree stage 392 endpoints under the margin took 1,052 cells, and 322 of the 513
scan hops that it padded already met the margin, by up to 10 ps.

Each failing hop is a plain QN to SI connection, 1.4 um long (median), with 38.5 ps of data delay at
FF. Every one of the 189 hops under the margin in ``4_1_cts`` crosses from one clock group to
another. Of the 2,782 top hops, 1,614 stay in one group and meet hold by at least 16.5 ps. The other
1,168 cross groups, because the chains are ordered by location alone, and 885 of them have less than
15 ps.

The groups are padded to one target at SS and spread at FF. Mean arrival of each group's registers
in ``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - SS (ps)
     - FF (ps)
     - FF / SS
   * - ``u_spine0.u_broadcast_gate_b``
     - lower
     - 313.0
     - 189.2
     - 0.60
   * - ``u_ingress.u_payload_gate``
     - lower
     - 316.4
     - 198.0
     - 0.63
   * - ``u_dispatch.u_select_gate``
     - upper
     - 315.8
     - 211.4
     - 0.67
   * - ``u_write_ctrl.u_staging_gate``
     - upper
     - 314.1
     - 211.7
     - 0.67
   * - ``clk_top_upper_flops``
     - upper
     - 318.2
     - 219.0
     - 0.69
   * - all 38 groups on ``clk``
     -
     - 310.1 to 318.2
     - 189.2 to 219.0
     -

The lower taps reach their target through chains of pad buffers, while the upper taps spend more of
theirs on the long wires past the monitor, and cell delay shrinks at FF far more than wire delay. The
routed ``6_final.odb`` shows the same spread (SS 296.3 to 307.2 ps, FF 181.9 to 204.9 ps). One hop of
``4_1_cts`` at FF::

    u_ingress.stage_payload[81]/CLK   182.0   launch, u_ingress.u_payload_gate, lower tap
    u_ingress.stage_payload[81]/QN    218.8   arrival at u_dispatch.out_payload[70]/SI
    u_dispatch.out_payload[70]/CLK    227.9   capture, u_dispatch.u_select_gate, upper tap
    uncertainty 8.0, pessimism removal -2.4, library hold 5.3
                                       -19.9   slack, the two flops 1.0 um apart

The functional paths from ``u_ingress`` to ``u_dispatch`` (91 endpoints) fail for the same reason,
with 43 ps between their groups at FF.

Fix
---

The chain builder (``flow/scripts/scan_chains.py``) now keeps the flops of one clock gate together
within each band, in the order in which the band reaches them, and ``flow/top/scan_stitch.tcl`` gives it
each flop's clock gate. A chain then crosses from one clock branch to another once per group. The
location order inside a group stays as it was, and the partition's chains are unchanged, since its flop
list names no group.

A trial on a copy of ``4_1_cts.odb`` came first. Its hold cells were removed, the chains restitched
in the new order on the flops' places after the tree, and the stage's repairs run again
(``repair_design``, setup, then hold with the 5 ps margin). The same steps without the restitch gave
the baseline. Group crossings along the chains fell from 1,166 to 76 and the stage's hold cells from
1,052 to 478, while setup at SS went from +119.8 to +104.8 ps and the scan wire from 5.8 to 9.1 mm.

Result
------

The rebuilt top (commit 87c4cb2, the 154.98 um partition, both modes timed in the flow) reports the
classes in its own stages (``4_1_cts.hold_ends.txt`` before the repair after the tree,
``4_1_cts.hold_cells.txt`` and ``5_2_route.hold_cells.txt`` after each repair, at FF over both
modes)::

    stage        class                 before: ends  worst ps    after: cells   share %
    4_1_cts      scan_top                       24     -17.4             57      0.30
    4_1_cts      port                          104     -32.1            287      1.77
    4_1_cts      top_internal                  103      -8.3            229      1.18
    5_2_route    all classes                     0         -           1,180     6.21

.. list-table:: Top hold cells by class, before and after the chain order
   :header-rows: 1

   * - Class
     - Location order (``6_final``, old layout)
     - Clock-gate order (``5_2_route``, new layout)
   * - scan, top flop to top flop
     - 1,048
     - 100
   * - request and response ports
     - 415
     - 378
   * - other top-internal
     - 309
     - 558
   * - partition outputs to the merge
     - 10
     - 131
   * - ring domain
     - 34
     - 16
   * - scan_en
     - 1
     - 0
   * - total, share of the top's own cell area
     - 1,786, 8.72%
     - 1,180, 6.21%

The scan class is no longer the largest. What remains is spread over the ports, whose minimum input
delay of 0 counts from the registers' mean arrival, and the top-internal paths between clock groups
that the tree balances at SS and that spread at FF. Before the second repair of the routing stage no
endpoint was under the 5 ps margin, and the repair still added 603 cells because the router pads
598 endpoints that meet hold "too narrowly for coupling and variation" (RSZ-9495). A margin just under
0 would leave that out and let hold fail by as much, which the project does not do.

Release layout
--------------

The later fixes of the closure (design repair with ``scan_en`` free, the clock gates timed in shift,
the partition's new budgets) changed the top again. The release layout (b2693b2) carries 830 hold
cells, 4.60% of the top's own cell area: 545 on the ports, 254 on top-internal paths, 79 on top scan
hops, 31 in the ring domain and 23 on partition outputs to the merge (``5_2_route.hold_cells.txt`` of
the release run). The ports are now the largest class, for the reason given above.

Not checked
-----------

- Removing the hold cells merges nets whose extraction no longer applies, so every before figure of
  the old layout uses the placement estimate. The estimate reads hold WNS 10.6 ps on ``6_final``
  against 12.6 ps extracted.
- The class counts add up to 1,817 cells on the old layout and 1,183 on the new one, against 1,786 and
  1,180 hold cells in all, so the report counts some cells in two classes. The cause was not found,
  and the totals are taken from the cell list, not from the sum of the classes.
- The clock groups are still balanced at SS only. A balance checked at both corners would reduce the
  ports and the top-internal classes as well, and was not tried.
