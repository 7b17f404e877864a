Release 1.1, wildcard ports
===========================

Release 1.1 changes one thing in the partition: a rule whose protocol wildcard is set matches whatever
the request's ports are (*Feltre-SGC interface*, section Rule match). Release 1.0 compared the ports of
such a rule too, so a wildcard rule written with its port fields at zero matched only port 0. The
change was made as an ECO on the routed 1.0 partition. The RTL, bench, model and cases of 1.0 are
unchanged, and their changes are patches in ``eco/wildcard_ports`` that make applies to a copy. The
top's layout is that of 1.0.

Logic patch
-----------

In 1.0, rule ``r`` matches when ``word_valid & valid & direction_ok & protocol_ok & range_ok``, where
``protocol_ok = wildcard | protocol_equal``. Release 1.1 replaces ``range_ok`` by
``wildcard | range_ok``. Because ``wildcard`` implies ``protocol_ok``::

    word_valid & valid & direction_ok & protocol_ok & (wildcard | range_ok)
      = word_valid & valid & direction_ok & (wildcard | protocol_ok & range_ok)
      = match_1_0 | (word_valid & valid & direction_ok & wildcard)

So the new match is the 1.0 match ORed with a term of four register outputs, and no 1.0 gate needs to
change. The patch puts that OR at the D input of each of the four compare registers
(``u_rule_match.match_compare[r]``). The rule word registers are scan flops with only an inverted
output, so the term is built from the complements: an OR3 of the word, rule and wildcard complements,
an AO22 that picks the complement of the direction bit for ``req_dir``, and a NOR2 of the two. With one
inverter for ``req_dir``, shared by the four rules, that is 17 cells. The OR is an SLVT cell, since it
ends the rule compare path.

Three proofs cover it, each with ``scan_en`` held at 0:

- the equivalence tool proved the routed ECO netlist equal to the patched RTL (``make eco-equiv``),
  a full proof: "No difference was found", exit 0;
- sign-off's equiv check proved the routed ECO netlist equal to the patched RTL synthesized again;
- sign-off's rtl check matched the routed ECO netlist with the patched RTL, by proof for all but 109
  of 13,967 compare points, which rest on 20,000 random cycles. Those 109 lie in the child counters
  of ``u_level1``, which the ECO does not touch, as did the 113 of release 1.0.

Layout ECO
----------

``eco/wildcard_ports/layout_eco.tcl`` runs as one stage on the routed 1.0 database
(``build/sgc_partition/6_final.odb``), which make rebuilds from the 1.0 scripts:

1. The 17 cells are created and connected, each placed first at the compare register that it feeds.
2. Fill cells within 2 um in x and one row in y of those points are taken out (390 cells).
3. Every start cell is locked, and the legalizer puts the new cells into the freed sites, each within
   1.0 um of its first point. The gaps left over get 337 fill cells.
4. The 39 nets that gained or lost a pin lose their wires, the global router routes them again, and
   the detailed router joins them to the wiring that stays (2 violations after the first pass, 0 after
   the second).
5. While the worst compare path at SS ends below 37.5 ps, the partition's worst setup slack at 1.0,
   its slowest cell that is not SLVT is swapped to SLVT. Four swaps were needed. A swap keeps the
   footprint and pins, so nothing moves and no wire changes.

The own targets were set in the ECO configuration before the first ECO run, with their reasons there.
Sign-off's frozen check measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - cells_added
     - at most 100
     - 17
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - none set
     - 4 (SLVT swaps)
   * - nets_rerouted
     - none set
     - 43
   * - clock tree, pins, pin order, outline, ports
     - unchanged
     - unchanged

The four cells swapped to SLVT are ``_21710_`` (OR4x1), ``rebuffer979`` (BUFx2), ``_21471_`` and
``_21771_`` (OA332x1). Sign-off counts 43 nets rerouted against the 39 that the script released. The
other four are nets whose wiring the detailed router changed besides, and were not traced one by one.

Rule compare path
-----------------

