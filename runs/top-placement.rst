Top, placement
==============

``feltre_sgc`` was synthesized with the partition as a black box, floorplanned around the four placed
partition abstracts, scan-swapped, stitched into nine chains and placed. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, own
     - 6,065 (2,786 registers)
   * - Cells after placement
     - 10,809 with 3,415 taps and 4 partitions
   * - Die
     - 445.616 x 342.6 um (1.30:1)
   * - Channel between upper and lower partitions
     - 11.964 um
   * - Monitor keep-out
     - x 207.8 to 237.8 um, y 99.1 to 129.3 um
   * - Setup WNS, TNS
     - +135.4 ps, 0
   * - Hold WNS
     - +22.9 ps

The worst setup path is the range compare, from ``u_ingress.stage_remote_port[3]`` to
``u_dispatch.compare_match[0]``. The next is the synchronized core reset to ``req_ready``.

The planned size of the top's own logic was 14,000 cells, and 6,065 are used. No logic was added.

The partition scan links are made by the floorplan script, because the RTL ties the partitions'
``scan_in`` to zero, which left the partition pins unconstrained. During the flow the scan enable is
left free so that shift paths get hold repair at the core clock, and its paths are given two cycles
for setup. In both sign-off modes the scan enable is held constant, so sign-off does not see this
exception.
