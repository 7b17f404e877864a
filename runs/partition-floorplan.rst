Partition, outline at 53%
=========================

The target is 53% utilization at placement. The first outline measured 51.6% at 191.808 x 159.3 um,
because its height came from the pin band and not from utilization. The band held 297 pins on M4
from 10 to 70 um, and the SRAM row had to start at 74 um or higher above it. We now set the height
from 53% and fit the pin band under the SRAM row.

Cause and change
----------------

``flow/scripts/partition_floorplan.py`` sized the core from an estimate of the placed cell area and
the taps, and then took the larger of that height and the one that the pin band needed. The estimate
was also off. It counted a tap at every 25 um of every row, where tapcell leaves many rows without
one (339 um² estimated, 153 um² placed), and it grew the synthesized cells by 6% where global
placement grew them by 2.7%. At 159.3 um it foretold 52.5% and placement measured 51.6%.

The script now takes both figures as measured on the 159.3 um outline (``PLACEMENT_GROWTH_PCT`` 2.7,
``TAP_AREA_PCT`` 0.51 of the core) and rounds the height to the nearest 0.54 um step. The pin band
then starts at 10 um and ends 2 um below the SRAM row (``PIN_CLEARANCE``), and the pin script spreads
the pins over it at the widest whole number of M4 tracks. That is still four tracks (0.192 um), as
before, so the pins keep their pitch and the top's routes to them do not change in kind. The die stays
at 445.616 x 342.6 um, and the 8.6 um of height that the four partitions free goes to the die's top
and bottom edges (10.368 and 10.404 um), not to the channel.

The floorplan check now holds utilization to 53% within 0.5 points, every partition pin below the
SRAM row, the lower pair's pins below the monitor keep-out and the upper pair's above it, and the die
at its frozen size. Each of these has a failing case in ``tests/cases/floorplan``.

Figures
-------

From ``make part-check``, ``make top-check`` and ``make part-channels`` on the layouts of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 159.3 um outline
     - 154.98 um outline
   * - Partition outline (um)
     - 191.808 x 159.3
     - 191.808 x 154.98
   * - Utilization at global placement
     - 51.6%
     - 53.1%
   * - Pins on M4
     - 297 at 0.192 um, 11.58 to 68.41 um
     - 297 at 0.192 um, 10.524 to 67.356 um
   * - SRAM row's bottom edge
     - 74.172 um
     - 69.864 um
   * - Channel between upper and lower partitions
     - 11.964 um
     - 11.868 um
   * - Die edge below and above the partitions
     - 6.0 and 6.036 um
     - 10.368 and 10.404 um

At global route the first routes overflowed by 3,812 tracks on 3,023 gcell edges, and rip-up and
reroute left none. Setup at the slow corner was +43.2 ps and hold at the fast one +9.5 ps there, and
+43.7 and +9.9 ps after detailed routing (the flow's own extraction). The hold cells' share of the cell
area is 2.63% (1,125 cells).

The SRAM channels hold few hold cells. In the routed layout the five channels between and beside the
SRAMs hold 198, 472, 189, 246 and 710 cells, of which 0, 2, 0, 2 and 4 are hold cells, and the mouth of
level 1's channel (5 um around the row's bottom edge) holds 163 cells, 6 of them hold cells.

Not checked
-----------

- The outline rests on growth and tap figures measured on one earlier placement. A netlist that
  grows differently in placement can land up to about half a point off 53%, which the check allows.
