Feltre-SGC plan
===============

Feltre-SGC is the security-group classifier of the offload NIC. The NIC
carries two copies, one per direction, each serving 400 Gb/s. A copy takes one
104-bit request per cycle of ``clk`` (1.125 GHz), picks one of four rule
partitions with a 16-entry range table, walks a stride-6 multibit trie over
the 48-bit key in that partition and returns a 32-bit result 37 cycles after
the request was accepted. Table and configuration writes arrive as frames on a
register ring clocked by ``ring_clk`` (200 MHz, asynchronous to ``clk``), and
each write takes one request slot.

We build it in ASAP7 as the top level ``feltre_sgc`` with four placed copies
of one hardened partition, ``sgc_partition`` (``u_part0`` to ``u_part3``). The
ports, table formats, write ordering and reset behaviour are specified in
*Feltre-SGC interface*, and this plan does not repeat them.

Every SRAM is the kit's ``fakeram_256x128`` (16.72 × 84 um, 1404.5 um²,
218 ps clock to output, 50 ps setup and hold). It has a typical view only and
is timed with a 10% derate at every corner. Figures that rest on this model
are marked *estimate*.

Both levels have been taken to GDS. Measured figures are from commit a5dacac
unless another commit is named, and each comes from the run record named
beside it (see *Runs*). Figures without a record are the plan's pre-route
estimates on single paths, from the kit's Liberty at SS or FF with a 5%
derate and the flow's wire resistance and capacitance per layer.

Pipeline
--------

Edge 0 is the ``clk`` edge that accepts a request. The output register loads
at edge 36 and the receiver samples the response at edge 37.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Stage
     - Place
   * - 0
     - input register, registered ``req_ready``
     - top, bottom of the spine
   * - 1, 2
     - range compare, then select and write slot insert
     - top, middle of the spine
   * - 3, 4
     - broadcast A, broadcast B
     - spine, B at the partition's pins
   * - 5
     - partition port registers, write-data register
     - partition pins
   * - 6
     - root popcount, first stage
     - partition
   * - 7, 10, 13, 16, 19, 22, 25
     - SRAM address edge of levels 1 to 7
     - partition
   * - 28, 29
     - leaf store address edge, rule word register
     - partition
   * - 30, 31
     - rule compare, priority select with the default action
     - partition
   * - 32, 33
     - return toward the pins, partition output register
     - partition
   * - 34, 35
     - response A at the partition's pins, response B
     - spine
   * - 36
     - merge and output register
     - top, bottom of the spine

Each SRAM level takes three edges. The SRAM samples its address at the
address edge, the node register loads at the next edge, and the popcount's
first register stage at the one after. The popcount's second stage and the
base add then drive the next level's address, which gives the two cycles from
a registered node to the next address edge that the architecture fixes.
Because the root node sits in flops, its popcount starts at edge 6, right
behind the port registers.

The latency adds up as 5 top edges (0 to 4), 29 partition edges (5 to 33) and
3 top edges (34 to 36). Inside the partition the 29 edges are the port
register, the root stage, 7 levels of 3 edges, and 2 edges each for the leaf
store, the rule match and the return. All four copies are the same netlist,
and the spine has the same number of stages for the near and the far pair,
so the latency is 37 in every partition and responses leave in request
order.

Throughput
~~~~~~~~~~

``req_ready`` is low only during reset and in write slots, one cycle per
write. One write is in flight at a time, and the next cannot be handed over
before the acknowledge (after edge 31) and both halves of the four-phase
handshake have crossed the clock domains. With the next frame arriving just
in time, the shortest spacing of write slots is about 42 core cycles plus 12
ring cycles, roughly 110 core cycles (estimate from the handshake's
synchronizer stages). Writes therefore take at most about 1% of the request
slots. The workload run measures 0 stall cycles and a latency of 37 cycles in
every partition (sign-off bench, *Partition, routing*).

Units
-----

One module per file. SRAMs, clock gates and synchronizers sit behind
wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Edges
     - Contents
   * - ``sgc_ingress``
     - 0
     - request input register, registered ``req_ready``, write slot
   * - ``sgc_dispatch``
     - 1, 2
     - range table (16 entries of 44 bits), default partition, range
       compare, select, write token insert
   * - ``sgc_spine``
     - 3, 4, 34, 35
     - broadcast and response registers of one partition, partition reset
       register, placed along the spine
   * - ``sgc_merge``
     - 36
     - masks each partition's response with its valid, ORs the four, adds
       the partition number, output register
   * - ``sgc_core_reset``
     -
     - core reset synchronizer and stretcher
   * - ``sgc_ring_node``
     - ring
     - frame receive, status fill and forward, status mirror
   * - ``sgc_write_cdc``
     - ring, core
     - four-phase write handshake, write held in ring-domain registers
   * - ``sgc_write_ctrl``
     - core
     - staging register, slot request, write tracking, parity error
       counters
   * - ``sgc_partition``
     - 5, 32, 33
     - port registers, write-data register, return stage, output registers
   * - ``sgc_trie_root``
     - 6
     - root node in flops, its decode and popcount
   * - ``sgc_trie_level``
     - 3 per level
     - one node table, node register, parity check, child and leaf
       popcounts, next address (7 instances)
   * - ``sgc_popcount``
     -
     - masked population count plus base, two register stages
   * - ``sgc_leaf_store``
     - 28, 29
     - one or two SRAMs by ``RULES_PER_LEAF``, rule word register
   * - ``sgc_rule_match``
     - 30, 31
     - per-rule compare, priority select, default action register
   * - ``sgc_sram_256x128``, ``sgc_clock_gate``, ``sgc_sync``
     -
     - wrappers around ``fakeram_256x128``, ``ICGx1_ASAP7_75t_R`` (test
       enable on ``scan_en``) and a two-flop synchronizer

Sizes
-----

With ``RULES_PER_LEAF`` at 4, the top of its range, the partition is planned
at about 13,500 cells and nine SRAMs and the top at about 6,100 cells of its
own. Placed, that is about 15,800 cells per partition and 9,500 at the top,
72,500 cells and 36 SRAMs in all. These are the synthesized sizes, which
replaced the first estimates of 22,000 cells per partition, 14,000 at the top
and 102,000 placed when the first synthesis came out smaller, and no logic was
added to reach those. Each level's cell limit is twice its planned size
(27,000 and 12,200 cells), a ceiling, because synthesis settings alone move the
count by about half.

.. list-table:: Sizes against the plan, standard cells
   :header-rows: 1

   * - Level
     - Planned
     - Synthesis
     - Placed
     - Limit
   * - ``sgc_partition``, each
     - 13,500 and 9 SRAMs
     - 13,508 and 9 SRAMs
     - 15,747 and 9 SRAMs
     - 27,000
   * - ``feltre_sgc``, own cells
     - 6,100
     - 6,081
     - 8,461
     - 12,200
   * - whole design
     - 72,500 placed and 36 SRAMs
     - 60,113 and 36 SRAMs
     - 71,449 and 36 SRAMs
     -

The placed figures are the final cell counts of the routed levels of
release 1.0 (*Release 1.0*). Placement, the clock trees and
hold repair add the difference, mostly buffers.

The two tables below count the synthesized netlists ``1_synth.v`` of each
level by unit, with ``flow/scripts/unit_sizes.py``. Registers, clock gates and
SRAMs keep their RTL path in the netlist and are counted by name. Synthesis
names the other gates anonymously, so the script gives each one to the unit
whose registers, SRAM pins or clock gates its output reaches. A gate driven by
the registers of one other unit alone goes to that unit instead, which keeps a
level's next-address adder with its level although it drives the next level's
SRAM. The script stops on an instance whose name is neither an RTL instance
nor a signal of the level's module, and on a net with no driver or two, and its
totals must equal the level's synthesis cell count. A module's own clock gates
count with its own logic.

.. list-table:: ``sgc_partition`` by unit at synthesis
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Unit
     - Module
     - Cells
     - Registers
     - Clock gates
     - SRAMs
   * - port registers, write token, store, word, return and output stages
     - ``sgc_partition``
     - 1,129
     - 468
     - 6
     - 0
   * - ``u_root``
     - ``sgc_trie_root``
     - 1,011
     - 274
     - 2
     - 0
   * - ``u_level1``
     - ``sgc_trie_level``
     - 1,541
     - 499
     - 5
     - 1
   * - ``u_level2``
     - ``sgc_trie_level``
     - 1,500
     - 481
     - 5
     - 1
   * - ``u_level3``
     - ``sgc_trie_level``
     - 1,477
     - 463
     - 5
     - 1
   * - ``u_level4``
     - ``sgc_trie_level``
     - 1,442
     - 445
     - 5
     - 1
   * - ``u_level5``
     - ``sgc_trie_level``
     - 1,399
     - 427
     - 5
     - 1
   * - ``u_level6``
     - ``sgc_trie_level``
     - 1,368
     - 409
     - 5
     - 1
   * - ``u_level7``
     - ``sgc_trie_level``
     - 1,339
     - 391
     - 5
     - 1
   * - ``u_leaf_store``
     - ``sgc_leaf_store``
     - 683
     - 258
     - 1
     - 2
   * - ``u_rule_match``
     - ``sgc_rule_match``
     - 619
     - 113
     - 2
     - 0
   * - total
     -
     - 13,508
     - 4,228
     - 46
     - 9

