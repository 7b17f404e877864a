Feltre-SGC integration notes
============================

Feltre-SGC is delivered as one hard block, ``feltre_sgc``, in ASAP7. The NIC
places it twice, one copy per direction, and each copy is one node on the
chip's configuration ring. Inside, the block holds a top level and four
placed copies of the partition ``sgc_partition``. The chip sees only the top
level's pins, supplies and keep-out. Port behaviour is specified in
*Feltre-SGC interface*, and the floorplan and clock budgets in *Feltre-SGC
plan*.

The figures here come from the hand-off of commit 862af52, the layout of
release 1.1, whose top is that of release 1.0, unless a section names a later
release. Releases 1.6 and 1.7 give every part in use a new top with the same
die, pins, partition places and keep-out (sections Release 1.6 and Release
1.7). Figures marked *estimate* rest on the kit's SRAM model, which has
a typical view only.

Outline and pins
----------------

The die is 445.616 × 342.6 um and is frozen. The partitions are
191.808 × 154.98 um each, two on each side of a 50 um spine, the left pair
mirrored (MY) and the right pair placed R0, with their lower left corners at
(6, 10.368) for ``u_part0``, (247.808, 10.368) for ``u_part1``, (6, 177.216)
for ``u_part2`` and (247.808, 177.216) for ``u_part3``.

Every signal pin of the block is on M5, on the bottom and top edges within
the width of the spine. Positions are pin centres, measured from the die's
lower left corner, and were read from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 22 48

   * - Edge
     - Pins
     - Pitch (um)
     - x (um)
     - Pins, west to east
   * - bottom
     - 160
     - 0.192
     - 202.476 to 233.004
     - ``req_valid``, ``req_dir``, ``req_proto``, ``req_sport``,
       ``req_dport``, ``req_tag``, ``req_addr``, ``req_id``, ``rst_n``,
       ``clk``, ``req_ready``, ``rsp_valid``, ``rsp_action``, ``rsp_rule``,
       ``rsp_id``, ``scan_en``, ``scan_in``, ``scan_out``
   * - top
     - 70
     - 0.672
     - 199.308 to 245.676
     - ``ring_in_valid``, ``ring_in_start``, ``ring_in_data``,
       ``ring_rst_n``, ``ring_clk``, ``ring_out_valid``, ``ring_out_start``,
       ``ring_out_data``

Buses run from bit 0 at the west. The ring enters at the west half of the top
edge and leaves from the east half, so the chip's ring should run west to east
past the block. The scan ports of chain 8 sit at the bottom with the others,
although the ring-domain flops are at the top of the spine.

The pin order file of the hand-off (``pin_order.csv``) lists every pin with
its layer, edge, order along the edge and position: the partition's pins in
the partition's own frame and in each placed copy, mirror included, and the
top's pins. ``pin_order.txt`` sums it up by edge. Each partition has 297
signal pins on M4, all on its spine-facing edge (west in its own frame), from
10.524 to 67.356 um above its bottom edge at a 0.192 um pitch, with its clock
pin at 33.18 um. In the die they lie at x 197.766 um (``u_part0``,
``u_part2``) and 247.850 um (``u_part1``, ``u_part3``), over y 20.892 to
77.724 um for the lower pair and 187.74 to 244.572 um for the upper pair. The
chip does not connect to them.

Clocks
------

There are two clocks, asynchronous to each other.

- ``clk`` (0.8888 ns, 1.125 GHz) runs the request and response links, the
  pipeline and all four partitions.
- ``ring_clk`` (5.0 ns, 200 MHz) runs the ring ports and the ring node only.

Every status read taken after a ring reset returns counts the core held
(*Feltre-SGC interface*, section Ring reset) for ``ring_clk`` rising edges at
least five core cycles apart, in any phase to ``clk``, as ``make
ring-reset-proof`` proves; the 5.0 ns period gives 5.6 core cycles at
1.125 GHz and 6.25 at 1.25 GHz. With rising edges three core cycles apart
the proof fails: the core may still end a reset report on the ring side's
acknowledge for about three core cycles after a ring reset has dropped it,
the ring side can then take a late sample of the ended report for the
acknowledge of the next one, and a read takes a half-cleared count. A
``ring_clk`` period under 4.44 ns (4.0 ns for the 1.25 GHz grade) is outside
what was proved.

