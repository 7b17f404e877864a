Partition, routing
==================

``sgc_partition`` at commit a5dacac, with ``RULES_PER_LEAF`` = 4, was taken from placement through
the clock tree, hold repair, global and detailed routing and fill to GDS, then through the whole
sign-off run. Two routed layouts decided something. L1 had no port buffers and failed one sign-off
check. L2 buffers every input at its pin and is the partition that the top uses.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 13,517 (4,228 registers, 46 clock gates, 9 SRAMs), 2,195.5 um² of standard cells
   * - Outline
     - 191.808 x 159.3 um, core inset 1.08 um
   * - Utilization
     - 51.6% at placement, 52.1% routed
   * - Cells routed
     - 15,759, 2,730.8 um², 1.8% SLVT
   * - Signal pins
     - 297 on M4 on the west edge, 11.58 to 68.41 um, 0.192 um apart, ``clk`` at 34.236 um

The planned size was 22,000 cells. ``RULES_PER_LEAF`` is at its top value, the nearest to that figure,
and no logic was added. The pin band binds the height, not utilization. Clearing pins that end at
70 um needs the SRAM row at 74 um or above and a die of at least 159.08 um, while 53% would need
157.66 um.

Port buffers
------------

Sign-off's electrical check failed on L1 at ``port_buffers``. ``req_valid`` and ``wr_valid`` each
drove an AND gate and a clock gate's enable straight from the pin, with no buffer between. The report
lines of L1 were not kept.

L2 puts a ``BUFx2_ASAP7_75t_R`` on every input at its pin at detailed placement. The clock input gets
its tree instead. The check then passes::

    pass port_buffers: 0 ports meet logic with no buffer or pad between

Routing
-------

The first global routes overflowed by 4,513 tracks on 3,332 gcell edges. Rip-up and reroute removed
all of it. The tightest spot left is the mouth of level 1's channel, at 113% of what detailed routing
can fill, and 0.2% of the die is above 100%. Detailed routing on M2 to M6 began with 895 markers and
passed through 184, 56, 23 and 14 to none.

Clock tree
----------

With RVT clock buffers the tree took 345 ps at SS, with SLVT ones 236 ps before the wires were tuned.
The tree is built of SLVT buffers. The SRAM clock pins are hung on the register tree after it is
built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Plan's target
   * - Latency, pin to sinks at SS, flow's extraction
     - 199.1 ps
     - about 200 ps
   * - Mean arrival at sign-off, SS, TT, FF
     - 201.6, 154.4, 129.4 ps
     -
   * - Flop spread
     - 16.4 ps
     - at most 40 ps
   * - SRAM clock pins ahead of their driving registers
     - 25.3 to 31.6 ps, spread 6.3 ps
     - about 30 ps, spread at most 20 ps
   * - Clock skew at sign-off
     - 17.0 ps
     -
   * - Port register skew at sign-off, worst corner
     - 7.4 ps
     -
   * - Clock slew at TT
     - 30.5 ps
     - at most 60 ps

Hold
----

Hold repair added 1,004 cells, 63.9 um² or 2.34% of the cell area against the 10% limit. Only 5 of
them sit in the SRAM channels. The early SRAM clocks cover the SRAM's hold on their own. Write data
at the SRAM pins holds by +20.3 ps at FF after the tree and +26.1 ps routed (estimate), so no
delay cells were put behind the write-data register.

Slack by stage
--------------

Setup at SS and hold at FF, in ps. TNS is 0 at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - placement, ideal clocks
     - +57.8
     - not judged
   * - clock tree
     - +30.5
     - +6.1
   * - global route
     - +23.3
     - +11.2
   * - final
     - +30.1
     - +8.2
   * - sign-off
     - +35.8
     - +7.8
   * - sign-off at TT
     - +118.2
     - +19.4

At placement the partition's side of the port budgets has +328 ps of slack on the spine inputs,
+194 ps on ``wr_data`` and +246 ps on the outputs.

Sign-off
--------

The whole sign-off run on L2 passed 27 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the partition yet. Frozen, antenna, rebuilt, levels, goals and
faults had nothing to judge. The kit has no antenna rules.

::

    pass setup/func/SS: 0.035827 ns (at least 0), u_leaf_store.rule_word[117]$_DFF_P_/QN to u_rule_match.match_compare[1]$_DFF_P_/D
    pass hold/func/FF: 0.00777 ns (at least 0), u_level7.request_node[14]$_DFF_P_/QN to u_level7.request_read[10]$_DFF_P_/SI
    pass drop/VDD: 0.30414 % (at most 1), 2.13 mV at clkbuf_2_0__f_clk (37.044, 59.13)
    error run: runs/signoff.csv has no row for sgc_partition: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench
     - all eleven runs pass on the RTL and on the synthesized and routed netlists, 0 stall cycles,
       latency 37 cycles
   * - Coverage
     - 100% of lines and branches
   * - Mutants
     - 30 of 30, control 19 of 20
   * - IR drop
     - 0.30% (2.1 mV), limit 1.0%
   * - Power on the workload at TT
     - 62.8 mW, of which 55.9 mW in the SRAMs (estimate)
   * - DRC
     - 0 violations
   * - LVS
     - passes

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off ``port_buffers``
     - fails on L1
     - passes on L2
   * - Global route overflow
     - 4,513 tracks (first routes)
     - 0
   * - Router markers
     - 895 (first pass)
     - 0
   * - Clock latency at SS
     - 345 ps (RVT), 236 ps (SLVT, before wire tuning)
     - 199.1 ps

Not checked
-----------

- The DRC deck ran on 64 of the die's 320 windows. Its 20,208 markers in rules that stock blocks
  also break were not judged.
- LVS took the SRAM as a black box with its LEF pins. The kit has no LVS deck, so the wires were
  traced to the cells' pins and no device was extracted.
- The equivalence check against the RTL compared with ``scan_en`` at 0, and 113 of its 13,967
  compare points rest on 20,000 cycles of random simulation rather than a proof.
- Every path through an SRAM rests on its typical-only model and is an estimate.
