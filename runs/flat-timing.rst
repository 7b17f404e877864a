Flat timing
===========

Both levels at commit a5dacac, timed flat by the open static timing analyser. The routed netlists of
the top and the partition are linked at the top. The top's extraction is read once, and the
partition's once for each of the four copies under its instance path. Each mode's constraints are
read as at sign-off, with the clock tree built and ``scan_en`` held by case analysis. The same run
writes the flat clock report.

Slack
-----

Slack is in ps, and TNS is 0 in every run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +31.0
     - +32.3
   * - ``func`` FF
     - +280.9
     - +8.1
   * - ``shift`` SS
     - +688.5
     - +52.3
   * - ``shift`` FF
     - +793.1
     - +18.2

The worst setup path lies inside a partition, the same path that the partition's own sign-off run
reports, here in ``u_part0``::

    Startpoint: u_part0/u_leaf_store.rule_word[117]$_DFF_P_
    Endpoint: u_part0/u_rule_match.match_compare[1]$_DFF_P_
                    31.4    0.0  329.8 ^ u_part0/u_leaf_store.rule_word[117]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         5    4.3   71.6  117.7  447.5 v u_part0/u_leaf_store.rule_word[117]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
                                1097.7   data arrival time
                          275.1 1163.9   clock network delay (propagated)
                                  31.0   slack (MET)

The worst hold path at FF also lies inside a partition, from ``u_level7.request_node[14]`` to the scan
input of ``u_level7.request_read[10]`` in ``u_part2``.

Shift reset bound
-----------------

The first flat run failed once, in ``shift`` at SS, with hold at −28.4 ps on a path from a reset pin.
The shift constraints of b668e94 gave ``rst_n`` and ``ring_rst_n`` only the port budget of every
other input, so hold was checked from an asynchronous pin into its synchronizer. Since 3da192c both
reset pins keep, in ``shift`` as in ``func``, a bound of one period to the first synchronizer stage and
no hold check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold WNS in ``shift`` at SS
     - −28.4 ps
     - +52.3 ps
   * - Failing flat runs
     - 1 of 4
     - 0 of 4

Clock report
------------

Insertion and skew are taken at SS in ``func``, from ``clk`` to every flop and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion (ps)
     - Skew (ps)
   * - all 19,484 on ``clk``
     - 315.5
     - 44.1
   * - ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 315.5, 315.4, 313.2, 312.9
     - 41.4 each
   * - near pair, far pair
     - 315.5, 313.2
     -
   * - left pair, right pair
     - 315.5, 315.4
     -
   * - top flops on ``clk``
     -
     - 22.5
   * - 255 on ``ring_clk``
     - 170.9
     - 5.7

The required limits are 595 ps and 100 ps, and the plan's targets 520 ps and 80 ps. The partition clock
pins are reached in 117.0, 116.9, 113.5 and 113.2 ps, within 3.8 ps of each other against 8 ps
planned. The top's flops arrive at a mean of 299.0 ps against 303.8 ps for the partition port
registers, each from −12.2 to +10.3 ps of the port registers' mean.

Open point
----------

In the flow only, the Tcl variable ``flow_scan_free`` leaves ``scan_en`` free, so that the shift paths
get their hold repair at the core clock together with the functional ones. The paths from
``scan_en`` then get two core cycles for setup, to the ``clk`` flops and to the ``ring_clk`` flops.
Sign-off's modes hold ``scan_en`` at 0 by case analysis and never see this allowance. Its reason is
written in the constraints, but no proof or bench assertion shows that ``scan_en`` changes only
between shift and capture cycles at the tester's speed.

This point was closed at 46b2c9d, where every timing stage of the flow began to load both modes as
sign-off does, and the flag and both allowances left the constraints (*Scan enable, both modes in the
flow*).

Not checked
-----------

- The flat runs cover SS and FF. TT is not run flat.
- Paths through an SRAM rest on its typical-only model and are estimates.
- The top's own sign-off timing has not been run.

After the supply straps changed
-------------------------------

The narrower M8 and M9 straps of e040a10 moved the top's routing a little. The flat run on the layout
that make builds at 5716869 reads, in ps with TNS 0:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +31.0
     - +38.1
   * - ``func`` FF
     - +275.4
     - +8.1
   * - ``shift`` SS
     - +687.2
     - +53.3
   * - ``shift`` FF
     - +792.5
     - +17.4

Flat insertion is 315.0 ps and skew 42.8 ps over the 19,484 clock sinks, and the partition clock pins
lie within 2.6 ps of each other.