``clk`` enters on the bottom edge at x 222.828 um, on the M5 track next to
the spine's centre line (x 222.808 um). A root buffer sits beside the pin, and
the block's own trunk and trees reach every flop and SRAM clock pin, so the
chip balances no clock inside the block. ``ring_clk`` enters on the top edge at
the same x and feeds only the ring-domain logic at the top of the spine.

The chip delivers an ideal edge at the ``clk`` pin, driven as by
``BUFx2_ASAP7_75t_R``. The block's port budgets count from the mean clock
arrival at its own port registers, which lies 299.2 ps after the pin at SS
and 199.3 ps at FF. The
Liberty views carry the block's insertion as the clock tree path of ``clk``,
and the chip's tree should balance its registers on the request and response
links to that insertion, not to the pin.

.. list-table:: Flat clock figures (clock report of the hand-off)
   :header-rows: 1
   :widths: 46 27 27

   * - Sinks
     - SS
     - FF
   * - every flop and SRAM clock pin, insertion
     - 310.2 ps
     - 213.3 ps
   * - every flop and SRAM clock pin, skew
     - 42.0 ps
     - 36.8 ps
   * - partition port registers, skew over all copies
     - 12.0 ps
     - 16.8 ps
   * - SRAM clock pins, skew over all copies (*estimate*)
     - 10.8 ps
     - 12.3 ps
   * - partition clock pins, spread
     - 6.1 ps
     - 7.6 ps

The requirement (595 ps insertion, 100 ps skew) is checked at both corners.
The near pair is padded to the far pair at SS, so at FF, where the pads run
faster, the two pairs part. The partition clock pins of the near pair lie at
117.9 ps and of the far pair at 112.1 ps at SS, and at 76.7 and 84.2 ps at
FF.

The block is timed with these port budgets in ``func``. Each counts from the
mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``req_*`` inputs
     - input delay 400 ps
   * - ``req_ready``
     - output delay 400 ps
   * - ``rsp_*``
     - output delay 445 ps
   * - ``ring_in_*``
     - input delay 2.0 ns
   * - ``ring_out_*``
     - output delay 2.0 ns

Every input, the clocks included, is timed as driven by
``BUFx2_ASAP7_75t_R``, and every output with a 3 fF load. The minimum delays
are 0. ``rst_n`` and ``ring_rst_n`` enter synchronizers and have no budget
beyond one period of their clock.

Resets
------

Both resets are asynchronous at the pin and synchronized inside, and every
flop inside resets synchronously. The clocks must therefore run while their
reset is low.

At power-up, assert both resets with both clocks running for at least ten
cycles of each clock, and release them in any order. The core's reset report
to the ring side starts known only once the ring side's reset has reached it,
which these ten ring cycles ensure. The core reset stretcher
keeps a history of eight synchronized samples, which is known only after
eight low samples, and the synchronizer adds two. SRAM contents are unknown
after power-up, but no lookup reaches them until their parents are written.

Each reset may also be applied alone in operation. What each one clears and
keeps, and the edges at which it acts, are specified in *Feltre-SGC
interface*, section Resets.

- ``rst_n`` must be low for at least one ``clk`` edge. The block stretches it
  to at least eight cycles and keeps ``req_ready`` low until every partition
  has left reset, so the chip needs no timer. It clears the range table, the
  default partition, the default actions and the root nodes, which software
  writes again. Node tables and leaf words are kept. While the ring side sees
  the core in reset, for four to six ring cycles after a short pulse, the
  block refuses ring frames with the status "refused in reset", and software
  retries them. A write that a core reset drops sets the sticky drop bit and
  is never performed afterwards, and a write that is performed never sets it
  (parts of release 1.6; see Release 1.6).
- ``ring_rst_n`` must be low for at least one ``ring_clk`` edge and is not
  stretched. Lookups go on through it, and a write that the core has already
  copied is finished. The block refuses ring frames in reset in the first two
  ring cycles after it, and then while the ring side sees a core reset
  report (*Feltre-SGC interface*, section Core reset), and software retries
  them; a status read taken after it returns parity
  counts that the core held, 0 after power-up until lookups end with parity
  errors (parts of release 1.7; see Release 1.7).

Scan
----

The block is full scan with nine chains, each of one clock. Lengths are from
the scan chain files of the layouts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
     - Flops
   * - 0, 2, 4, 6
     - ``clk``
     - 317 top flops, then chain ``k`` of partitions 0, 1, 2 and 3
       (528 flops each)
     - 2,429
   * - 1, 3, 5, 7
     - ``clk``
     - 317 top flops, then chain ``k`` of partitions 0, 1, 2 and 3
       (529 flops each)
     - 2,433
   * - 8
     - ``ring_clk``
     - ring-domain flops
     - 255

