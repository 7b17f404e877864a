Feltre-SGC design review
========================

The architecture plan of Feltre-SGC was reviewed before design work, against
the requirements alone, by working concrete cases through it and recomputing
its budgets. Each finding came with a failing case, and the plan was fixed as
stated below (source: Design review of the architecture plan). Cases 11 and
12 came up later, in the write handshake across a reset of one clock domain,
and were fixed in the specification the same way; cases 47 and 48 came up in
the parts in use, at the top's clock-domain crossings, and were fixed in the
RTL of every part's top (release 1.6), and case 49 the same way (release
1.7).

A serious case gives a wrong response or loses or corrupts a write at the
ports. A moderate case is a budget or floorplan that would fail sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The default action of a partition lived in the top, and no port
       carried it into the partition. The merge could not tell a miss from a
       parity error, and a default-action write applied at the merge changed
       the result of lookups accepted before it.
     - serious
     - The default action is a register in each partition with a write
       target of its own, written at edge 31 and read at priority select.
     - bench runs write_order, parity and counts
   * - 2
     - Range entries were written at edge 2 but read at edge 1. The lookup
       right behind a range write used the old entry while it saw trie
       writes of the same slot as new.
     - serious
     - Every target is written at the edge of the stage that reads it.
     - bench run write_order
   * - 3
     - With the output register at edge 37, a request accepted at edge t had
       its response sampled at t + 38.
     - serious
     - The merge and the output register share edge 36. Latency counts from
       the accepting edge to the sampling edge and is 37.
     - bench run workload (latency figure, exactly 37)
   * - 4
     - The partition response registers are clock-gated and keep old values.
       A plain OR of the four buses mixed a new response with a stale one.
     - serious
     - The merge masks each partition's data with its valid before the OR.
     - bench run back_to_back
   * - 5
     - A taken frame left with hop count 0, so the next node took it as well
       and wrote its own tables.
     - serious
     - Every frame leaves with its count decremented, taken or not, and 0
       wraps to 255. A ring holds at most 255 nodes.
     - bench run ring_frames
   * - 6
     - The core acknowledged a write when it copied it. A core reset before
       the token reached its table lost an acknowledged write, and the drop
       could not be reported in a frame that had already passed.
     - serious
     - The core acknowledges after the token has passed edge 31. A write not
       yet acknowledged at a core reset is dropped and recorded in a sticky
       status bit read over the ring.
     - bench run write_drop
   * - 7
     - Frames had no start marker. After a ring reset a data word was taken
       as a header, and a frame cut by the reset was completed with words of
       the next frame.
     - serious
     - A start bit marks the header, a frame is five consecutive valid
       words, and stray words and cut frames are discarded.
     - bench run ring_reset
   * - 8
     - The registered ``req_ready`` stayed high in the first cycle of a core
       reset and accepted a request into a register being reset. A one-cycle
       reset pulse let lookups between the reset stages of the top and the
       partitions through.
     - serious
     - ``req_ready`` is gated by the synchronized reset, and the synchronized
       core reset lasts at least eight cycles.
     - bench run core_reset, four-state reset check (run *Core reset
       stretch*)
   * - 9
     - The clock plan gave the partition 80 ps to its flops and 50 ps to its
       SRAM clock pins. The wire to the farthest SRAM clock pin alone takes
       about 54 ps and a tree over some 5,000 flops 150 to 220 ps, so the
       top's balance point and the budgets built on it were wrong.
     - moderate
     - Targets are relative. The partition latency is taken from its first
       tree and the trunk and top are balanced to it. SRAMs are placed MX or
       R180 so their clock pins face the logic band.
     - flat clock report (runs *Partition, routing* and *Flat timing*)
   * - 10
     - With 8 um channels the SRAM row was 190.5 um, wider than the 190 um
       partition, and a pin band reaching 80 um met the mouth of level 1's
       channel at 74 um.
     - moderate
     - Channels of 7.5 um (row 188 um). The partition is 191.808 × 154.98
       um, its height set by 53% utilization, and its 297 pins run from
       10.524 to 67.356 um, 2 um below the SRAM row at 69.864 um. The die is
       frozen at 445.616 × 342.6 um (*Feltre-SGC plan*, section Partition).
     - floorplan check in CI, which holds the pins below the SRAM row (runs
       *Partition, outline at 53%* and *Top, placement*)
   * - 11
     - A write reported as dropped by a core reset was carried out after the
       reset. After a short core reset the core side still saw the old ring
       request high and took it as a new one.
     - serious
     - After a core reset the core side ignores the request until it has
       sampled it low, and reports "in reset" to the ring side until then;
       the report is a four-phase handshake with the ring side (case 47).
     - bench run write_drop, passed at both levels
   * - 12
     - After a ring reset, the acknowledge of an old write completed the next
       write, which was then lost.
     - serious
     - A core busy level crosses into the ring domain through a synchronizer
       that resets to busy, and write frames are refused while it is high.
     - bench run ring_reset_ack, passed at both levels

