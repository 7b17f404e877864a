Closure, sign-off runs on the new outline
=========================================

The layouts with the 154.98 um partition, both modes timed in the flow and the top's chains in clock
gate order were signed off again. Three runs failed, and the hand-off's first budget check found
misses. Each was fixed at its cause before the release run.

Scan enable slew
----------------

The partition's first whole run (layout of 87c4cb2) failed one check::

    FAIL  electrical   9 of 13 items passed, 132 s
            fail slew/func/SS: 20 pins over; worst rebuffer66/A 0.531 ns (at most 0.32), rebuffer125/A 0.5309 ns (at most 0.32)

``scan_en`` fed an ``HB1xp67`` delay cell that drove eight buffers of its tree. Both modes now hold
``scan_en`` constant, and the router's timer then gives the net no slew at all (86 ps, against 559 ps
with the constant taken off), so its design repair saw nothing to mend. The delay cell came from the
design repair running while the hold cells were allowed. The design repair now runs with ``scan_en``
free in every stage and the constraints are read again after it, and the hold cells are allowed for
the hold repair alone.

Scan enable port buffer
-----------------------

The second run failed on ``port_buffers``: ``scan_en`` met logic with no buffer between. The flow's
port buffering passes over a port under case analysis. The partition's ``scan_en`` now gets its own
port buffer, kept through the repairs, as the top's already had.

Clock gates in shift mode
-------------------------

With ``scan_en`` held at 1 on the port, the timer drops the rising arc of every clock gate (its test
enable is held high), so 4,097 of the 4,237 partition registers had no clock in shift. Sign-off times
them, but the flow, the flat timing and the budget sessions did not. The shift constraints now hold
the scan flops' ``SE`` pins at 1 instead of the port, and the clock gates pass their clocks. At the top
``scan_en`` then reaches the test enables of the ring-domain clock gates, and a quick sign-off run
failed::

    fail crossings/shift: clk to ring_clk: no bound on the paths to u_write_cdc.g_word[0].u_word_gate.u_icg/SE, ...

A false path had been tried there first. ``scan_en`` now keeps a bound of one shift period to
``ring_clk``, as the reset pins do, and ``constrained``, ``exceptions``, ``sdc`` and ``slack`` pass.

Partition budgets
-----------------

The first budget check, on the 159.3 um layout, failed in every placed copy:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
     - Flat figure
     - Fix
   * - ``scan_in``, ``scan_out``
     - func
     - 266.64 ps (30% of the period)
     - up to 443 ps
     - 60% of the period (533.3 ps); no functional path uses them
   * - ``rsp_*``
     - func
     - output hold from 0 ps
     - needs 12 ps more
     - responses hold 20 ps past the registers' mean clock
   * - every port
     - shift
     - 30% of the shift period
     - ``scan_en`` 323 ps over
     - 40% of the shift period, outputs hold 20 ps

The real hold paths met with margin (a traced ``rsp_id`` path held by +43 ps), so the budgets had been
tighter at the top than the layout. The functional data ports met everywhere, the worst by +69.3 ps
(``parity_error``).

Not checked
-----------

- The DRC check was not run on these intermediate layouts. It runs in the release run.
