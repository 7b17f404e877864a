Scan enable, both modes in the flow
===================================

Sign-off times each level in two modes. The functional constraints hold ``scan_en`` at 0 and the shift
constraints hold it at 1, so neither mode times ``scan_en`` itself. The layout flow used to read the
functional constraints alone, with a Tcl flag that left ``scan_en`` free, so that the shift paths
(``QN`` to ``SI`` and ``scan_in`` to the first flop) were timed and got hold repair together with the
functional ones. The top then needed an exception of its own for ``scan_en``: two core cycles by
``set_multicycle_path`` to the ``clk`` flops and a bound of two core periods to the ``ring_clk`` flops.
Sign-off never saw it, and no proof or bench assertion backed it.

Change
------

Every stage that loads both corners now times both modes, from the same constraint files that
sign-off reads (``flow/common/open.tcl``). The functional mode keeps the corners' scenes (``SS`` and
``FF``), and the shift mode gets ``shift_SS`` and ``shift_FF``. Setup and hold repair then work on the
worst path over the four scenes, so one hold pass covers the functional paths and the shift paths. The
flag, the multicycle path and the bound to ``ring_clk`` are gone from the constraints, and the flow holds
no timing exception that sign-off does not.

``scan_en`` is a constant in both modes and is timed in neither, as at sign-off. Its net is still
buffered for slew, capacitance and fanout by the design repair, and the top keeps its port buffer.

Results
-------

The partition's clock tree stage found 302 hold misses over both modes, the worst on scan inputs
(``u_level1.node[81]`` ``SI`` at -32.3 ps before repair), and inserted 358 hold cells. The top's found
232 endpoints below its 5 ps margin over both modes, and inserted 576 (*Top, hold buffers by class*).
The stage summaries (``*.summary.txt``) still give the functional scenes alone, and the shift mode's
slack is read from the sign-off reports.

Not checked
-----------

- The flow now also repairs shift-mode setup, at the 10 ns shift period. In a trial on the clock-tree
  database of the 159.3 um partition the worst shift setup slack was 6,699 ps at SS, so these paths
  are not expected to take repair. The stage logs were not searched for shift-mode setup moves.
