Hand-off constraints, read with the views
=========================================

The top's stand-alone constraints of release 1.1 named registers inside the partition copies as their
clock reference, so they served flat timing only. A chip team times the top with the partitions as
their Liberty views. The top's files now give such a reference by its measured late and early clock
arrival at the corner (``core_late`` and ``core_early``), and the hand-off check reads each top file
both ways.

First attempt
-------------

The first form of the check held the file, read with the views, to the committed constraints read with
the views in the same session. All four views checks of 1.1 failed, on setup and on 312 to 314 port
delays each:

.. list-table::
   :header-rows: 1

   * - Top file
     - Setup, stand-alone against committed (ps)
     - Port delays apart
   * - func SS
     - 96.909 against 100.101
     - up to 3.222 ps
   * - func FF
     - 267.058 against 275.656
     - up to 8.598 ps
   * - shift SS
     - 669.602 against 669.602
     - up to 3.222 ps
   * - shift FF
     - 788.925 against 788.925
     - up to 8.598 ps

The committed constraints take the reference from ``at_mean_arrival``, which averages over the registers
that the session can see. Flat, those include the 16,948 partition registers, and it picked
``u_part2/u_leaf_store.rule_word[138]`` at SS (325.399 / 274.850 ps, late / early) and
``u_part1/u_leaf_store.rule_word[124]`` at FF (213.519 / 183.009 ps). With the views it sees only the
top's registers and picked ``u_write_ctrl.write_address[5]`` at SS (322.206 / 271.628 ps) and
``u_dispatch.g_entry[2].partition[0]`` at FF (204.921 / 176.058 ps). The committed file therefore counts
its budgets from two different references in the two ways, and no single file can equal both. The
port budgets are defined from the mean clock arrival of the whole block (*Feltre-SGC integration
notes*, section Clocks), which is the flat one.

Fix
---

The views way is now held to the flat figures on the same paths. The flat check also takes the worst
setup and hold slack over the top's own endpoints (the data pins of registers outside the partition
copies and the top's outputs, 8,450 names), and the views check must give the same worst slacks over
the same endpoint names within 0.5 ps, with the same count of setup and hold checks (5,659 and 5,483).
It also checks that the file names nothing inside a partition, that every object matches and that
every port delay equals the committed file's by value.

.. list-table:: Worst slack over the top's endpoints, views against flat (ps)
   :header-rows: 1

   * - Top file
     - 1.1 setup
     - 1.1 hold
     - 1.25 GHz setup
     - 1.25 GHz hold
   * - func SS
     - 96.909 = 96.909
     - 34.278 = 34.278
     - 64.344 = 64.344
     - 28.990 = 28.990
   * - func FF
     - 267.058 = 267.058
     - 11.411 = 11.411
     - 199.280 = 199.280
     - 9.845 = 9.845
   * - shift SS
     - 669.602 = 669.602
     - 34.278 = 34.278
     - 561.010 = 561.010
     - 28.990 = 28.990
   * - shift FF
     - 788.925 = 788.925
     - 11.411 = 11.411
     - 692.825 = 692.825
     - 9.845 = 9.845

Read flat, every top file gives the flat timing run's worst slacks within 0.05 ps, and every partition
file its committed session's exactly. The new cases fail as they must: a file naming a partition pin
(``names u_part2/u_leaf_store.rule_word[138]$_DFF_P_/CLK inside u_part2``), a file with a pin that
matches nothing, a flat hold figure 0.6 ps off (``0.600 ps apart, over 0.5 ps``) and an endpoint list
with one name dropped.

Not checked: the worst slack is the only figure compared. A comparison of every top endpoint, made once
outside the check, found views and flat apart by up to 1.19 ps (setup) and 0.71 ps (hold) in 1.1 and
1.71 ps and 0.74 ps in the grade, on endpoints that are not the worst, and that difference was not traced.
The 41 clock-gate enable pins outside the partitions are timed but are not in the endpoint set.