The review found no fault in the 37-edge count, the per-level timing, the
field widths, the trie arithmetic at its limits, the write ordering for SRAM
and root writes, in-order responses and throughput with a registered ready,
utilization at 53% (53.1% at global placement), the partition pin count
against its band (297 pins at 0.192 um in 56.8 um), the signals
passing the monitor keep-out, the setup margins of the main paths at the slow
corner, or the IR-drop split. Bench run edges covers the trie arithmetic at
its limits (address wrap modulo 256, slot 63) and the range bounds, and bench
run counts covers the child and leaf popcounts at every slot value, in every
level of every partition (run *Mutants*).

Later changes to the architecture get the same review before they land, and
their findings are added to this table.


Two-rule derivative
-------------------

The plan of the two-rule derivative (*Feltre-SGC plan*, section Two-rule
derivative) was reviewed before its layouts were signed off, against the
requirements and that plan alone, by working its areas, pin counts, die,
clock arrivals, budgets and spare cells through with the figures of its first
build (source: Design review of the two-rule derivative). Each finding and its
fix:

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A table built for four rules per leaf loses rules 2 and 3 on the
       derivative without any error: a leaf half 1 write is accepted on the
       ring and changes nothing, so a lookup that 1.1 answers with rule 2
       (action 7) is answered by rule 0 (action 3). Nothing on the ring
       tells the two parts apart.
     - serious
     - At 1.3 the RTL stayed 1.1's with the parameter alone changed, and the
       documents stated the two-rule function and that software must know
       the part. Release 1.4 closes the finding: the status read gives the
       rules-per-leaf code (1 on the derivative), made by a metal-only
       change, and the metal layers of 1.3 are withdrawn (rows 21 to 32).
     - bench run write_order with the derivative's case leaf_half1, which
       fails on a design that writes half 1 into the leaf SRAM; the new
       status checks of the 1.4 bench, which fail on the 1.3 RTL
   * - 14
     - The derivative's limits carry no die area goal, so sign-off would
       pass any die.
     - moderate
     - The die and its ratio were held by the project's top check at the
       recorded outline (424.88 × 328.68 um, 1.29). Since release 1.4 the
       specification's limits of the derivative's top carry the die area
       goal (139,600 to 139,700 um²), so sign-off holds the die, and the
       project's check still holds the ratio.
     - sign-off goal ``die_area_um2`` of ``feltre_sgc_r2`` and
       ``feltre_sgc_r2_rule_count``; ``make GRADE=r2 top-check``, with
       floorplan cases that fail on a wrong die and a wrong ratio
   * - 15
     - A metal-only change on a spare register as first planned could not
       pass sign-off: its output is QN alone, it has no reset, there were no
       ``ring_clk`` registers for a ring-side change, no delay cells for the
       hold of new short paths, and dont_touch on the spare gates refuses
       new connections.
     - moderate
     - Spare BUFx2 and HB1xp67 cells at both levels and four ``ring_clk``
       spare registers at the top. The plan's ECO rules take QN through a
       spare inverter or the next gate, put the reset term into D, take a
       ``ring_clk`` register for the ring side and clear dont_touch on the
       gate and its tie net first.
     - spare lists of both levels (``make GRADE=r2 part-spares top-spares``)
   * - 16
     - Spares placed before the incremental placement that follows the
       scan stitch would be pulled together and moved.
     - minor
     - Spares are placed FIRM at legal sites in their clusters.
     - spare lists on the routed layouts, which hold every cluster's place
   * - 17
     - At two rules, bit 1 of ``rsp_rule`` is always 0, which neither the
       interface nor the plan said.
     - minor
     - Stated in the interface and the plan.
     - sign-off's structure check of both levels
   * - 18
     - The 1% of spare cells had no derivation and contradicted the
       integration notes (64 gates, no spare register).
     - minor
     - The plan derives the counts by kind from release 1.1's ECO, and the
       integration notes describe the derivative's spares.
     - spare lists against the settings
   * - 19
     - The pin band check of the derivative ran to 70 um, so a pin up to the
       SRAM row's edge passed, against the planned 2 um clearance. Some plan
       figures were wrong (the cell ceilings, 1.1's cell total, the top's
       signal pin count).
     - minor
     - The check's band ends at 60.832 um at both levels, and the figures
       are corrected.
     - ``make GRADE=r2 part-check top-check``, floorplan case with a band
       that the pins miss
   * - 20
     - The hold-cell share counted cells by name alone, and missed port
       buffers that repair had turned into delay cells (2.43% in place of
       2.04% in the derivative's first partition).
     - minor
     - Every delay cell counts whatever its name, spares aside, at every
       level and configuration.
     - hold share case delay_masters, which fails on the count by name

The review found no fault in the utilization at 53% (53.0% from the area
table, 52.9% measured without spares), the outline and die arithmetic, the
SRAM row filling the core width, the 297 pins on M4 tracks in their band, the
pins' clearance of the monitor keep-out (23.6 um below it and 49.5 um above
it), the 11.976 um channel, the top pins within the spine, the ring order,
the SRAM clock leads (24.7 to 32.4 ps), the flat insertion and skew against
their limits, the hold of the SRAM pins, the RTL's handling of leaf half 1
writes, the effect of a spare register's unknown state on the four-state
check and equivalence, or the scan grouping of the spares. It also found that
the partition clock pins of the first top build spread 9.4 ps apart flat,
against 3.8 ps at 1.1, within every limit, and this is recorded in the
derivative's run records.