Every chain is non-inverting from ``scan_in`` to ``scan_out``. In ``shift``
both clocks run at 10 ns (100 MHz), driven apart by the tester, with
``scan_en`` high, which also opens every clock gate. A capture cycle at the
shift rate is covered by the ``func`` timing, which is stricter.

The design's timing rests on ``scan_en`` being steady in each mode. The
``func`` constraints hold it at 0 and the ``shift`` constraints at 1 at both
levels, and the layout flow reads the same files, so no path that starts with
a change of ``scan_en`` is timed anywhere within a clock domain. The tester
must therefore change ``scan_en`` only while both clocks are stopped, and at
least one shift period (10 ns) before the next edge of either clock. With
``scan_en`` free, the flat timing at SS measures 1,612.7 ps from the pin to the
last scan flop that it reaches (``u_part3/u_level4.node[6]``, in
``scan_en_settle.txt`` of the hand-off), so two core cycles (1,777.6 ps) would
leave only 165 ps before setup and uncertainty, and the rule keeps 10 ns.

The ``shift`` constraints hold the scan flops' ``SE`` pins at 1 rather than
the ``scan_en`` port. With a clock gate's test enable held high, the timer
drops the gate's rising arc, and the flops behind it would not be timed. With
the constant on the flops, every clock gate passes its clock in ``shift`` and
every flop is timed. ``scan_en`` reaches the ring-domain clock gates with a
bound of one shift period.

Supplies
--------

The block has one supply and one ground. Its supply pins are the M9 straps,
111 per net, which run north to south over the whole die. M9 straps are
0.6 um wide at a 4 um pitch with 1.2 um between ``VDD`` and ``VSS``, and M8
straps 0.6 um wide at a 7 um pitch with 2 um between them, offset 4 um.
The M9 straps reach the partitions' M6 supply pins through via stacks, and
the M8 straps reach the spine's M5 straps. The chip connects to the M9
straps.

The static IR analysis feeds each net at all of its M9 strap pins, which are
the block's supply pins, since the top's sign-off configuration names no
source points of its own. The drop in the chip grid up to those straps is
outside the block's share, 2.0% at the top and 1.0% inside a partition. Each
of the 36 SRAMs counts at 3 mW (*estimate*) and the standard cells at the
activity of the testbench's workload run, at the typical corner. The drop is
1.09% at the top and 0.48% in the
partition (*estimate*).

Monitor keep-out
----------------

The chip's process and temperature monitor sits on the spine a third of the
way up, in a keep-out from x 207.792 to 237.816 um and y 99.09 to 129.33 um
(30.024 × 30.24 um), as read from the routed top. The block places no cell
there and routes no signal on M1 to M7 over it. Its M8 and M9 straps pass over
the keep-out without an opening, so an opening that the monitor needs changes
the block's power grid. The block routes nothing to the monitor, whose
connections and supplies come from the chip level.

Partition budgets
-----------------

Each partition was built to the input and output delays of its own
constraints, counted from the mean clock arrival at its registers. The
minimum delays are 0 on inputs and on ``scan_out``, and -20 ps on the
responses and on every output in ``shift``, so that the outputs hold 20 ps past
the mean, since the merge registers are clocked up to about 12 ps after it at
FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Direction
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``req_*``, ``wr_valid``, ``wr_target``, ``wr_addr``, ``rst_n``
     - input
     - 400
     - 4,000
   * - ``wr_data``
     - input
     - 600
     - 4,000
   * - ``rsp_*``, ``parity_error``
     - output
     - 400
     - 4,000
   * - ``scan_in``, ``scan_out``
     - input, output
     - 533.28
     - 4,000
   * - ``scan_en``
     - input
     - 533.28, held at 0
     - 4,000

The scan ports get 60% of the core period because the links between
partitions cross or climb the spine, and no functional path runs through them.
In ``shift`` the top holds its own ports to 30% of the shift period, and its
links and the scan enable's tree add up to about 750 ps on the way to a
partition pin, so every partition port gets 40%.

