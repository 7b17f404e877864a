Partition, placement
====================

``sgc_partition`` at ``RULES_PER_LEAF`` = 4 was taken through synthesis, floorplan, scan swap and power
grid, then global placement with the chains stitched and detailed placement. The clocks are ideal.
Scan flops, clock gates, OCV derates and uncertainty are included.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 13,517 (4,228 registers, 46 clock gates, 9 SRAMs)
   * - Cells after placement
     - 14,375 and 5,249 taps
   * - Outline
     - 191.808 x 159.3 um
   * - Utilization at placement
     - 51.6%
   * - SLVT share after placement
     - 1.2%

The planned size was 22,000 cells with nine SRAMs. ``RULES_PER_LEAF`` is at 4, the top of its range,
which is the setting nearest that figure, and no logic was added to reach it. The outline is set by the
pin band, not by utilization. The SRAM row must start at 74 um or higher to clear pins that end at
70 um, which needs a die of at least 159.08 um, while 53% would need 157.7 um. Utilization therefore
stays at 51.6%.

Timing
------

Setup is met at the slow corner with 57.9 ps to spare and no negative slack. The worst path runs
from the level 5 slot register ``u_level5.request_node[73]`` through the child bitmap mask into the
first popcount stage ``u_level5.u_child_count.last_count[3]``, 14 cells deep.

::

    u_level5.request_node[73]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)        135.9
    ...
    u_level5.u_child_count.last_count[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  763.7
    library setup time                                                -40.3
    slack (MET)                                                        57.9

Hold misses by 9.6 ps on paths from ``scan_in`` and the inputs to their first flops. Hold is repaired
after the clock tree, so this run does not judge it.

The netlist of this run was proved equal to the RTL (scan enable held at 0, scan outputs removed).