Rules-per-leaf code
-------------------

The status field of release 1.4 changes the interface, so it got the same
review before sign-off (source: Design review of the rules-per-leaf code).
Readers who had no part in the change took the requirements, the interface's
new field and the plan of the metal-only change (*Feltre-SGC plan*, section
Rules-per-leaf code), and worked through them the field in whole, refused
and cut frames and across both resets, the spare choice and the layers
against the route, the hold of the new paths, the frozen check and what the
equivalence checks leave out, with the results of the change's first build.
Rows 21 to 25 were found in a first reading of the change's plan, before
work began, and rows 26 to 32 by that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A taken spare gate needs a new V1 via on each M1 pin that it takes.
       Holding M1 or V1 would fail the frozen check, and a mask list of M2
       to M4 alone would leave the new vias out, so the gate would stay
       unconnected in silicon.
     - serious
     - The frozen check holds V4 and every layer above. The hand-off's list
       of changed layers is taken from the two GDS files layer by layer,
       and lists V1. M1 keeps its mask, since each new via lands inside an
       M1 pin, and the comparison shows that.
     - frozen check of ``feltre_sgc_r2_rule_count``; ``changed_layers.tsv``
       (V1, M2, V2, M3, V3, M4); ``make gds-layer-cases`` (an extra V4 or
       M5 shape, an unchanged expected layer)
   * - 22
     - The derivative of release 1.3 reads zero in the new field, as a
       four-rule part does, so a part built from its metal layers would be
       taken for a four-rule part.
     - serious
     - The interface lists 1.3 as reading zero and withdrawn in its table of
       parts and releases, the release notes withdraw its metal layers, and
       the integration notes tell software how to read the code.
     - ``make rule-count-bench-1.3``: the 1.4 bench fails on the 1.3 RTL
       with the code message
   * - 23
     - Goals on cells alone do not bound the nets that the router rips up:
       a detailed route of the whole top moves neighbours and clock trunks
       on the unheld layers, and the cell goals would still pass.
     - moderate
     - The five touched nets are routed in a scratch session where every
       other net is held as special wiring, and sign-off's goal
       ``nets_rerouted`` is at most 5, the touched nets of the run record.
     - sign-off goals of ``feltre_sgc_r2_rule_count`` (``nets_rerouted``
       5)
   * - 24
     - Coverage of the derivative's and the change's RTL sets was not in CI,
       only the 1.0 set's.
     - minor
     - CI runs design, bench, coverage and mutants once on each distinct RTL
       set: 1.0, 1.1, the derivative and the change.
     - CI (``make ci``), its time in the run record
   * - 25
     - ``make signoff-1.0`` ended with a line that every level passed when
       a level was SIGNOFF OPEN, which exits 0, and a clone away from the
       locked folder skips sign-off's lock check.
     - moderate
     - ``signoff-1.0`` runs each level as ``make signoff`` does and points
       to their SIGNOFF lines. The release runs are clean clones beside the
       locked folder, and the run record quotes every SIGNOFF line with its
       lock check.
     - the release record of 1.4
   * - 26
     - The integration notes and the hand-off still described the
       derivative of 1.3. A chip team following them would take the
       withdrawn metal, read code 0 and load four-rule leaves.
     - serious
     - The integration notes describe the code, how software reads it, the
       withdrawn metal and the mask list. ``make handoff`` also writes the
       changed top's hand-off, and the notes name it as the derivative's.
     - ``make handoff`` (``build/r2/rule_count/handoff``)
   * - 27
     - The start of the change was a rebuild of 1.3. Nothing tied it to the
       released data, so a rebuild that diverged would pass the frozen check
       and the GDS comparison against the wrong base.
     - moderate
     - The netlist stage first checks the start's DEF and database against
       the SHA-256 of the 1.3 release run's files.
     - the netlist stage (``eco/rule_count/start.sha256``), which fails on
       a changed hash
   * - 28
     - The cluster's tie net kept no dont_touch after the change, sign-off
       did not hold the netlist, and no goal bounded resized cells.
     - minor
     - The tie net is set dont_touch again. The frozen check keeps the
       netlist but for the taken spare and the register that it feeds, and
       a goal holds ``cells_resized`` at 0. M1 can't be held there, since
       the new vias have their enclosures on it.
     - frozen check (21 items, two netlist changes excepted), goals
   * - 29
     - The interface said that a cut read forwards mirror words without
       saying accepted, and that zero means four rules, which the withdrawn
       derivative contradicts.
     - minor
     - Worded for accepted reads, and zero means four rules on every part in
       use.
     - bench checks of cut and refused reads
   * - 30
     - A part with three rules per leaf, which the rule match allows, would
       have read zero.
     - minor
     - Code 2 gives three rules in the interface, the RTL, the model and the
       bench. No elaboration check stops a count outside 2 to 4 in the ring
       node.
     - model test of the codes
   * - 31
     - The plan put the old data input's driver beside the term drivers,
       though it stands beside the register.
     - minor
     - Corrected, with the spare table per gate.
     - the spare choice report of the netlist stage
   * - 32
     - The scratch session holds other nets' wiring at the LEF's spacing, not
       at a non-default rule's, so a new wire could pass a clock net closer
       than its rule asks.
     - minor
     - None of the five nets comes nearer a net with a non-default rule than
       1.3's wiring already did, checked once by geometry. The method keeps
       this limit for later changes.
     - sign-off routing check (LEF spacing)