The delays are expressions of the layout's clock arrivals, so we evaluate them
in a timing session of the partition alone, at SS for the maximum and at FF
for the minimum. The constraints hang each delay on the register whose clock
arrival is nearest the mean, and the timer takes that register's late arrival
for a maximum and its early arrival for a minimum. Referred to the mean, an
input's budget is therefore 18.4 ps larger at SS and its minimum 10.4 ps below
the mean at FF, and the
output budgets move the other way.

The flat figure of each pin in each placed copy comes from the flat timing
session, at SS for setup and FF for hold. We take the same leaf pin inside
the partition in both sessions, the first loads of an input and the driver of
an output, and refer each session's arrival (input) or required time (output)
to its own mean register clock arrival. That mean is taken over the
partition's registers, midway between their early and late arrivals, with
SRAMs and clock gates left out, as the constraints take it. The difference is
the slack of the budget, and the flat figure is the budget less that slack for
setup and plus it for hold. For an input the flat figure is the latest (or
earliest) arrival at the pin, and for an output it is the time the top needs
from the pin to its capturing register, as an equivalent output delay.

``sgc_partition.budgets.tsv`` of the hand-off gives every port in each mode
and copy, with the delay of the constraints, the budget referred to the mean,
the flat figure, the slack and its status. ``sgc_partition.budgets.txt`` gives
the worst slack of each copy and mode and the worst of each port group. A
budget that a copy misses fails ``make handoff``.

.. list-table:: Worst budget slack (ps)
   :header-rows: 1

   * - Copy
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - ``u_part0``
     - +39.8
     - +5.2
     - +699.3
     - +5.2
   * - ``u_part1``
     - +75.3
     - +5.7
     - +698.0
     - +5.7
   * - ``u_part2``
     - +147.9
     - +11.5
     - +277.5
     - +11.5
   * - ``u_part3``
     - +98.6
     - +9.3
     - +270.9
     - +9.3

Spare cells
-----------

The layouts of 1.1 and the 1.25 GHz grade carry no spare cells, so any later
logic change to them is a placement ECO: new cells go into free sites after the fill cells there are taken out,
and only the nets that change are routed again. Release 1.1 was made that
way (*Release 1.1, wildcard ports*).

That change needed, in the partition, 17 cells: one inverter and, for each of
the four rules, an AO22, an OR3, a NOR2 and an OR2. Four cells on the rule
compare paths were also swapped to SLVT. A change of that kind touches one
unit and adds a two-level term at a few register inputs. We therefore ask a
next full build of the partition to carry 64 spare cells: eight of each kind
that this change used or its complement, and eight tie cells. Half of each
kind goes into each half of the core, so that a change of this size fits
within either half:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in release 1.1
   * - INVx2
     - 8
     - direction select
   * - NAND2x1, NOR2x1
     - 8 each
     - the wildcard term
   * - AO22x1
     - 8
     - direction bit
   * - OR3x1, AND3x1
     - 8 each
     - word, rule and wildcard valid
   * - OR2x2 (SLVT)
     - 8
     - the OR at each compare register
   * - TIEHIx1, TIELOx1
     - 4 each
     - constant inputs

The spares are placed after global placement, spread evenly over the two
halves of the core, with their inputs tied low, and set dont_touch. They take
about 0.3% of the partition's cell area.

The two-rule derivative is the first new base layer, and it carries twice
these gates, buffers and delay cells for hold fixes, and spare registers on
the clock tree, about 1% of each level's cell area (see Two-rule derivative).

1.25 GHz grade
--------------

Release 1.2 adds a 1.25 GHz grade of the block. It takes the same place in
the chip as the 1.125 GHz grade of release 1.1, and the chip can take either
without a floorplan change. Its figures come from its own hand-off
(``build/1250/handoff``), which holds the same kinds of file as 1.1's.

What stays as in 1.1:

- the die, the pins with their layers, positions and order, the partition
  places and orientations, the monitor keep-out and the channels, checked by
  ``make grade-drop-in`` against 1.1's layout,
- the function, the port behaviour of *Feltre-SGC interface* and the latency
  of 37 cycles,
- the ring clock, the shift clock, the resets and the scan chains,
- the top's port budgets of the table in Clocks, counted from the mean clock
  arrival at the block's port registers, and the supplies.

