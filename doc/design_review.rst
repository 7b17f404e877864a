Feltre-SGC design review
========================

The architecture plan of Feltre-SGC was reviewed before design work, against
the requirements alone, by working concrete cases through it and recomputing
its budgets. Each finding came with a failing case, and the plan was fixed as
stated below (source: Design review of the architecture plan). Cases 11 and
12 came up later, in the write handshake across a reset of one clock domain,
and were fixed in the specification the same way.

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
       sampled it low, and reports "in reset" to the ring side until then.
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