Each level passes six fewer request bits to the next, so it has 18 fewer
registers than the level above (6 bits in each of its three stages). The
seven levels are otherwise the same, and the popcounts are counted with the
level or root that holds them.

.. list-table:: ``feltre_sgc`` by unit at synthesis, own cells
   :header-rows: 1
   :widths: 30 22 12 12 12

   * - Unit
     - Module
     - Cells
     - Registers
     - Clock gates
   * - tie cells of ``scan_out`` and gates fed only by input ports
     - ``feltre_sgc``
     - 21
     - 0
     - 0
   * - ``u_core_reset``
     - ``sgc_core_reset``
     - 35
     - 11
     - 0
   * - ``u_ring_reset_sync``
     - ``sgc_sync``
     - 8
     - 2
     - 0
   * - ``u_ingress``
     - ``sgc_ingress``
     - 272
     - 126
     - 1
   * - ``u_dispatch``
     - ``sgc_dispatch``
     - 2,045
     - 940
     - 18
   * - ``u_spine0`` to ``u_spine3``, each
     - ``sgc_spine``
     - 580, 580, 580 and 581
     - 302
     - 4
   * - ``u_merge``
     - ``sgc_merge``
     - 164
     - 33
     - 0
   * - ``u_write_ctrl``
     - ``sgc_write_ctrl``
     - 609
     - 213
     - 1
   * - ``u_write_cdc``
     - ``sgc_write_cdc``
     - 332
     - 155
     - 5
   * - ``u_ring_node``
     - ``sgc_ring_node``
     - 274
     - 103
     - 0
   * - total
     -
     - 6,081
     - 2,791
     - 41
   * - ``u_part0`` to ``u_part3``
     - ``sgc_partition``
     - 4 blocks
     -
     -

The range table dominates the top, with 16 entries of 44 bits and their
compare logic. One gate that synthesis shared between ``u_ingress`` and
``u_write_ctrl`` (the slot handshake) is counted with ``u_ingress``. The
inverters of the ring reset are counted with ``u_ring_reset_sync``, which
drives them, although the RTL writes that inversion in ``feltre_sgc``.

Tables
------

Each partition holds one root node in flops, seven node tables of 256
words of 128 bits (one SRAM each) and a leaf store of 256 rule words. A rule
word holds ``RULES_PER_LEAF`` rules of 64 bits, planned at 4, which takes two
SRAMs (leaf halves 0 and 1). The default action of each partition is a
register inside it, read at priority select. The top holds the range table,
the default partition and the parity error counters.

Node, rule and range entry layouts, the walk and the outcome of each lookup
are given in *Feltre-SGC interface*, section Lookup. Each level checks both
parity bits of the node it reads. A failed node or rule forces action
15 and still leaves at edge 36.

Writes
------

The ring node assembles a write (target, partition, address, 128 data bits)
from a frame and hands it to the core by a four-phase handshake. The core
copies it into the staging register at the top of the spine and asks
``sgc_ingress`` for a slot. ``req_ready`` drops for one cycle, and the empty
slot in the input register carries the write token down the pipeline.

Each target is written at the edge of the stage that reads it. A lookup then
sees the writes whose slot came before it and none after. The write points
are listed in *Feltre-SGC interface*, section Write ordering. Write data goes
from the staging register straight to every partition's ``wr_data`` and stays
stable from before the slot until the acknowledge. The partition loads it
with the token at edge 5 into one write-data register, which drives the write
data of all its SRAMs. Hold on write data would therefore be fixed once, on
that register's outputs, and not at the 9 × 128 SRAM pins. As built it needs
no fix (see Hold). The range table and the default partition take their data
from the staging register directly.

The core acknowledges only after the token has passed edge 31, so an
acknowledged write is done. Two rules of the handshake keep writes exact
across a reset of one side:

- After a core reset, the core side reports "in reset" to the ring side by a
  four-phase handshake of its own: the report ends only once the ring side has
  acknowledged it with its request low, a new report waits until that
  acknowledge has fallen, and the core takes no write until then. While the
  ring side sees the core in reset it holds its request low and counts as
  dropped a request still high and a write whose fifth word arrives. A write
  reported as dropped is therefore never carried out later, and a write that
  the core takes is never reported as dropped by a reset before it.
- Each parity counter's Gray register changes one bit an edge. After a core
  reset it keeps its value until the ring side has acknowledged the report,
  and is then set to the cleared count bit by bit, from bit 7 down, while
  the ring side sees the core in reset and refuses reads.
- A core busy level crosses into the ring domain through a synchronizer that
  resets to busy. Write frames are refused while it is high. After a ring
  reset the acknowledge of an old write therefore cannot complete a new one.

Resets
------

Both resets are asynchronous at the pin and enter a two-flop synchronizer in
their own domain. Every flop inside has a synchronous reset or none, because
the kit has no scan flop with an asynchronous reset. ``sgc_core_reset``
stretches the synchronized core reset to at least eight cycles, long enough
for every stage of the pipeline to see it whatever the length of the pin
pulse. It keeps a history of eight synchronized samples rather than a
counter, so its output is known from the first low sample after power-up
(*Core reset stretch*). Each partition gets the reset through spine
registers and its reset register, and enters and leaves reset three edges
after the top.
``req_ready`` stays low until every partition has left reset. The ring reset
is not stretched.

What each reset clears and keeps, and the edges at which it acts, are in
*Feltre-SGC interface*, section Resets. SRAM contents are kept. At power-up
they are unknown but unreachable, because the root nodes reset empty and
software writes children before the parent that points at them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 0.8888 ns
     - 5.0 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

``clk`` is one domain across the top and all partitions. ``ring_clk`` drives
only the ring node and the ring side of the handshake at the top of the spine.
The two clocks are asynchronous in both modes.

Clock tree
~~~~~~~~~~

``clk`` enters at the bottom of the spine. A root buffer sits at the port,
and the trunk rises along the middle of the spine to a split below the
monitor keep-out. From there one lane on each side of the keep-out carries it
up to the upper (far) pair. The lower (near) pair branches off at the height
of its clock pins through a node padded to the upper pair, and each partition
clock pin has an end buffer of its own. The top's flops hang on tap buffers
whose pads are set from measured arrivals, so that they are balanced to the
partition port registers.

The partition latency P, from its clock pin to its sinks, was taken from the
partition's own tree and the top was balanced to it. With RVT clock buffers
the first tree took 345 ps at SS, with SLVT ones 236 ps before the wires were
tuned, so the partition's clock buffers are SLVT. The routed tree takes
199.1 ps at SS in the flow's extracted timing (*Partition, routing*).

The budget behind the targets works from the mean arrival A at the partition
flops. Partition flops lie within A ± 24 ps (the 40 ps spread and the 8 ps
between partition clock pins), SRAM clock pins from A − 44 to A − 16 ps and
top flops within A ± 25 ps. The skew is then the whole window, 69 ps, and the
insertion A + 25 ps. With P at 200 ps the trunk may take up to 295 ps. The
plan expected 150 to 190 ps for the roughly 270 um of wire to the far pair.

.. list-table:: Clock at SS, targets and measured results
   :header-rows: 1
   :widths: 22 34 44

   * - Sinks
     - Target
     - Measured
   * - partition clock pins
     - within 8 ps of each other
     - 117.0, 116.9, 113.5 and 113.2 ps (``u_part0`` to ``u_part3``),
       spread 3.8 ps (*Flat timing*)
   * - partition flops
     - spread at most 40 ps
     - 16.4 ps (*Partition, routing*)
   * - SRAM clock pins
     - about 30 ps ahead of the registers that drive them, spread at most
       20 ps
     - 25.3 to 31.6 ps ahead, spread 6.3 ps (*Partition, routing*)
   * - top flops
     - within 25 ps of the partition port registers
     - mean 299.0 ps against 303.8 ps for the port registers, each top flop
       from −12.2 to +10.3 ps of the port registers' mean (*Flat timing*)
   * - every flop and SRAM clock pin, 19,484 sinks
     - insertion at most 520 ps and skew at most 80 ps, against 595 ps and
       100 ps required
     - insertion 315.5 ps, skew 44.1 ps (*Flat timing*)
   * - ``ring_clk`` sinks
     - no target of its own
     - insertion 170.9 ps, skew 5.7 ps (*Flat timing*)

The trunk came out well under the expected delay, so the planned margin for a
longer partition latency was not needed. The near and far pairs differ by
2.3 ps in insertion and the left and right copies by 0.1 ps.

SRAM clock pins are left unconnected during clock tree synthesis and hung on
the register tree afterwards. Being early costs the SRAM's input paths that
much setup and gives its read data the same, and it covers the SRAM's hold
(see Hold). At FF the clock buffers run at a little over half their SS delay,
so the SRAM clocks are only about 17 ps early there.

Clock gates are instantiated per pipeline stage for the wide data registers,
never for valid bits. ``scan_en`` drives their test enable and opens them
during shift.

RTL freeze
----------

The die outline is frozen at 445.616 × 342.6 um. From now on an RTL change needs a
reason from a report, a review or a failing test. The partition was first built at
191.808 × 159.3 um, with its height set by the pin band. It is now 191.808 × 154.98 um,
with its height set by utilization, and the freed height went to the die's top and bottom
edges (*Partition, outline at 53%*).

Floorplan
---------