What differs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz (release 1.1)
     - 1.25 GHz (release 1.2)
   * - ``clk`` period
     - 0.8888 ns
     - 0.8 ns
   * - partition cells, LVT / RVT / SLVT
     - 45 / 15,387 / 332
     - 577 / 15,451 / 553
   * - top cells, LVT / RVT / SLVT
     - 61 / 8,053 / 347
     - 411 / 7,806 / 384
   * - power on the workload, TT, whole block (*estimate*)
     - 256.3 mW
     - 272.1 mW
   * - partition ``wr_data`` input delay
     - 600 ps
     - 500 ps
   * - mean clock arrival at the port registers, SS / FF
     - 299.2 / 199.3 ps
     - 305.6 / 204.2 ps
   * - clock insertion and skew, SS
     - 310.2 / 42.0 ps
     - 317.5 / 49.9 ps
   * - clock insertion and skew, FF
     - 213.3 / 36.8 ps
     - 217.5 / 40.4 ps
   * - worst partition budget slack, ``func`` setup / hold
     - +39.8 / +5.2 ps
     - +29.1 / +13.4 ps

The chip's tree should balance its request and response registers to the
grade's own insertion, which its Liberty views carry. The grade's partition
budgets are met in every placed copy (``sgc_partition.budgets.txt``). With
``scan_en`` free, the flat timing at SS measures 1,957.4 ps from the pin to
the last scan flop that it reaches, more than two core cycles of the grade, so
the tester's rule of Scan (change ``scan_en`` only with both clocks stopped,
at least 10 ns before the next edge) applies unchanged. The grade carries no
spare cells either (see Spare cells).

Two-rule derivative
-------------------

Release 1.3 adds the two-rule derivative for a smaller chip: the block with
``RULES_PER_LEAF`` at 2, one leaf SRAM in each partition and 32 SRAMs in all,
in a die of its own. It is not a drop-in for 1.1 or the 1.25 GHz grade. Its
figures come from its own hand-off (``build/r2/handoff``) of the release run
of 1.3 at commit 6739090, which holds the same kinds of file as 1.1's and the
spare lists of both levels.

A leaf holds two rules. A write to leaf half 1 (target 9) is accepted on the
ring and changes nothing, and the rule number in ``rsp_rule`` is 0 or 1, so
its bit 1 reads 0. Tables must therefore be built for two rules per leaf. In
release 1.3 nothing that the ring can read told the derivative from a part
with four rules. Release 1.4 adds the rules-per-leaf code to the status read
by a metal-only change and withdraws the metal layers of 1.3 (Rules-per-leaf
code, below).

What stays as in 1.1:

- the 1.125 GHz core clock, the ring clock, the shift clock, the resets and
  the latency of 37 cycles,
- the pins' names, order, layer and spacing on the bottom and top edges,
  centred on the spine, and the ring's direction,
- the top's port budgets of the table in Clocks, counted from the mean clock
  arrival at the block's port registers, and the supplies on M9,
- the monitor keep-out's size and place, centred on the spine at a third of
  the die height, and channels of at most 12 um,
- scan: 8 chains through the partitions and one on ``ring_clk``, and the
  tester's rule for ``scan_en``.

What differs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Two-rule derivative
   * - die
     - 445.616 × 342.6 um
     - 424.88 × 328.68 um
   * - partition outline
     - 191.808 × 154.98 um, 9 SRAMs
     - 181.44 × 147.96 um, 8 SRAMs
   * - partition places (lower left)
     - (6, 10.368), (247.808, 10.368), (6, 177.216), (247.808, 177.216)
     - (6, 10.368), (237.44, 10.368), (6, 170.304), (237.44, 170.304)
   * - spine
     - x 197.808 to 247.808 um
     - x 187.44 to 237.44 um
   * - bottom pins, x
     - 202.476 to 233.004 um
     - 192.108 to 222.636 um
   * - top pins, x
     - 199.308 to 245.676 um
     - 188.94 to 235.308 um
   * - monitor keep-out
     - x 207.8 to 237.8, y 99.1 to 129.3 um
     - x 197.4 to 227.4, y 94.5 to 124.7 um
   * - mean clock arrival at the port registers, SS / FF
     - 299.2 / 199.3 ps
     - 316.1 / 209.2 ps
   * - clock insertion and skew, SS
     - 310.2 / 42.0 ps
     - 327.2 / 46.3 ps
   * - clock insertion and skew, FF
     - 213.3 / 36.8 ps
     - 219.8 / 34.7 ps
   * - worst partition budget slack, ``func`` setup / hold
     - +39.8 / +5.2 ps
     - +17.3 / +7.3 ps
   * - ``scan_en`` settling after the pin, SS
     - 1.6 ns
     - 1.62 ns