The review found no fault in the gate-level term (the AND of ``_03696_``,
the inverted ring reset with the data-word decode, and ``_03686_``,
``reply_read`` with the word-1 decode, is the ring node's ``drop_clear``, and
the old data input is 0 wherever it is 1), in the frame cases against the
RTL, in the spare choice by the stated rule, in the layers of the route (no
wire or via above M4, only the five nets changed in the DEF), in the slack of
the new paths (+2,205.7 ps setup at SS, +80.7 ps hold at FF), or in the
consistency of the three stages, whose netlist stage gave the same DEF and
database when run again.


Low-power revision
------------------

Release 1.5 changes the clock structure of the partition, so it got the same
review before its RTL patch and tree step were written (source: Design review
of the low-power revision). Readers who had no part in the change took the
requirements and the plan's new section (*Feltre-SGC plan*, section
Low-power revision), with the RTL and the tree step of 1.1 that it changes,
and worked through them the enables in and after a core reset, a write in
its slot at each target, a read in scan capture and scan shift, the gate's
timing and drive, the SRAM's lead and input hold at FF, what the model
copy's check can and can't see, and the power figures. Rows 33 to 36 were
found in a first reading of the change's description, before work began, and
rows 37 to 46 by that review. The plan was fixed before the patch was
written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - 1.1's tree step takes every SRAM clock pin off the clock net and hangs
       it on the ungated tree, so the new gate would drive nothing and the
       power would not change; and a gate of the design's size
       (``ICGx1``) can't drive an SRAM clock pin within the slew limit.
     - moderate
     - A tree step of the revision's own hangs each gate's clock pin on the
       tap and leaves the SRAM pin behind the gate; the wrapper offers a
       gate of its own size (row 37).
     - tree step's SRAM clock lines and the hand-off's clock report (gate
       in front of every SRAM pin); sign-off's clock slew and hold checks;
       the model copy's check in sign-off's bench and netlist runs
   * - 34
     - The partition's goal and the top's did not agree, and once the
       partitions draw differently the top's figure counts partition 0's
       activity four times.
     - minor
     - The goals as locked: 48.0 mW for the partition, the top's 200.0 mW
       less its own 4.7 mW shared by four. The top's figure is reported as
       a bound with every copy at partition 0's activity.
     - sign-off's power goals of both levels; README and release notes
   * - 35
     - A bench check on the SRAM clocks can't be a new bench run (twelve
       runs is sign-off's most) and may not reach inside the design.
     - moderate
     - The check is in the revision's own copy of the SRAM model, named as
       the macro model in both of the revision's configurations.
     - ``make lp-model-cases`` (the copy fails on 1.1's RTL); sign-off's
       bench and netlist runs of the revision
   * - 36
     - A review that reads the patch finds a fault in the plan only after
       the patch is written.
     - minor
     - The plan's section and these rows land in a commit ahead of the RTL
       patch and the tree step.
     - the repository's history
   * - 37
     - A gate into the SRAM's own buffer takes about 110 ps at SS, twice 1.1's
       55 ps buffer. The taps that would keep the 30 ps lead lie two tree
       levels above 1.1's, where level 7 and the leaf halves have none in
       reach, so three or four SRAMs would land 20 to 35 ps off their
       target, with about 6 ps of lead left at FF.
     - moderate
     - The wrapper's gate is ``ICGx4_ASAP7_75t_SL`` (48 ps at SS into
       28 fF), which drives the pin itself and takes the place of 1.1's
       buffer, its taps and its first estimate.
     - tree step's SRAM clock lines (target and measured arrival); flat
       skew and SRAM input hold at FF
   * - 38
     - The enable path's budget (720 ps) left out the launching register's
       clock to output and the derate, and cited a section that did not
       exist.
     - minor
     - About 590 ps for logic and wire, term by term; measured slack of
       each enable path in the plan's measured section.
     - enable path report of the revision's build
   * - 39
     - The SRAM clock pins were given as 46% of the block; the plan's own
       figures give 42.5% (36 × 3.03 of 256.33 mW).
     - minor
     - Corrected.
     - power breakdown of 1.1
   * - 40
     - In the cycle in which the partition's reset register first loads 1
       the enables still come from the state before the reset, so one SRAM
       edge passes after reset is asserted, possibly a write under way; the
       plan said no enable is high after reset.
     - minor
     - The plan states that at most edge r + 1 passes, that a write there
       is reported dropped as in 1.1, and that every enable is 0 and known
       from edge r + 2.
     - bench runs core_reset and write_order on the revision's RTL; the
       four-state reset check
   * - 41
     - In scan capture the SRAM is clocked by the state loaded by shift, not
       by a captured state, and shift and capture both read and write the
       SRAMs.
     - minor
     - Worded so, with the SRAM contents unknown after a scan test, as in
       1.1.
     - scan shift through every chain of the revision's netlists
   * - 42
     - The copy's time for unknown read data had no period to count from,
       a delay timed from each access would wipe the data of a read in the
       next cycle, and a random start could trip the clock check.
     - minor
     - The period comes from ``+period_ns``, a newer access starts the time
       again, and a rise at time 0 or with the clock or enable unknown is
       not judged.
     - ``make lp-model-cases`` (unit bench and its faulty copies); sign-off's
       netlist runs from random starts
   * - 43
     - The copy's check can't see an enable high when no lookup needs the
       level (``table_enable`` stuck at 1), which changes no result, costs
       about 2.5 mW, and which sign-off's mutants set aside as a RAM's pins
       while idle.
     - minor
     - The copy prints each SRAM's edges when asked, and a check compares
       them with the workload's accesses; it must fail with one level's
       enable forced high.
     - ``make lp-access-counts``
   * - 44
     - Sign-off's bench runs in two states, where the unknown read data of
       either model is a fixed word, often all zeros, which reads as an
       empty node with good parity; a register that takes read data in an
       idle cycle then fails only where the walk should have gone on.
     - minor
     - The copy gives a word that fails every parity check (bits 63 and 127
       set) once read data has expired. A copy of the RTL whose node
       register takes its word a cycle early fails the bench with
       parity-error responses. The case first proposed, ``valid_read`` in
       place of ``walk_read``, changes no response (its extra words are
       never used) and passes the bench.
     - ``make lp-model-cases``
   * - 45
     - Energy per lookup had no lookup count, the window of the energy was
       not stated, and the top's figure is a bound only if partition 0 has
       the most accesses, not only the most lookups.
     - minor
     - Lookups and each SRAM's accesses from a replay of the bench's own
       log, equal to a count in the simulation; the whole run, reset, writes
       and allowance included; partition 0 has the most accesses on every
       SRAM.
     - ``make workload-accesses`` and its cases
   * - 46
     - The tree step's first action was given as taking the SRAM pin off the
       clock net, which after synthesis is on the gate's output; the gate's
       lookup and its protection from repair were not stated; the gate's
       slew was given at TT.
     - minor
     - Worded as the step works: the gate is the pin's driver, its clock pin
       leaves the net, and it keeps dont_touch; 357 ps at SS against 227 ps.
     - tree step log
   * - 47
     - A short core reset met a write whose frame was still arriving. The
       core ended its report about ten core cycles after the reset, before
       the ring side had seen it, took the write, which the ring side then
       counted as dropped as well: performed and reported dropped. The ring
       side, with its request cleared, took the next write, which the first
       write's acknowledge completed, so it was lost with no drop recorded.
       The same cause as case 11, with the request low at the reset. Found
       in every part in use.
     - serious
     - The core's report is a four-phase handshake: it ends only once the
       ring side has acknowledged it with its request low, a new report
       waits until that acknowledge has fallen, and the core takes no write
       until then. While the ring side sees the core in reset it holds its
       request low and drops a write whose fifth word arrives. The window is
       given in edges (*Feltre-SGC interface*, section Core reset).
     - bench runs of the repair, failing on the RTL without it, and every
       earlier run
   * - 48
     - A core reset cleared each parity counter's Gray register in one edge,
       changing several bits at once; with the bits arriving up to a core
       period apart, the ring side could decode any count for a ring cycle.
     - serious
     - The Gray register keeps its value until the ring side has
       acknowledged the core's reset report, and is then set to the cleared
       count one bit an edge while the ring side sees the core in reset and
       refuses reads; every other change is one Gray step.
     - the bench's check that no edge changes more than one bit of a Gray
       register, failing on the RTL without the repair
   * - 49
     - After a ring reset the ring side's view of the core's reset report
       restarted from its reset value, not in reset, so status reads whose
       headers came at ring edges ``f + 2`` and ``f + 3`` were taken whatever
       the core did. At power-up they returned the Gray registers' power-up
       state; with a ring reset during the clearing pass after a core reset,
       a half-cleared code (a count of 2 for one of 170). Found in every part
       in use.
     - serious
     - The view is reset to the core in reset, so those headers are refused
       in reset and from ``f + 4`` the ring side sees the core's own report.
       The ring side acknowledges a report only on a sample of it, from
       ``f + 4``, so an open report's clearing pass runs afresh once the ring
       side has seen it. Every read taken returns counts the core held.
     - bench runs of the repair at power-up in each release order and with a
       ring reset swept across the clearing pass, failing on the RTL without
       it, and every earlier run

The review found no fault in the write slot at each target (the gate passes
exactly edge 3k + 4 of level k and edge 28 of the addressed leaf half, and
no lookup reads that SRAM there), in scan shift (every gate open through
``scan_en``), in taking the gate off the clock net before the tree (left on
it, the tree builder balances the SRAM behind it with no lead), in the lead
at FF with the gate (about 24 ps for 30 at SS), in read-data hold (data at
about 196 ps against 35 ps needed), in the insertion (set by the late flops),
in the registers that take read data (their enables are the registered
access of the cycle before), in the enable terms as the plan gives them, in
the power arithmetic, or in the consistency of the two goals (the partition's
48.0 mW gives the top's 200.0 mW while the top's own power stays under
8.0 mW).