Partition
~~~~~~~~~

The partition synthesizes to 13,508 cells (4,228 registers and 46 clock
gates) and 9 SRAMs, its planned size (see Sizes). Synthesis may not use ``FAx1``,
whose weak sum output left the parity trees 273 ps short at placement
(*Partition, first synthesis*).

The nine SRAMs stand in one row along the north edge, with their pins facing
channels of 7.5 um. Level 1 has a channel of its own and the other eight
share four channels in pairs. The row is therefore 9 × 16.72 + 5 × 7.5 =
188 um wide. With the core inset of 1.08 um on each side and the die rounded
up to the outline's 1.728 um step, the partition is 191.808 um wide.

The height is set by 53% utilization at global placement. The sizing counts
cells, taps and macros over the core area, with the growth from the synthesized
cells to global placement and the taps' share of the core both measured on the
first, 159.3 um outline (*Partition, outline at 53%*):

.. list-table:: Partition area at sizing
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um²
   * - nine SRAMs, 9 × 1404.5
     - 12,640
   * - standard cells at synthesis
     - 2,195.5
   * - wider scan flops
     - 308.2
   * - growth to global placement, 2.7%
     - 67.6
   * - total without taps
     - 15,212
   * - core area at 53% with taps at 0.51% of the core
     - 28,980

Over the 189.648 um wide core that is 152.81 um of height, and with the inset
the die is 154.97 um, rounded to the nearest 0.54 um step, 154.98 um. Global
placement measured 53.1% (``make part-check``).

The pin band starts at 10 um and ends 2 um below the SRAM row, whose bottom
edge lies at 69.864 um. The 297 pins fit it at four M4 tracks (0.192 um) apart,
from 10.524 to 67.356 um, the same pitch as on the first outline.

The row starts at the spine-facing edge with the first channel, which level 1
faces. Levels 2 and 3 share the next channel, then levels 4 and 5, levels 6
and 7, and the two leaf SRAMs. Between channels the macros stand back to back.
In the partition's R0 frame, SRAMs whose pins face west are placed MX and
those facing east R180. Either way the clock, address and enable pins come to
the south end next to the logic band, the write data pins to the middle and
the read data pins to the north end. The root, the port registers and the
payload pipeline lie in the logic band, the walk runs away from the spine, and
the result returns toward the pins over two stages. The channels get partial
placement blockages so that hold cells have room.

The four channels between facing macros carry the densest routing in the
partition. Each takes the signal pins of two macros (2 × 266 = 532) south to
the logic band on vertical layers. M3 and M5 in the channel and M5 over the
two macros (the SRAM blocks M1 to M4) give about 1,060 tracks. Global routing
ends with no overflow. On the first outline its tightest spot was the mouth of
level 1's channel at 113% of what detailed routing can fill (*Partition,
routing*). On the present one the mouth holds 163 cells within 5 um of the
row's bottom edge, 6 of them hold cells (``make part-channels``).

The partition has 297 signal pins (257 inputs, 40 outputs), all on M4 on the
spine-facing edge, from 10.524 to 67.356 um above its bottom edge, in the
order of the data flow. The band ends below the first channel's mouth at
69.864 um. Their positions are given in *Feltre-SGC integration notes*, section
Pins.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Arithmetic
     - um
   * - width
     - 6 + 191.808 + 50 + 191.808 + 6 (edges, partitions, spine)
     - 445.616
   * - height
     - 10.368 + 154.98 + 11.868 + 154.98 + 10.404 (edges, partitions, channel)
     - 342.6

The die is frozen and its ratio is 1.30. The upper pair sits a whole number of
0.192 um pin steps above the lower pair so that its pins stay on tracks, which
makes the channel 11.868 um. The pair is centred in the die's height, with the
lower edge on the 0.048 um M4 track step.

.. list-table:: Partition placement (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Place
     - x, y
     - Orientation
   * - ``u_part0``
     - lower left
     - 6, 10.368
     - MY
   * - ``u_part1``
     - lower right
     - 247.808, 10.368
     - R0
   * - ``u_part2``
     - upper left
     - 6, 177.216
     - MY
   * - ``u_part3``
     - upper right
     - 247.808, 177.216
     - R0

The left pair mirrors the right, which puts the pins of every partition on
its spine-facing edge. The spine runs from x 197.808 to 247.808 um.

The monitor keep-out is centred on the spine at a third of the die height and
runs from x 207.8 to 237.8 um and y 99.1 to 129.3 um. It holds a hard
placement blockage and routing blockages on M1 to M7, and a check of the
routed top confirms that no signal wire crosses it. Supply straps on M8 and
M9 may pass over it. The lower pair's pin band lies below it and the upper
pair's above it.

The spine is the keep-out plus a lane of about 10 um on each side, which
offer about 1,280 vertical tracks on M3, M5 and M7 together. Routed, the
buses past the keep-out use these layers (*Top, routing*):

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

The top's own logic is 6,081 cells at synthesis, 2,791 of them registers (see
Sizes). The spine width is set by routing, not by cells.

The top's cells are placed without regions. Regions that held the request-side
and ring-side registers at the two ends of the spine let only registers in,
so about 1,370 logic cells piled up on a region's edge and global routing
overflowed (*Top, routing*). Without them placement follows the connections.
The input and merge registers stay near the bottom pins, each pair's spine
registers near that pair's pins, and the ring node, write handshake and
staging register in the upper spine. The range-table registers sit in the
middle of the spine (median y about 145 um), between the request inputs and
the staging register that writes them.

Layers
~~~~~~

Partitions route signals and supplies on M1 to M6. The top routes signals on
M1 to M7 and supplies on M8 and M9, which reach the partitions' M6 supply
pins.

Partition port budgets
----------------------

Every partition input except ``clk``, ``scan_en`` and ``scan_in`` goes to a
port register at its pin, and every output except ``scan_out`` comes from
one. The top drives the inputs from spine registers placed at the partition's
pins, except ``wr_data``, which comes from the staging register in the upper
spine. The top captures the outputs in the response A registers, also at the
pins.

The setup uncertainty leaves 888.8 − 27 = 861.8 ps per cycle for both levels
together. The partition's functional constraints give the top's part as input
and output delays, counted from the mean clock arrival at the port
registers, with minimum delays of 0:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Ports
     - Top's part (ps)
     - Top needs (ps)
     - Partition keeps (ps)
     - Partition slack (ps)
   * - ``req_*``, ``wr_valid``, ``wr_target``, ``wr_addr``, ``rst_n``
     - 400
     - 110 to 140
     - 461.8
     - +328
   * - ``wr_data``
     - 600
     - about 255
     - 261.8
     - +194
   * - ``rsp_*``, ``parity_error``
     - 400
     - 110 to 140
     - 461.8
     - +246

The top's needs are pre-route estimates. A spine register sits at the pin, so
its path is a clock to output and a short wire. Write data travels about
300 um from the staging register. The partition's slack is measured at
placement with ideal clocks (*Partition, routing*). Both sides keep a wide
margin, and flat timing judges the boundary paths with the real clocks of
both levels. Its worst setup path lies inside a partition (*Flat timing*).

The scan ports take 30% of the period on each side, in ``func`` as in
``shift``, as the top's scan ports do. ``scan_en`` is held at 0 in ``func``.

Hold
----

Hold uncertainty is 8 ps, and hold is checked at SS and FF with the 5%
derate. FF is the hard corner.

.. list-table:: Hold at FF, planned and measured
   :header-rows: 1
   :widths: 30 36 34

   * - Path
     - Plan (pre-route estimate)
     - Measured
   * - top spine register to partition port register
     - data at 43 ps against 30 ps needed, no fix
     - the worst flat hold path lies inside a partition (*Flat timing*)
   * - register to SRAM address, enables and write data
     - one or two ``HB1xp67_ASAP7_75t_R`` per pin, about 440 cells
       (estimate)
     - 5 hold cells in the SRAM channels. Write data holds by +20.3 ps
       after the tree and +26.1 ps routed, with no delay cells (estimate)
   * - SRAM read data to node register
     - data at 196 ps against 35 ps needed, no fix (estimate)
     - no hold cells (estimate)

The SRAM's hold is 50 ps in its typical view, 55 ps with the derate. The early
SRAM clock and the driving flop's clock to output cover it, so no delay
cells were needed behind the write-data register. The partition has 1,125
hold cells (72.2 um², 2.63% of cell area against the 10% limit), and the top
has 1,180 (96.1 um², 6.21% of its own cell area). The top's share was 8.72%
while its scan chains were ordered by location alone and crossed between clock
gate groups at every other flop. The groups are balanced at the slow corner,
and at the fast one they spread by up to 30 ps, so those hops took most of the
hold cells. The chains now keep each clock gate's flops together (*Top, hold
buffers by class*).

A real SRAM with a fast-corner access time well below the model's would move
hold cells onto the read side, which is why the channels keep placement room.

Power grid and IR drop
----------------------

The static drop limit is 3% per rail, split between the levels because their
drops add. At the typical corner's 0.7 V supply the split is:

- 1.0% (7 mV) inside a partition, from its M6 supply pins to every cell and
  SRAM pin,
- 2.0% (14 mV) at the top, from its M9 supply pins down to the partitions' M6
  pins.