The chip's tree should balance its request and response registers to the
derivative's own insertion, which its Liberty views carry.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes, about 1% of each
level's cell area: at the partition 16 each of INVx2, NAND2x1, NOR2x1,
AO22x1, OR3x1, AND3x1 and OR2x2 (SLVT), 8 each of BUFx2 and HB1xp67, 8 TIELO
and 8 TIEHI cells and 40 spare registers, in eight clusters, four on each
half of the core, below the SRAM row. The top carries half the gates and
ties and 24 spare registers, 4 of them on ``ring_clk``, in four clusters, two
on each side of the spine's centre line. The hand-off lists each spare with
its master, place, cluster and tie net (``sgc_partition.spares.tsv``,
``feltre_sgc.spares.tsv``).

Every spare input is tied to its cluster's TIELO, and no spare output drives
a load, except a spare register's, which drives the next scan input. The
gates, ties and tie nets are dont_touch, and the registers are not, so the
clock tree reaches them. A change takes a spare by clearing dont_touch on the
gate and on its tie net and moving the inputs to the new logic. A spare
register is taken from its tie-offs: its D input moves to the new logic and
its QN output gets the new loads besides the next scan input, so the chains
and the tree stay as they are. It has QN alone and no reset, so the new logic
takes a spare inverter where it needs the true value and the level's reset
term into D. A ring-side change takes a ``ring_clk`` register.

Rules-per-leaf code
-------------------

Release 1.4 changes the derivative's top by metal alone, so that the ring's
status read tells software how many rules a leaf holds. Word 1 of an accepted
read carries the code in bits 11:8 (*Feltre-SGC interface*, section Parts and
the rules-per-leaf code):

.. list-table::
   :header-rows: 1

   * - Bits 11:8
     - Part
     - Leaves to load
   * - 0
     - four rules per leaf: ``feltre_sgc`` of releases 1.0 and 1.1, the
       1.25 GHz grade and the low-power revision of release 1.5
     - four-rule leaves, both halves
   * - 1
     - two rules per leaf: the derivative of release 1.4
     - two-rule leaves, half 0 only
   * - 2
     - three rules per leaf (no such part is built)
     - three-rule leaves
   * - 3 to 15
     - reserved
     - none: the part is not known

Before it loads leaves, the chip's software sends one read frame to each
node, with the hop count of that node, and waits for it to come back round
the ring. A read that comes back with status 3 (refused in reset) is sent
again once the core has left reset. A read with status 1 gives the code. A
read clears the sticky write-dropped bit of word 1, which software that
watches that bit must allow for. Software written against release 1.3's
interface, which gave word 1 bits 31:3 as zero, must be changed to accept a
nonzero bits 11:8.

The derivative of release 1.3 also reads 0, and would then be taken for a
four-rule part and lose rules 2 and 3 of every leaf without an error. Its
metal layers are therefore withdrawn, and every derivative must be built from
the metal layers of release 1.4.

Masks and layers
~~~~~~~~~~~~~~~~

The base layers, M1 and every layer from V4 up are those of release 1.3. The
change uses one spare gate of the top (``spare_ao22_w1_1`` in cluster w1 of
the spine) and routes five nets again. The masks that change are V1, M2, V2,
M3, V3 and M4, as the hand-off's ``changed_layers.tsv`` lists them from the
two GDS files. M1 keeps its mask, because each new V1 via lands inside an M1
pin of a cell. The partitions are those of release 1.3, unchanged.

Ports, pins, clocks, scan chains and the Liberty views' arcs are those of
release 1.3, and the partition budgets move by at most 0.3 ps. The changed
top's figures come from its own hand-off (``build/r2/rule_count/handoff``) of
the release run of 1.4 at commit c7270cf, which holds the same kinds of file as the
derivative's, with the spare list marking the taken gate
(``feltre_sgc.spares.tsv``, column ``use``) and the list of changed layers.
The derivative's hand-off of release 1.3 (``build/r2/handoff``) is kept as the
start of the change, and is not for building parts.

Low-power revision
------------------