``make eco-paths`` times the paths from ``u_leaf_store.rule_word`` to ``u_rule_match.match_compare``
in the partition alone and flat in every placed copy, on 1.0 and on 1.1, with the extracted layouts.
In ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - compare path setup, partition, SS
     - +51.7
     - +57.6
   * - compare path hold, partition, FF
     - +46.4
     - +56.2
   * - compare path setup, flat, SS, each copy
     - +51.7
     - +57.6
   * - worst setup, partition, SS (``wr_data[12]`` to ``write_data[12]``)
     - +37.7
     - +37.5
   * - worst setup, flat, SS (``u_level7`` to the leaf SRAM's address)
     - +43.9
     - +43.9

Without the swaps, the OR took 23 ps and left the compare path at +32.4 ps in the flow's own timing,
below the partition's 1.0 worst slack. The four swaps brought it back above.

Release run
-----------

``make signoff`` ran in a clean clone of 862af52 beside the locked folder, with an empty build folder. It
rebuilt 1.0 from synthesis to GDS, made the ECO on it, ran every own check, the sign-off command on both
ECO configurations, partition first, and the hand-off. It took 7,100 s (118 minutes, beside the partition's --release run for its last part) on this machine. A first
run at bb78095 ended with two failures: the top's frozen check, which led to the tool row below, and the
hand-off, whose stand-alone constraints were listed as prerequisites before their make file was read, so
that only one of the eight files was made. A second run at 200de4c was stopped once that was found.

::

    SIGNOFF PASS sgc_partition_wildcard_ports: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  frozen       0 of 1 items passed, 19 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF OPEN feltre_sgc_wildcard_ports (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgc_partition_wildcard_ports``
     - ``feltre_sgc_wildcard_ports``
   * - Setup WNS at SS, sign-off (ps)
     - +38.1
     - +97.9, partitions by their views
   * - Hold WNS, sign-off (ps)
     - +9.7
     - +11.4
   * - Static IR drop, VDD
     - 0.48%
     - 1.09%
   * - DRC
     - 0, on 64 of 320 windows
     - 0, on 315 of 1,575 windows
   * - Cells at synthesis
     - 13,548 (the patched RTL)
     - 6,081
   * - Cell area (um²)
     - 2,724.8
     - 1,516.3
   * - Power, workload at TT (mW)
     - 62.9
     - 256.3
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Frozen
     - pass: 17 added, 0 removed, 0 moved, 4 resized, 43 nets rerouted
     - open: "frozen.start is the final layout itself"

The top's frozen check cannot judge a layout that equals its start, and the top of 1.1 is the top of
1.0 on purpose. The item stands in ``signoff/pending`` with a reason that starts with ``tool:``, and
``make eco-top-unchanged`` stands in for it: the top's DEF equals the start, and the ECO partition's
abstract has 1.0's size and all 299 pins in the same shapes. A copy of the abstract with one pin moved
by 0.192 um fails it (``make eco-top-unchanged-cases``).

The own checks passed: the floorplan and scan checks, the scan shift simulation of all 17 chains with the
ECO partition's netlist, the four-state reset check on the patched RTL and the synthesized netlists, the
proof of the routed ECO netlist, the rule compare path report, the top-unchanged check, the sizes by
unit, every failing case of the own checks, the reset-length proof and the hand-off. Flat timing of the
1.0 top with the ECO partition in every copy, in ps with TNS 0:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +43.9
     - +34.3
   * - func FF
     - +267.1
     - +9.7
   * - shift SS
     - +669.6
     - +34.3
   * - shift FF
     - +788.9
     - +9.7

The flat clock report is that of 1.0: 310.2 ps of insertion and 42.0 ps of skew at SS, 213.3 ps and
36.8 ps at FF, over 19,484 sinks.

Hand-off
--------

``make handoff`` built the hand-off of 1.1 from the ECO databases. The partition budgets are met in
every copy, the worst at ``u_part0``: +39.8 ps setup at ``parity_error`` and +5.2 ps hold at
``rsp_id[6]`` in ``func`` (1.0: +40.0 and +5.7), since the reference registers of the ECO partition's
own session moved.

The constraints are handed off as eight stand-alone files. Each names its reference pins in place of
the sign-off procedure, and each was read in a plain timing session on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, stand-alone / flow (ps)
     - Hold, stand-alone / flow (ps)
   * - partition func SS
     - 37.505 / 37.505
     - 37.494 / 37.494
   * - partition func FF
     - 156.452 / 156.452
     - 9.698 / 9.698
   * - partition shift SS
     - 4924.473 / 4924.473
     - 37.494 / 37.494
   * - partition shift FF
     - 5463.042 / 5463.042
     - 9.698 / 9.698
   * - top func SS
     - 43.885 / 43.9
     - 34.278 / 34.3
   * - top func FF
     - 267.059 / 267.1
     - 9.698 / 9.7
   * - top shift SS
     - 669.602 / 669.6
     - 34.278 / 34.3
   * - top shift FF
     - 788.925 / 788.9
     - 9.698 / 9.7

The largest difference is 0.041 ps, against the 0.5 ps allowed; the top's flow figures are the flat
summaries, rounded to 0.1 ps. Every port delay equals the committed file's (592 in each partition file,
454 and 456 in the top's). The reference pins differ between the corners: ``u_level4.request_node[71]``
at SS and ``u_root.node[123]`` at FF in the partition, ``u_part2/u_leaf_store.rule_word[138]`` and
``u_part1/u_leaf_store.rule_word[124]`` at the top, with ``u_write_cdc.g_word[0].word[30]`` for
``ring_clk`` at both. The hand-off holds 38 files (``contents.txt``). One of them,
``feltre_sgc.views.sdc``, is the input of the top's timing views and still calls the sign-off
procedure; it is no hand-off constraint, and make writes it to the work folder from eec26a2 on, after the
release.

Release bars
------------

``signoff/pending`` lists the top's frozen item, and ``tb/pending`` does not exist. ``signoff run
--release`` ran on both ECO configurations of the same build, without ``--record``, partition first (31
minutes) and then the top (44 minutes), the partition's for part of the time beside the release run's
hand-off::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sgc_partition_wildcard_ports: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ERROR frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2656 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL feltre_sgc_wildcard_ports (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

At the release bars an open item fails, so the top of 1.1 is not signed off there. Every other check of
the top passed, with its figures within the record's bounds.

Not checked
-----------

- ``make signoff-1.0`` was not run on this build. Its layouts are the ECO's start, rebuilt from the 1.0
  scripts with the figures of 1.0 (hold cells 911 and 830, 15,747 cells placed in the partition).
- No mutant of the default draw fell on the new term. Faults planted by hand in a copy of the rule
  match were caught by the new run (*Mutants*).
- The rtl check leaves 109 of 13,967 compare points, in ``u_level1``'s child counters, on random cycles.
- DRC ran on the sampled windows only.