The partition has M1 and M2 rails along the rows and M5 and M6 straps at a
5.4 um pitch, with its supply pins on M6. The M5 straps cross the SRAMs' M4
supply rails, with about 330 vias on each supply net of each SRAM. The top
has M1 and M2 rails and M5 straps at a 10.8 um pitch in the spine and
channels, and a mesh on M8 and M9 over the whole die that reaches the
partitions' M6 pins (*Feltre-SGC integration notes*, section Supplies).

Each SRAM counts at 3 mW, 4.3 mA at 0.7 V. The partition draws 62.8 mW on the
workload run at TT, of which 55.9 mW is the SRAMs, their model's own power
with the 3 mW added to each (estimate). Its drop is 0.30% (2.1 mV) at
sign-off (*Partition, routing*). The top's drop is 1.09% (7.6 mV) at
sign-off, 1.4% for both levels together (*Top, sign-off*).

The mesh's straps are 0.6 um wide because the pads of a via stack take the
width of the strap above them, and M6 and M7 allow at most 0.64 um. The
partitions' current enters where M9 crosses their M6 pins, so the M9 pitch
sets their drop. At 20 um it read 2.8%, and at 4 um it reads 1.09%.

Scan
----

Full scan uses the kit's scan flops. Flops are swapped after the floorplan and
chains are stitched by location after global placement, both as scripted
database steps. At the top, each band of a chain keeps the flops behind one
clock gate together, so that a chain crosses between clock branches once per
group. The scan ports stand in the RTL with outputs tied low and are
declared as inserted.

- Each partition has eight chains of 528 or 529 flops, 4,228 in all.
- Top chain ``k`` (0 to 7) runs through top flops on ``clk`` and then through
  chain ``k`` of partitions 0, 1, 2 and 3 in that order, 2,428 to 2,433
  flops.
- Chain 8 holds the 255 ring-domain flops on ``ring_clk``.
- No chain ends on the first stage of a synchronizer.

The kit's scan flop (``SDFH``) has only an inverted output, so every stage
inverts. A buffer or an inverter at each ``scan_out`` makes every chain
non-inverting from ``scan_in`` to ``scan_out``.

Shift runs at 100 MHz with ``scan_en`` high, which also opens every clock
gate. The links between partitions cross the spine (partition 0 to 1 and 2
to 3) or run up it (1 to 2), and the chain ends of partition 3 run down it to
``scan_out``. They are timed in ``shift`` like any other path, in the layout
flow as at sign-off: every stage that repairs timing loads both modes, so that
the shift paths get their hold repair with no exception of the flow's own
(*Scan enable, both modes in the flow*).

Verification
------------

The self-checking testbench has eleven runs: workload, core_reset,
ring_reset, write_order, parity, edges, ring_frames, write_drop,
ring_reset_ack, back_to_back and counts. All pass in the sign-off bench at
both levels, with 100% of lines and branches covered. Mutants are caught as
follows (*Mutants*):

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
   * - ``feltre_sgc``
     - 30 of 30
     - 20 of 20
   * - ``sgc_partition``
     - 30 of 30
     - 19 of 20

The one survivor removes the reset of ``u_level1.hit_decode``. It shows only
after a one-cycle reset at the partition's own pin, which the top never
sends.

Release 1.1 runs the bench of 1.0 with its changes applied as patches
(``eco/wildcard_ports``), and adds a twelfth run, wildcard_ports, for
protocol-wildcard rules. On the patched RTL all twelve runs pass at both
levels, lines and branches stay covered in full, and the mutant figures are
those of the table above, with the same survivor.

Beside the sign-off command, our own scripts run the scan shift simulation,
the four-state reset check at both levels, flat timing with the flat clock
report, and the floorplan and scan target check.

1.25 GHz grade
--------------

The 1.25 GHz grade is the RTL of release 1.1 built afresh for a core period
of 0.8 ns. It keeps the die, the partition outline, the partition places and
orientations, the pins and their order, the monitor keep-out and the channels
of 1.1, so that the chip can take either grade without a floorplan change.
Everything else stays as at 1.1: the ring and shift clocks, the uncertainties,
the top's port delays, the latency of 37 cycles and every limit. The grade
builds under ``build/1250`` (``make GRADE=1250``), from design descriptions,
constraints and sign-off configurations named ``*_1250``. The 1.125 GHz grade
of releases 1.0 and 1.1 builds exactly as before.

Starting point
~~~~~~~~~~~~~~

We timed the routed layouts of 1.1 against the grade's constraints at SS with
``scripts/endpoint_slack.tcl``, which lists every failing setup endpoint with
the cells, threshold voltages, wire delay and clock arrivals of its worst path
(*1.25 GHz grade, first build*). In the partition alone 46 endpoints fail,
the worst by 44.9 ps. Flat, the same 46 fail in each of the four copies (184
in all), and no path of the top's own logic or across a partition port fails.

.. list-table:: Failing endpoints of 1.1 at 0.8 ns, partition at SS
   :header-rows: 1
   :widths: 28 12 12 16 14 18

   * - Endpoints
     - Count
     - Worst (ps)
     - Cells on path
     - RVT share
     - Clock of capture
   * - SRAM address, from the popcount and base add
     - 16
     - −44.9
     - 15 on average
     - 78%
     - 35 ps before launch
   * - popcount first stage (``u_child_count``)
     - 26
     - −43.5
     - 13
     - 100%
     - 3 ps after launch
   * - rule compare (``u_rule_match``)
     - 4
     - −31.2
     - 17
     - 86%
     - within 1 ps

Wire delay is under 7 ps on every one of these paths, so placement is not the
cause. The paths are deep logic in RVT cells, and the SRAM address paths also
lose the SRAM clock's lead of about 35 ps, which the plan gives the SRAMs for
their read data and hold (see Clock tree).

Threshold voltages
~~~~~~~~~~~~~~~~~~

The lever is the threshold voltage. Synthesis of the grade maps to LVT in
place of RVT, and may take SLVT where the period needs it. RVT is barred in
synthesis except for the cells that the RTL instantiates (the clock gates).
The estimate of synthesis, before layout, improved from −53.0 ps with RVT
first to −32.0 ps with LVT, at the same area within 0.1%, since the three
threshold voltages share every footprint. The layout's repair then takes
each cell back to the slowest threshold voltage that its slack allows, which
saves leakage, and uses SLVT only where LVT falls short.

SLVT is limited to 32% of the cells at each level. At 1.1 the partition used
2.1% (332 of 15,764 cells), mostly in the clock tree. The grade was planned
at under 10% (about 1,700 cells), which leaves the ceiling for the last
repairs. The partition's utilization at global placement does not move with
the threshold voltage, and the 53% target holds in the fixed outline as long
as synthesis adds no more than about 100 um² of cells.

If the threshold voltage alone had not closed the SRAM address paths, the
next lever was the SRAM clock lead (``SRAM_CLOCK_LEAD``), within the read data
paths' margin and the 100 ps skew limit, then placement of the popcount next
to each SRAM's address pins. Neither was needed. The first build closed both
levels with the SRAM clock lead of 1.1 (30 ps), 3.3% SLVT in the partition
and 4.5% at the top, and no ECO (*1.25 GHz grade, first build*).

Port budgets at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~

The setup uncertainty leaves 800 − 27 = 773 ps per cycle for both levels.
The top's needs below are those that flat timing of 1.1 measured on the worst
copy, from the mean clock arrival at the port registers (the hand-off's budget
table of *Release 1.1*). The partition's needs are the routed 1.1 partition's
own worst paths from or to each port group. Only ``wr_data`` changes its
budget, because its partition path needs 224 ps and 600 ps of input delay
would leave 173 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Ports
     - Top's part (ps)
     - Top needed at 1.1 (ps)
     - Partition keeps (ps)
     - Partition needed at 1.1 (ps)
   * - ``req_*``, ``wr_valid``, ``wr_target``, ``wr_addr``, ``rst_n``
     - 400
     - 197
     - 373
     - 232
   * - ``wr_data``
     - 500 (600 at 1.125 GHz)
     - 438
     - 273
     - 224
   * - ``rsp_*``, ``parity_error``
     - 400
     - 342
     - 373
     - 210
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 480 (60% of the period)
     - 416
     - 293
     - 232

The top's constraints change only in the period. The request input of 400 ps,
the response output of 445 ps and the ring ports' 2.0 ns are the
specification's and stay.

Two-rule derivative
-------------------

The derivative is the RTL of release 1.1 with ``RULES_PER_LEAF`` at 2, the
low end of the range that the architecture accepts, for a smaller chip. The
leaf store keeps one SRAM per partition (leaf half 0), so a partition holds
eight SRAMs and the block 32. Ports, the latency of 37 cycles, throughput,
clocks and modes are those of 1.1 at 1.125 GHz, and so are its limits, apart
from the cell ceilings and the die area goal, which its limits take once its
outline is frozen. It is a new base layer, so both levels carry spare cells.

The function is that of 1.1 for tables of at most two rules per leaf. A write
to leaf half 1 is accepted on the ring and changes nothing, a response's rule
number is 0 or 1, so bit 1 of ``rsp_rule`` reads 0, and a leaf's rules 2 and 3
of a table built for four rules are lost. In release 1.3 nothing on the ring
told the derivative from 1.1, since its RTL is 1.1's with the parameter alone
changed. Release 1.4 gives the ring's status read a rules-per-leaf code, made
by a metal-only change on the derivative's top (Rules-per-leaf code, below),
and withdraws the metal layers of 1.3.