Release 1.5 is a low-power revision of the 1.125 GHz part, ``sgc_partition_lp``
and ``feltre_sgc_lp``, and a drop-in for release 1.1: the same die, pins,
pin order and layers, partition outline, places and orientations, monitor
keep-out and channels (``make lp-drop-in`` against 1.1's partition abstract
and top DEF), the same function and port behaviour of *Feltre-SGC interface*,
the latency of 37 cycles, the ring, the resets, the scan chains and the
tester's rule for ``scan_en``, and the top's port budgets of the table in
Clocks. Its status read gives rules-per-leaf code 0, as 1.1 does. Its figures
come from its own hand-off (``build/lp/handoff``) of the release run of 1.5,
which holds the same kinds of file as 1.1's and the SRAM clock table.

What differs inside: each SRAM's clock passes a clock gate of its own,
enabled by that SRAM's read or write, and each trie level loads the key bits
still to walk only for a lookup that reads it (*Feltre-SGC plan*, section
Low-power revision).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.5
   * - partition power on the workload, TT, ``u_part0`` (*estimate*)
     - 62.9 mW
     - 42.4 mW
   * - block power on the workload, TT, every copy counted at ``u_part0``
       (*estimate*, a bound)
     - 256.3 mW
     - 174.6 mW; the copies' own figures add to 144.7 mW with the top's own
   * - partition clock latency, SS (partition's flow)
     - 200.2 ps
     - 227.6 ps
   * - mean clock arrival at the port registers, SS / FF
     - 299.2 / 199.3 ps
     - 318.3 / 215.8 ps
   * - clock insertion and skew, SS
     - 310.2 / 42.0 ps
     - 335.1 / 54.9 ps
   * - clock insertion and skew, FF
     - 213.3 / 36.8 ps
     - 227.3 / 38.8 ps
   * - worst partition budget slack, ``func`` setup / hold
     - +39.8 / +5.2 ps
     - +26.2 / +14.0 ps

The chip's tree should balance its request and response registers to the
revision's own insertion, which its Liberty views carry; its port registers
lie 19 ps later at SS than 1.1's.

For the chip's power and IR analysis:

- The partition's figure is measured on ``u_part0``, which takes 60% of the
  workload's lookups and the most accesses on every SRAM. With the SRAM clocks
  gated, the copies no longer draw alike, and the block's figure, which counts
  each copy at ``u_part0``'s figure, is a bound. The other copies' own figures,
  from sign-off's power check on each copy's instance, are in the release
  notes. A workload that spreads its lookups evenly draws less than the bound.
- Power now follows the lookup rate and the walk depth: each level's SRAM
  draws its clock power only in the cycles in which it is read or written.
  An idle block draws the allowance, leakage and the ungated clock tree.
- The SRAM figures rest on the typical-only SRAM model, with each SRAM's
  3 mW allowance added whatever it does; the chip's analysis should use the
  SRAM's own figures where it has them, and the revision's activity (the
  accesses per SRAM of the workload are in ``build/lp/power/workload``).
- A scan test reads and writes the SRAMs with shifted state, as in 1.1, so
  their contents must be written again after it.

Release 1.6
-----------

Every part in use has a new top at release 1.6, around its unchanged
partition: the 1.125 GHz part (``build/wildcard_ports``), the 1.25 GHz grade,
the two-rule derivative (whose top now carries the rules-per-leaf code in its
RTL, with no metal-only change) and the low-power revision. Each keeps the
die, the top pins with their layers, shapes and places, the partitions' places
and orientations and the blockages of the top it replaces, so the chip's
floorplan does not change. The top's GDS, abstract, Liberty views, netlist,
extraction and stand-alone constraints in each hand-off are new.

For software the ring side now sees a core reset for a few ring cycles longer
(four ring cycles after a pin pulse of one cycle, against about two), and a
frame sent then is refused in reset, as before. A write that a core reset drops
sets the sticky drop bit and is never performed; a write that is performed
never sets it; a status read around a core reset returns the parity counts
from before the reset or the cleared counts (*Feltre-SGC interface*, section
Core reset). Parts of earlier releases can report a performed write as dropped
and then lose the next write after a short core reset: software that runs on
them writes again after any core reset and reads the tables' effect by
lookups, not by the drop bit alone.

Release 1.7
-----------

Every part in use has a new top at release 1.7, around its unchanged
partition, with the die, top pins, partition places and orientations,
blockages and keep-out of release 1.6, so the chip's floorplan does not
change. The top's GDS, abstract, Liberty views, netlist, extraction and
stand-alone constraints in each hand-off are new. The ring-domain scan chain
(chain 8) holds 258 flops (262 in the derivative); in the 1.125 GHz part, the
grade and the revision the top's part of chain 0 holds 317 flops and that of
chains 1 to 7 318 each, and in the derivative 320 or 321 (``scan_chains.txt``
in each top's build folder gives the order).

For software, after every ring reset, power-up included, the ring side refuses
a frame whose header arrives at ring edge ``f + 2`` or ``f + 3`` in reset
(status 3), a read or a write (a write there was refused busy before), and
then refuses frames in reset while the ring side sees a core reset report
(*Feltre-SGC interface*, section Core reset). A
status read that it takes returns parity counts that the core held: 0 after
power-up until lookups end with parity errors, and around a core reset the
counts from before it or those made since it (*Feltre-SGC interface*,
sections Core reset and Ring reset). Parts of release 1.6 and earlier can
return, in a status read taken at ring edge ``f + 2`` or ``f + 3``, the
counters' power-up state or a half-cleared count; software that runs on them
discards the parity counts of the first status read after a ring reset.

Estimates
---------

These hand-off figures rest on the SRAM's typical-only model, timed with a
10% derate at every corner, and are estimates:

- the insertion and skew at the SRAM clock pins in the clock report, and the
  whole-design skew where an SRAM clock pin is the earliest sink,
- the slack of every path that starts or ends at an SRAM, inside the
  partition's Liberty views and in the flat timing summaries,
- the static IR drop and the power, with each SRAM at 3 mW.

Hand-off
--------

``make handoff`` builds the hand-off of every part in use, as built at
release 1.7, from a clean checkout: the 1.125 GHz part of release 1.1 into
``build/wildcard_ports/handoff``, the 1.25 GHz grade's into
``build/1250/handoff``, the two-rule derivative's with the rules-per-leaf
code into ``build/r2/handoff`` and the low-power revision's into
``build/lp/handoff``, with its table of the gate in front of every SRAM clock
pin and that pin's insertion in each placed copy at SS and FF
(``sram_clock_gates.tsv``). The derivative's folder also holds the spare
lists of both levels. Each holds:

- the top's GDS with the four partitions merged in (``feltre_sgc.gds``) and
  the partition's GDS,
- the routed databases and DEF of the top and of the partition,
- the block's abstract LEF and its Liberty at SS, TT and FF, and the
  partition's,
- the netlists and extractions (SPEF) of both levels, the partition's serving
  each of its four copies,
- stand-alone constraints for each level, mode and corner
  (``LEVEL.MODE.CORNER.sdc``),
- the flat timing summaries of both modes at SS and FF,
- the partition budgets, the pin order and the clock report, with the
  insertion at every partition port register and SRAM clock pin in each
  placed copy at SS and FF (``clock_handoff.tsv``),
- ``contents.txt``, the list of files.

The Liberty views are written one corner per session, from constraints
without a driving cell, which keeps the chip's clock buffer from being counted
twice. Each view is checked to carry its corner's name and the kit's nominal
voltage and temperature for that corner.

The committed constraints take the reference of every port delay from a
procedure of the sign-off command, which returns the register clock pin
nearest the mean clock arrival of the loaded corner. The handed-off
constraints have that reference written into every port delay instead, so any
timer reads them as they are. The partition's files name the pin
(``-reference_pin``). The top's reference register lies inside a partition
copy, so the top's files give its measured late and early clock arrival at
that corner (``core_late`` and ``core_early``, added to each delay) and name
nothing inside a partition. They read the same way with the partitions'
netlists and extractions (flat) and with the partitions as their Liberty
views. The reference differs between SS and FF at both levels, and taking one
corner's at the other moved the top's setup slack at FF by 6.1 ps, so there is
one file per corner.

Each file is checked on the routed layout in a plain timing session. A
partition file must give the worst setup and hold slack of the committed file
within 0.5 ps. A top file read flat must give the flat timing run's worst
slacks within 0.5 ps, and read with the views it must give, over the top's own
endpoints (its registers and outputs), the same worst slacks as the flat
session over those endpoints, within 0.5 ps. Every port delay must equal the
committed file's. At both grades the views and the flat sessions give the
same worst slack over the top's endpoints to the printed 0.001 ps. Endpoint by
endpoint they differ by up to 1.7 ps setup and 0.7 ps hold on paths that are not
the worst, a difference that the check does not judge and that we have not
traced. The flat timing remains the sign-off of the boundary.
``make handoff-cases`` and ``make handoff-sdc-cases`` run each check of the
hand-off on a small good case and bad ones, which must fail.

The README states whether the block is signed off.
