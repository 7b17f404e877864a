Top, routing
============

``feltre_sgc`` at commit a5dacac was routed around four copies of the routed partition (L2 of
*Partition, routing*). The run covers the clock trunk and taps, hold repair, global and detailed
routing, fill, and the GDS merged with the partitions. An earlier route of the placement of b668e94,
which used logic regions, overflowed, and the top now does without them.

Regions
-------

The placement of b668e94 held the request-side registers (``u_ingress``, ``u_dispatch``, ``u_merge``,
``u_core_reset``) in a region at the bottom of the spine and the ring-side registers (``u_ring_node``,
``u_write_cdc`` and the ring reset synchronizer) in one at the top. Only registers could enter a
region. About 1,370 logic cells piled up on a region's edge, and global routing
overflowed by 305 tracks. Its logs were overwritten by later runs of the same stage, so no report
lines are quoted here.

Without regions the first global routes overflow by 14,100 tracks, and rip-up and reroute remove all
of it. The tightest spot left is beside the keep-out, at 96% of what detailed routing can fill.
Placement now follows the connections. Median heights of each unit's registers in the routed top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Median y (um)
   * - ``u_ingress``
     - 126
     - 18.9
   * - ``u_spine0``, ``u_spine1`` (lower pair)
     - 302 each
     - 33.6, 34.3
   * - ``u_merge``
     - 33
     - 62.6
   * - ``u_dispatch``, with the range table
     - 940
     - 142.3
   * - ``u_spine2``, ``u_spine3`` (upper pair)
     - 302 each
     - 199.9, 199.8
   * - ``u_write_cdc``, ``u_write_ctrl``
     - 155, 213
     - 221.1, 225.4
   * - ``u_ring_node``
     - 103
     - 304.0

Trunk
-----

A root buffer sits at the ``clk`` port. The trunk rises along the middle of the spine to a split below
the keep-out, and one lane on each side of the keep-out carries it to the upper pair. The lower pair
branches off at the height of its clock pins, through a node padded to the upper pair, and every
partition clock pin has an end buffer on the spine's side. The top's flops hang on tap buffers. Their
pads are set from measured arrivals so that the top's registers meet the partition port registers,
which lie the partition's own latency behind the clock pin. The balance is measured flat in *Flat
timing*.

Routed
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - +138.0 ps
   * - Hold WNS at FF, at SS
     - +12.5 ps, +32.3 ps
   * - TNS
     - 0
   * - Global route overflow
     - 0
   * - Router markers
     - 0 (444 at the first pass)
   * - Cells routed, own
     - 9,635, 1,617.6 um²
   * - Hold buffers
     - 1,920, 150 um², 9.3% of the top's own cell area
   * - Filler cells
     - 332,807

The hold buffers stay under the 10% limit by 0.7 points. Any later repair at the top has to be
checked against that limit.

Past the keep-out the buses use these layers. A check of the routed top finds no signal wire over
the keep-out.

.. list-table::
   :header-rows: 1

   * - Lane
     - M3
     - M5
     - M7
   * - west
     - 35
     - 25
     - 18
   * - east
     - 50
     - 21
     - 15

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - With regions
     - Without
   * - Global route overflow
     - 305 tracks
     - 0

Not checked
-----------

- The whole sign-off run of the top has not been made, so its DRC, LVS, IR drop, electrical checks
  and sign-off timing are open. Its bench passes in CI's sign-off run.
- Timing figures here are the flow's own, with the partition's Liberty view. The flat figures are in
  *Flat timing*.