The derivative's changes are patches in ``derivative/r2``, applied to the
copy that 1.1's patches make: the default of ``RULES_PER_LEAF`` in
``sgc_partition`` (the top instantiates the hardened partition with no
override), the bench's constant and the model's. Its cases are made by the
locked generator from the patched model into a folder of their own. It builds
under ``build/r2`` (``make GRADE=r2``), from design descriptions, constraints
and sign-off configurations named ``*_r2``. Releases 1.0, 1.1 and 1.2 build as
before.

Sizes
~~~~~

Counted at the first synthesis of both levels (``make GRADE=r2 unit-sizes``),
against the synthesis of 1.0, which 1.1 keeps with 17 cells added in the rule
match by its ECO:

.. list-table:: Partition by unit, cells at synthesis
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - 1.1
     - Derivative
     - Registers 1.1
     - Registers derivative
   * - own logic (ports, payload pipeline)
     - 1,129
     - 1,127
     - 468
     - 468
   * - ``u_root``
     - 1,011
     - 1,009
     - 274
     - 274
   * - ``u_level1`` to ``u_level7``
     - 10,066
     - 10,073
     - 3,115
     - 3,115
   * - ``u_leaf_store``
     - 683
     - 357
     - 258
     - 130
   * - ``u_rule_match``
     - 619 (+17)
     - 355
     - 113
     - 87
   * - total
     - 13,508 (+17)
     - 12,921
     - 4,228
     - 4,074
   * - SRAMs
     - 9
     - 8
     -
     -

The top synthesizes to 6,074 cells (2,791 registers, 41 clock gates) against
6,081 at 1.1, since its RTL is the same. The block is 57,758 cells at
synthesis against 60,181 at 1.1. The cell ceilings of the derivative's limits
(26,000 and 12,400) are about twice these.

Partition outline
~~~~~~~~~~~~~~~~~

The eight SRAMs stand in one row along the north edge in level order from
the spine-facing edge: level 1 faces a channel of its own, levels 2 and 3,
4 and 5, and 6 and 7 share channels in pairs, and the leaf SRAM faces the
last channel at the east edge, beside the rule match, which takes its read
data. The orientations follow 1.1 (MX facing west, R180 facing east), with
the clock, address and enable pins at the south end.

1.1's method takes the width from the SRAM row and the height from
utilization. With one SRAM fewer the row is 8 × 16.72 + 5 × 7.5 = 171.26 um,
the partition 174.528 × 153.36 um and the die about 411.1 × 339.5 um, a
ratio of 1.21. We want the chip's usual 1.3, so the partition is made wider than
its row and its height is again set by utilization. The die is
2 W + 62 um wide (edges of 6 um, the 50 um spine) and 2 H + 32.76 um high
(edges of 10.368 and 10.416 um, the channel of 11.976 um). With the core at
(W − 2.16) × (H − 2.16) = 26,143 um² (below), a ratio of 1.3 gives
W = 182 um. On the 1.728 um step that is W = 181.44 um, and the height for
53% is 147.98 um, rounded to the 0.54 um step, 147.96 um.

.. list-table:: Partition area at sizing
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um²
   * - eight SRAMs, 8 × 1404.5
     - 11,236
   * - standard cells at synthesis
     - 2,100.9
   * - wider scan flops
     - 297.0
   * - growth to global placement, 2.7%, and spares, 1.0%
     - 88.7
   * - total without taps
     - 13,723
   * - core area at 53% with taps at 0.51% of the core
     - 26,143

The 45.52 um that the row leaves go to the five channels, which widen from
7.5 to 9.104 um. Global placement measured 52.9% on the first run, and the
outline was frozen there at 181.44 × 147.96 um (``make GRADE=r2 part-check``).

The row is planned at 62.832 um, and the SRAMs land at 62.856 um once their
pins are moved onto tracks. The 297 pins keep 1.1's pitch of four M4 tracks
(0.192 um), which needs 56.8 um of band, so the band starts at 3.5 um in place
of 10 um and ends 2 um below the planned row, at 60.832 um. The floorplan
check holds the pins to that band at both levels. The pins run from 3.756
to 60.588 um, in 1.1's order.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Arithmetic
     - um
   * - width
     - 6 + 181.44 + 50 + 181.44 + 6 (edges, partitions, spine)
     - 424.88
   * - height
     - 10.368 + 147.96 + 11.976 + 147.96 + 10.416 (edges, partitions, channel)
     - 328.68

The ratio is 1.293, recorded as 1.29, and the die area 139,650 um². The
upper pair sits 159.936 um (833 pin steps of 0.192 um) above the lower one,
which makes the channel 11.976 um. The die is frozen, and ``make GRADE=r2
top-check`` holds it and its ratio to these figures. The specification's
limits of the derivative carry its die area goal (139,600 to 139,700 um²)
since release 1.4, so sign-off holds the die as well.

.. list-table:: Partition placement (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Place
     - x, y
     - Orientation
   * - ``u_part0``
     - lower left
     - 6, 10.368
     - MY
   * - ``u_part1``
     - lower right
     - 237.44, 10.368
     - R0
   * - ``u_part2``
     - upper left
     - 6, 170.304
     - MY
   * - ``u_part3``
     - upper right
     - 237.44, 170.304
     - R0

The spine runs from x 187.44 to 237.44 um. The monitor keep-out is centred on
it at a third of the die height, from x 197.44 to 227.44 um and y 94.56 to
124.56 um. The lower pair's pins end at 70.956 um in the die, below it, and
the upper pair's start at 174.06 um, above it. The top's 230 signal pins
keep 1.1's names, order, layer and spacing on the bottom and top edges,
centred on the spine, and its supply pins stay on M9.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The partition keeps 1.1's port budgets, clock tree settings and SRAM clock
lead of 30 ps. Each SRAM is clocked by its own buffer from a tap chosen so
that its clock arrives about 30 ps before the registers that drive its
address, as at 1.1. The leaf SRAM keeps that lead alone now, which removes
the spread between the two leaf halves. The top's trunk is the same design in
a shorter spine: the lower pair's clock pins sit 6.8 um lower and the upper
pair's 13.7 um lower than at 1.1, so the trunk is shorter, and its pad
buffers are placed by the same script.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes. Release 1.1's ECO
needed 17 gates in the partition (one inverter and an AO22, an OR3, a NOR2
and an OR2 for each of four rules) and four threshold-voltage swaps, and
*Feltre-SGC integration notes*, section Spare cells, asks for eight of each
of those kinds in a new partition. A base layer is expected to take more than
one such change, and some need a register or a hold fix, so the derivative
doubles the gates, adds buffers and delay cells, and fills the rest of about
1% of each level's cell area with spare registers:

.. list-table:: Spares by level
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Partition
     - Top
   * - INVx2, NAND2x1, NOR2x1, AO22x1, OR3x1, AND3x1, OR2x2 (SLVT)
     - 16 each
     - 8 each
   * - BUFx2, HB1xp67 (delay)
     - 8 each
     - 4 each
   * - TIELOx1, TIEHIx1
     - 8 each
     - 4 each
   * - registers (SDFHx1) on ``clk``
     - 40
     - 20
   * - registers (SDFHx1) on ``ring_clk``
     - none
     - 4
   * - clusters
     - 8 (4 west, 4 east)
     - 4 (2 each side of the spine's centre line)

The partition's clusters lie in its logic band below the SRAM row, in equal
shares on its west and east halves, and the top's in its spine, in equal
shares on the two sides of the centre line, outside the monitor keep-out. A
side is cut into pieces of equal free area (rows less taps, macros with their
halo and placement blockages), and a cluster sits at the centre of its piece.
Every spare input is tied to its cluster's TIELO, and no spare output drives
a load except a register's, which drives the next scan input. Spares are named
``spare_KIND_SIDECLUSTER_N`` (for example ``spare_nand2_w3_1``), the ties
``spare_tielo_SIDECLUSTER`` and the tie nets ``spare_low_SIDECLUSTER``. The
hand-off lists each spare with its master, place and tie net
(``make GRADE=r2 part-spares top-spares``).

The order in which they are made matters:

- Spares are made after global placement, when the free area is known, and
  before the scan stitch. They are placed FIRM at legal sites, so that the
  incremental placement after the stitch does not pull them together and the
  legalizer does not move them.
- Spare registers are made as the scan flop that the scan swap gives every
  register. The swap runs at the floorplan stage and would not reach a
  register made later, and a plain flop made after it would be no scan flop.
  The stitch then chains them by location with the design's registers of the
  same clock, and shift tests them.
- Spare gates, ties and tie nets are set dont_touch, so that no repair
  removes, resizes or splits them. Spare registers are not, because a
  dont_touch register stops the tree builder. The tree clocks them as sinks,
  and the flat insertion and skew figures count them.
- They count in the cells, the utilization at global placement (sized above
  at 1%) and the threshold-voltage mix. The hold-cell share leaves them out.

A metal-only change takes a spare gate by clearing dont_touch on it and on
its cluster's tie net, moving its inputs from the tie net to the new logic and
connecting its output. Only the touched nets are routed again, and the cell
stays where it is. It takes a spare register from its tie-offs: D moves from
the tie net to the new logic, and QN gets the new loads besides the next scan
input, so SI, SE and the clock stay as built and so do the chains, their
lengths and the tree. The register has QN alone, so a new load that needs the
true value takes a spare inverter, or the inversion is folded into the next
gate. It has no reset, so a new state bit takes the level's synchronous reset
term into its D logic from spare gates, or the four-state check and the reset
runs would fail. A ring-side change takes a ``ring_clk`` register, never a
``clk`` one, so that no new crossing appears. A short path that the change
makes gets a spare delay cell. Taking a register out of its chain is left for
a change that can't share QN with the chain, since each stage inverts and the
chain's end cell would then have to change.

Equivalence of the placed netlist with the RTL holds with the spares in
place: with ``scan_en`` low a spare register loads its tied input, and its
output reaches only the chain, whose outputs are left out of the comparison.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the split of the 3% drop limit (1.0% in the partition,
2.0% at the top), the partition's grid and the top's M8 and M9 mesh. Its
spine's M5 straps change, because of what the 1.25 GHz grade showed.

The grade's top drop rose from 1.09% at 1.1 to 1.53%, although both grids
are the same shape for shape. We traced it from sign-off's IR report of both
releases, its node voltages, segment currents and instance power
(``scripts/ir_hotspot.py``, *Release 1.3*). The worst node is the bottom rail
at the spine's west edge, by the request pins. The spine's M5 straps stand at
a 10.8 um pitch counted from the core's edge and not from the spine, so the
first VDD strap lies 10.6 um inside the spine's west edge, and the first M8
strap 6.3 um above the bottom rail. Every cell in that corner reaches the
mesh along 0.018 um M1 and M2 rails to one 0.12 um M5 strap, and up 6.2 um of
it to a single stack. At 1.1 this corner was already within 0.2 mV of the
worst node (7.44 mV against 7.64 mV at the partitions' supply pins). In the
grade the tree builder placed the root buffer of the ingress clock gate's
tree (a BUFx12f, 20 uA) on the bottom rail beside the request port buffers,
one row pair lower than at 1.1, and the corner draws 31% more current (24
ingress registers in place of 16, 121 hold cells in place of 77, and the
faster clock). Moving that one buffer back to its row at 1.1 takes the node
from 10.71 to 8.54 mV, so its place is about 2.2 mV of the 3.3 mV rise and the
current the rest. Threshold voltages, the sources, the keep-out and the pins
play no part.

The derivative's spine is the same 50 um with the same logic, so its corners
would be as weak: at 1.1's rule its straps land 10.2 um inside the west edge
and 7.4 um inside the east edge. Its M5 straps therefore take the
partition's pitch of 5.4 um, phased so that the outer pairs stand 3.06 and
3.55 um inside the spine's edges and no pair covers the ``clk`` pin. That
takes about 6% of the spine's M5 tracks in place of 2.5%.

.. list-table:: Static drop of the derivative's top, sign-off, same layout otherwise
   :header-rows: 1

   * - Spine M5 straps
     - VDD, spine
     - VSS, spine
     - Top's figure
   * - 10.8 um from the core edge
     - 6.77 mV, (193.16, 1.35)
     - 5.45 mV
     - 1.05% (VSS at ``u_part1``'s pins), VDD 0.97% in the spine
   * - 5.4 um from the spine's edges
     - 3.44 mV
     - 2.77 mV
     - 1.05% (VSS at ``u_part1``'s pins), VDD 0.95% at ``u_part0``'s pins

The top's figure is now set where the M9 mesh reaches the partitions' M6
pins, as at 1.1, and the spine sits at half of it. The partition's own drop
is 0.23%, which it keeps with one SRAM fewer.

Verification
~~~~~~~~~~~~

Every run of the locked bench applies at two rules per leaf, and all twelve
stay. The bench has its own ``RULES_PER_LEAF``, patched to 2 with the
design's, and its scoreboard ignores leaf half 1 writes at two rules. The
patch also points it at the derivative's own cases, and lets a run play a
second program after its own. The derivative's case ``leaf_half1`` follows
write_order: it writes leaf half 1 with rules that would change 1,365 of its
2,400 lookups if they landed (match-all rules of higher priority, a rule with
bad parity, invalid rules, the half 0 rules swapped), and every response is
checked. On a copy of the RTL that writes half 1 into the leaf SRAM it fails
right after the first such write. Coverage and mutant bars are those of 1.0.
The one control mutant that survives at 1.1 (the reset of
``u_level1.hit_decode``) survives here too, for the same reason (*Mutants*).
The floorplan stops on a partition netlist with nine SRAMs (``make
derivative-sram-row-cases``).

Rules-per-leaf code
-------------------

The derivative of release 1.3 answers a status read as a four-rule part does,
so software can't tell it from 1.1 before it loads leaves, and a table built
for four rules loses rules 2 and 3 without an error. Release 1.4 gives word 1
of an accepted read a rules-per-leaf code in bits 11:8 (*Feltre-SGC
interface*, section Parts and the rules-per-leaf code). Zero means four rules,
because every part released before reads zero there. The derivative returns
1. Its base layers are taken as taped out, so the code is made by a metal-only
change on the routed top of 1.3, from the top's spare cells, and the metal
layers of 1.3 are withdrawn.

Function
~~~~~~~~

The ring node takes ``RULES_PER_LEAF`` and writes its code into word 1 of
the mirror, and the derivative's top sets it to 2 (``eco/rule_count``,
applied after the derivative's patches). The field sits on a byte boundary.
For code 1 only bit 8 of word 1 changes, so the change is one term on the data
input of ``ring_out_data[8]``:

- new D = old D, or (a data word outside ring reset) and (a read reply at
  word 1).

Both terms are nets of 1.3's netlist: ``_03696_`` (the AND of the inverted
ring reset and the data-word decode) and ``_03686_`` (the AND of
``reply_read`` and the word-1 decode). Their product is the ring node's
``drop_clear``. One spare AO22 makes the new D, with A1 and A2 on the two
terms and B1 and B2 both on the old D, which is the output of the hold buffer
``hold2039`` beside the register. The bits below 8 would have served as
well, but the data nets of bits 3 and 4 climb to M5 between their gates and
registers, and a new route for them would change a held layer.

Spare choice
~~~~~~~~~~~~

The netlist stage takes the top's spare AO22 with the least estimated wire
to the four pins that it joins (the two term drivers, the old D's driver and
the register), by Manhattan distance between cell centres. The ring node's
logic lies at the top of the spine, at x 203 to 217 um and y 313 to 324 um,
and the spare clusters at y 85 and 254 um:

.. list-table:: Spare AO22 gates of the top (``make GRADE=r2`` of release 1.4)
   :header-rows: 1

   * - Gate
     - Centre, um
     - To the register, um
     - Wire estimate, um
   * - ``spare_ao22_w1_1`` (taken)
     - 203.3, 254.7
     - 82.2
     - 282.9
   * - ``spare_ao22_w1_0``
     - 203.3, 253.7
     - 83.3
     - 287.2
   * - ``spare_ao22_e1_1``
     - 222.2, 254.2
     - 74.4
     - 304.1
   * - ``spare_ao22_e1_0``
     - 222.0, 253.9
     - 74.5
     - 304.6
   * - four gates of w0 and e0
     - y 85.0 to 86.0
     - 242 to 251
     - 959 to 980

The e1 gates are nearer the register and the old D's driver, which stands
beside it at x 216.5 um, and the w1 gates nearer the two term drivers at
x 203.5 and 204.1 um. ``spare_ao22_w1_1`` has the least wire and is taken.

No delay cell is needed. The new paths start at ring registers and the
``ring_in`` ports and cross about 130 um of wire, and their hold slack is
80.7 ps at the fast corner.

Layers
~~~~~~

The gate's pins are on M1 and its output has no wire today, so every pin that
it takes needs a new V1 via. The cluster lies 59 to 69 um below the ring node,
a run that M3 takes upright, with M2 and M4 across, so V4 and the layers above
are not needed. The change touches five nets: the two
terms, which gain a pin, the old D, which loses the register, the new D,
and the cluster's tie net ``spare_low_w1``, which loses four pins. Their wires
of 1.3 lie on M2 to M4 with V1 to V3 (``_03696_``) or M2 and M3
(``_03686_``, ``net2030``, ``spare_low_w1``), so each can be routed again
whole on M2 to M4, with M1 where pins are reached, while V4 and every layer
above stay as they are. Sign-off's frozen check holds V4 to Pad, and the
goals bound the nets that it finds rerouted to these five.

Routing
~~~~~~~

A detailed route on the whole routed top also moves neighbours and clock
trunks. The change therefore runs in three stages from the routed database of
1.3, which ``make GRADE=r2`` rebuilds byte for byte:

1. Netlist. The spare and its tie net lose dont_touch, the spare's inputs
   leave the tie net, the register's D moves to the new net, and the five
   touched nets lose their wires. Each must have the driver that the change
   was planned on, and none may have wire on a held layer.
2. Scratch route, from that stage's DEF. Every other net becomes a special
   net whose wires and vias are special shapes, so that the global and the
   detailed router route the five nets alone around wiring that stays. This
   took 2 seconds: 308 um of wire (M2 27, M3 266, M4 14 um) and 119 vias,
   with no violation after the router's second pass.
3. Final. The netlist stage's database takes those five routes, written into
   its nets as the DEF reader would, and the database and DEF are written
   before extraction.

No instance is added, removed, moved or resized, and every other net's wiring
is that of 1.3 (``signoff/feltre_sgc_r2_rule_count.toml``, frozen table). The
changed layers of the hand-off come from the two GDS files layer by layer:
V1, M2, V2, M3, V3 and M4. M1 keeps its mask, since each new V1 lands inside
an M1 pin.

Verification
~~~~~~~~~~~~

The bench's new checks were written from the interface: the code on every
accepted read, word 1 kept on every other frame, reads through core resets
and after ring resets, refused and cut reads. They fail on the RTL of 1.3
(``make rule-count-bench-1.3``). Coverage and mutant bars are those of 1.0.
Sign-off's equivalence check proves the changed top's netlist equal to the
synthesized netlist of the patched RTL, and its RTL check compares it with the
patched RTL. The scan shift through all nine chains and the four-state reset
check run on the changed top as at 1.3.

Low-power revision
------------------

Release 1.5 is a revision of the 1.125 GHz part with the function of release
1.1 and a power goal: at most 48.0 mW for the partition and 200.0 mW for the
block, in mode ``func`` at TT on the bench's workload run (specification
limits of ``sgc_partition_lp`` and ``feltre_sgc_lp``). It is a drop-in for
1.1: same die, partition outline and places, pins, pin order and keep-out,
same function, ring and bench.

Starting point
~~~~~~~~~~~~~~

Sign-off's power figures of release 1.1 (release run of 1.3), with
``power/instances.tsv`` sorted by cell kind:

.. list-table:: Release 1.1, power at TT on the workload run, mW
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Partition (``dut.u_part0``)
     - Note
   * - SRAMs, Liberty
     - 28.96
     - nine SRAMs at 3.19 to 3.24 each, of which 3.03 is the clock pin:
       1.345 pJ on each edge, every cycle
   * - SRAMs, allowance
     - 27.00
     - 3.0 mW for each SRAM, added by sign-off whatever the SRAM does
   * - flip-flops
     - 3.72
     - 4,228 flops
   * - clock-tree buffers
     - 2.49
     - 284 buffers, the SRAM clock buffers among them
   * - other logic
     - 0.73
     - gates 0.60, clock gates 0.08, hold cells 0.05
   * - total
     - 62.91
     - leakage 1.18 of it; the shares add to 62.90 by rounding

The top's figure, 256.33 mW, is its own 4.70 mW (clock 1.82, flops 1.66,
logic 1.23) and each of the four partitions at the partition's figure. The
SRAMs are 89% of the partition and 87% of the block, and 42.5% of the block
is the SRAMs' clock pins (36 × 3.03 mW). A level's SRAM is enabled only when the walk goes on at
that level or a write lands there, yet its clock pin is charged on every edge.

Power figures
~~~~~~~~~~~~~

The figures of the revision are taken as those of 1.1: the same workload run
of the bench, the partition on ``dut.u_part0`` (the busiest on the
workload), the same allowance, mode and corner. Once the SRAM clocks follow
their accesses the four partitions no longer draw alike, and the top's figure,
which counts each copy at the partition's figure, is a bound with every copy
at the activity of partition 0. Where a copy's own figure is given, it comes
from sign-off's power check run on that copy's instance, in an output folder
of its own, and is named so. Energy per lookup is partition 0's workload
energy over partition 0's lookups in that run.

SRAM clock gate
~~~~~~~~~~~~~~~

The SRAM wrapper ``sgc_sram_256x128`` puts a clock gate in front of the
SRAM's clock pin. Its enable is the SRAM's ``ce_in`` (a read or a write), and
its test enable is ``scan_en``, as for every other gate. The two leaf SRAMs
and the seven level SRAMs are gated alike; the wrapper takes ``scan_en`` from
the level or the leaf store. The patch is ``revision/lp/rtl.patch``, applied
to 1.1's sources.

The gate drives the SRAM's clock pin itself. The design's gate,
``ICGx1_ASAP7_75t_R``, would take 357 ps of slew at SS on the pin's 25 fF,
against the 227 ps that the SRAM's Liberty reaches, and a second cell behind
it (a gate into the SRAM's own ``BUFx4`` buffer) takes about 110 ps at SS,
twice 1.1's 55 ps buffer, so that the taps that give the lead would lie two
tree levels higher than 1.1's. The wrapper therefore offers a gate of its own,
``ICGx4_ASAP7_75t_SL``: 48 ps and 56 ps of slew at SS into 28 fF, about the
delay of 1.1's buffer, so that it takes that buffer's place and 1.1's taps,
reach and first estimate still serve. Nine SLVT cells are added to each
partition.

Each enable is one term behind registers:

- level k: ``walk_child[k-1] | level_write[k]``, the level above's decode
  registers through one AND (``walk_decode & child_decode &
  parity_ok_decode``), or the write token and target decode;
- leaf half h: ``leaf_read | leaf_write[h]``, where ``leaf_read`` is level 7's
  decode registers through two or three gates;
- the root has no SRAM.

The gate's latch closes at the gate's clock edge, which comes the lead
(30 ps) and the gate's delay (about 50 ps) before the registers' mean arrival.
An enable path at SS then has the period (888.8 ps) less the lead and the
gate (80 ps), the latch's setup (52 to 70 ps), the uncertainty (27 ps), the
launching register's clock to output (about 105 ps) and the derate on the
clock paths (about 15 ps): about 590 ps for logic and wire, against 100 to
200 ps. The slack of each enable path after the tree step is measured and
given in *Low-power revision, measured*.

Clock tree step
~~~~~~~~~~~~~~~

1.1's step takes every SRAM clock pin off the clock net before the tree and
hangs it, through a buffer of its own, on the tap of the register tree that
brings it 30 ps ahead of the registers that drive its inputs. Left as it is,
it would leave the new gate unclocked and the power unchanged; and left on
the clock net, the gate would be a node of the tree, which balances the SRAM
behind it to the registers with no lead. The revision's step is a script of
its own (``revision/lp/cts.tcl``, chosen by a setting of the
revision's build), so that the layouts of 1.0 to 1.4 rebuild byte for byte:

1. Each SRAM's gate is found as the driver of the SRAM's clock pin, and must
   be the wrapper's ``ICGx4`` (the step stops otherwise). Before the tree,
   each gate's clock pin leaves the clock net; the SRAM pin stays on the
   gate's output.
2. After the tree, each gate's clock pin is hung on the tap that brings the
   SRAM pin nearest to 30 ps ahead of the mean arrival at the registers that
   drive its inputs, with the gate measured in the path. The gate is placed
   halfway between the tap and the pin, and up to four taps within 60 um are
   tried, as in 1.1. The gate keeps dont_touch, as 1.1's buffer did.
3. The step prints, for each SRAM pin, the gate and the tap that drive it,
   its arrival and its target; the hand-off's clock report gives each SRAM
   pin's gate, arrival and lead in every placed copy.

SRAM lead and input hold
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's early clock covers its input hold: 50 ps in its typical view,
55 ps with the derate, and 8 ps of uncertainty, on 138 input pins of each of
nine SRAMs (*Hold*). At FF the clock buffers run at a little over half their
SS delay, so 1.1's 30 ps lead at SS was about 17 ps at FF. With the gate in
the path the lead at FF is measured, not assumed: the path to watch is
register to SRAM input at FF, and hold repair may add delay cells there,
within the hold cells' 10% of cell area. Hold from each SRAM to the register
that takes its read data (read data at about 196 ps against 35 ps needed)
and from the spine to the port registers is checked at FF too. Insertion and
skew are taken flat over every flop and every SRAM clock pin, the SRAM pins
behind their gates, against 595 ps and 100 ps; the SRAM pins are the early
sinks, so the skew grows with the largest lead.

Reset, writes and scan
~~~~~~~~~~~~~~~~~~~~~~

- Reset. Let r be the edge at which the partition's reset register first
  loads 1. The walk registers and the write token clear at edge r + 1, so
  the enables of the cycle from r to r + 1 still come from the state before
  the reset, and the gate passes edge r + 1 at most once: a read, or a write
  whose token was under way, which the interface then reports dropped, as in
  1.1. From edge r + 2 every enable is 0 and known, since each term ANDs a
  register that reset clears. The latch needs no reset: it is transparent in
  every low phase. After the reset no level is read until a lookup reaches
  it, and a root written empty reaches none.
- A write rides the bubble of its slot: the token takes the place of a
  request that ``req_ready`` refused, so at a level's write edge (3k + 4 for
  level k, 28 for a leaf half) no lookup reads that level. The write raises
  that one SRAM's enable for that one edge.
- Scan shift opens every gate through ``scan_en``, so the SRAMs see every
  shift clock, as in 1.1. In scan capture ``scan_en`` is low, and an SRAM is
  clocked when the state loaded by shift enables it. The SRAMs take reads and
  writes of shifted state in both shift and capture, as in 1.1, so their
  contents are unknown after a scan test and must be written again.

Verification
~~~~~~~~~~~~

The locked bench, model and cases of 1.1 run on the revision's RTL
unchanged. An SRAM clocked while it is not accessed changes no result, so the
new checks are in the revision's own copy of the SRAM's simulation model
(``revision/lp/models/fakeram_256x128.sv``), named as the macro model in both
of the revision's sign-off configurations:

- It fails on a clock rise with ``ce_in`` low. This catches a gate held open
  (a test enable stuck high, a mutant on the gate's enable that differs from
  ``ce_in``) and a tree step that hangs the SRAM on the ungated tree. It is
  seen to fail on 1.1's RTL, which clocks every SRAM on every edge
  (``make lp-model-cases``). A rise at time 0, or with the clock or the
  enable unknown, is not judged: sign-off's netlist runs start from random
  states, and the latch, transparent while the clock is low, shares its
  enable with ``ce_in``.
- It can't see an enable that is high when no lookup needs the level, since
  the gate's enable is ``ce_in`` itself (``table_enable`` stuck at 1 changes
  no result and costs about 2.5 mW). Asked by a plusarg, it prints each
  SRAM's clock edges, and ``make lp-access-counts`` compares them on the
  workload run with the accesses that the workload must make (*Power
  budget*); it fails on a copy of the RTL with one level's enable forced
  high.
- An access whose clock is stopped shows in the results.

The locked model gives unknown read data after an edge with ``ce_in`` low,
which is what catches a register that takes read data in a cycle with no
access. Behind a gate that edge never comes, and sign-off's bench runs in
two states, where unknown data is some fixed word. The copy therefore holds
read data for one and a half clock periods after the latest access (the
period from the bench's ``+period_ns``, which sign-off gives every run; a
newer access starts the time again) and then gives a word that fails every
parity check (bits 63 and 127 set, the rest 0), so that a node or rule
taken from it gives a parity error at the ports in both simulators. The
registers that take read data keep 1.1's enables, the registered access of
the cycle before (``walk_read`` for the node register, ``read_pending`` for
the rule word). A copy of the RTL whose node register takes its word a cycle
early (``read_enable`` in place of ``walk_read``) fails the bench, with
parity-error responses where it took the expired word. A node register that
takes ``valid_read`` in place of ``walk_read`` does not fail it: it loads
on every cycle that ``walk_read`` does and more, and its extra words are never
used, since every output of the decode is ANDed with the walk.

The locked model stays the macro model of every other configuration and of
the scan and four-state simulations, whose runs with ``scan_en`` high would
fail on the copy by design. Coverage and mutants run on the revision's RTL set
at the bars of 1.0. Equivalence is proved after global placement in CI and on
the final netlist at sign-off.

Power budget
~~~~~~~~~~~~

The workload run of the bench gives partition 0 14,739 of its 24,425
lookups in 24,845 cycles (22,062.8 ns; partitions 1 to 3 take 5,196, 2,802
and 1,688), and each SRAM's accesses, counted by replaying the run from the
bench's own log (``make workload-accesses``, equal to a count of ``ce_in``
in the simulation). The energy is taken over the whole run, reset and the
162 writes included, with the allowance. At 1.1 partition 0 took 1,387.9 nJ,
94.2 pJ a lookup. A gated SRAM's clock pin then costs
2 × 1.345 pJ for each access:

.. list-table:: Partition 0 on the workload: accesses and SRAM clock power (estimates)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - SRAM
     - Reads
     - Writes
     - Enabled cycles
     - Clock pin, mW (1.1: 3.03)
   * - level1
     - 9,343
     - 2
     - 37.6%
     - 1.14
   * - level2
     - 9,153
     - 2
     - 36.9%
     - 1.12
   * - level3
     - 7,835
     - 2
     - 31.5%
     - 0.96
   * - level4
     - 6,178
     - 2
     - 24.9%
     - 0.75
   * - level5
     - 5,491
     - 2
     - 22.1%
     - 0.67
   * - level6
     - 4,807
     - 2
     - 19.4%
     - 0.59
   * - level7
     - 4,188
     - 2
     - 16.9%
     - 0.51
   * - leaf0, leaf1
     - 8,935 each
     - 11, 12
     - 36.0%
     - 1.09 each

The levels near the root are read far more often than the 16% that the
mean of 1.84 levels a lookup suggests, since every lookup that reaches level
k has read each level above it. The SRAM clock pins fall from 27.3 to 7.9 mW,
19.4 mW less; their other pins (about 0.19 mW each) and the allowance stay.

.. list-table:: Partition 0 on the workload, mW (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - 1.1
     - Revision
     - Saving
   * - seven level SRAMs, Liberty
     - 22.53
     - 7.1
     - 15.5
   * - two leaf SRAMs, Liberty
     - 6.44
     - 2.6
     - 3.9
   * - SRAM allowance
     - 27.00
     - 27.00
     - 0
   * - flops, tree, gates and logic
     - 6.94
     - 6.9
     - about 0.1 (the SRAM clock buffers behind their gates)
   * - partition
     - 62.91
     - 43.5
     - 19.4

Partition 0 has the most accesses of the four on every one of its nine
SRAMs (level 1: 9,345 against 4,590, 2,235 and 1,073), so the top's figure,
which counts it four times, is a bound. The partition's figure is then about
43.5 mW against 48.0 mW, about
65 pJ a lookup, and the top's bound about 4 × 43.5 + 4.7 = 178.7 mW
against 200.0 mW. After the gate the next shares are the gated flops
(3.51 mW, 4,097 flops), the tree builder's clock buffers (2.34 mW, 275
cells) and, at the top, its own tree and flops (2.1 mW). Each further change
needs a reason from the measured breakdown and a measured saving, and gives
no timing margin away.

Walk-key registers
~~~~~~~~~~~~~~~~~~

With the SRAM clocks gated the partition measured 43.01 mW, and after the
allowance (27.0) and the SRAMs (9.29) the largest share is the flops behind
clock gates, 3.47 mW, with the gated branches of the tree that clock them
(about 1.6 of the tree's 2.26 mW). Of those flops, the request registers of
the seven levels take the most: 1,638 flops in three stages a level, loaded
for every lookup that the partition takes (2.0 mW at 1.1). Each holds the key
bits still to walk (at level k, 42 − 6(k − 1) of them) and the 56 bits of
fields below them that the rule match takes. The key bits are used only while
the walk goes on: the slot in the node stage and the bits passed to the next
level, whose outputs are all ANDed with the walk. Yet the walk reads level 1
for 63% of partition 0's lookups and level 7 for 28%.

Each level therefore loads its key bits only for a lookup that reads it: in the
read stage on ``read_enable``, in the node stage on ``walk_read`` and in the
decode stage on ``walk_node``, each by a clock gate of its own, while the
fields keep their gates on ``valid``. Level 7 passes no key bits on. This
takes 462 flops (the key bits of 21 stages) from every lookup to about half of
them, weighted by where the walk ends: about 0.3 mW of flops and their clock
branches, for 20 more clock gates (estimate). The patch is
``revision/lp/rtl_walk_key.patch``, applied after the SRAM gate's. A key
register that keeps an old key when the walk has ended changes no output, so
the bench, the model copy's checks and the equivalence proofs serve as they
are; the saving is measured on the rebuilt partition against the build with
the SRAM gate alone: 43.01 to 42.44 mW, 0.57 mW (flops 0.30, the tree's
buffers 0.18, other logic 0.12, less 0.03 for the new gates and 0.02 for hold
cells). The deeper gated branches lengthen the partition's clock latency by
24 ps (203.2 to 227.6 ps at SS in the flow) and widen the flops' spread from
14.3 to 23.0 ps, within the 40 ps of *Clock tree*; the flow's worst setup
slack falls from +79.9 to +50.6 ps and the hold cells rise from 848 to 1,175
(2.06 to 2.84% of cell area).

Measured
~~~~~~~~

From the release run of 1.5 (*Runs*, Release 1.5).

.. list-table:: Partition 0 on the workload at TT, mW (sign-off's power check)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Share
     - 1.1
     - SRAM gate
     - and walk-key registers
   * - SRAMs, Liberty
     - 28.96
     - 9.29
     - 9.27
   * - SRAM allowance
     - 27.00
     - 27.00
     - 27.00
   * - flip-flops
     - 3.72
     - 3.69
     - 3.39
   * - clock-tree buffers
     - 2.49
     - 2.26
     - 2.08
   * - clock gates, hold cells and other logic
     - 0.73
     - 0.78
     - 0.71
   * - partition
     - 62.91
     - 43.01
     - 42.44

The SRAM gate saved 19.9 mW, 0.2 mW more than its estimate of 19.4 (the
SRAM clock buffers of 1.1 are gone with it); the walk-key registers 0.57 mW.
Partition 0 now takes 63.5 pJ a lookup, against 94.2 pJ at 1.1.

SRAM clocks. The tree step hung the nine gates 25.2 to 39.4 ps ahead of
their registers' mean after the tree (targets 30 ps, measured through the
gate), and routed they lead by 25.1 to 35.6 ps at SS. Each gate's enable
path after the tree step has +176.0 ps of setup slack at SS or more (leaf
half 0, from ``write_target``), and routed +216.7 ps at SS and +134.0 ps of
hold at FF, with the gate clocked 78 to 88 ps before the registers that
launch its enable at SS and 47 to 54 ps at FF (``make lp-enable-paths``).

Layout
~~~~~~

The revision is built afresh, as the 1.25 GHz grade was, in 1.1's partition
outline (191.808 × 154.98 um, its SRAM row and pins) at 53% at global
placement, and its top in 1.1's floorplan. The drop-in check holds its
partition abstract and top DEF against 1.1's: size and every pin of the
partition, die, top pins, partition places and orientations and the
keep-out.
