Feltre-SGC interface
====================

Feltre-SGC classifies one request a cycle on ``clk`` (1.125 GHz) and returns one
response per accepted request exactly 37 cycles later, in request order. Table
and configuration writes arrive as frames on a register ring clocked by
``ring_clk`` (200 MHz, asynchronous to ``clk``). Each write takes one request
slot. The testbench and the reference model check everything seen at the
ports and at the architectural registers, as given here.

Edges are rising edges of ``clk`` unless a ring edge is named. A transfer on a
valid/ready link happens at an edge that samples both signals high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 0.8888 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``req_valid``
     - in
     - 1
     - request offered
   * - ``req_ready``
     - out
     - 1
     - request accepted at this edge if ``req_valid`` is high
   * - ``req_tag``
     - in
     - 16
     - security-group tag, key bits 47:32
   * - ``req_addr``
     - in
     - 32
     - remote IPv4 address or prefix handle, key bits 31:0
   * - ``req_proto``
     - in
     - 8
     - IP protocol
   * - ``req_sport``
     - in
     - 16
     - source port
   * - ``req_dport``
     - in
     - 16
     - destination port
   * - ``req_dir``
     - in
     - 1
     - 0 ingress (remote port is ``req_sport``), 1 egress (remote port is ``req_dport``)
   * - ``req_id``
     - in
     - 15
     - request ID, returned unchanged
   * - ``rsp_valid``
     - out
     - 1
     - response present for one cycle, no back-pressure
   * - ``rsp_action``
     - out
     - 4
     - action, where 15 means a parity error
   * - ``rsp_rule``
     - out
     - 13
     - {matched, partition[1:0], leaf address[7:0], rule number[1:0]}
   * - ``rsp_id``
     - out
     - 15
     - the request's ``req_id``
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 5.0 ns
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``
     - in
     - 1
     - ring word present
   * - ``ring_in_start``
     - in
     - 1
     - first word of a frame
   * - ``ring_in_data``
     - in
     - 32
     - ring word
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``
     - out
     - 1, 1, 32
     - the same, toward the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs, tied low in the RTL and connected when chains are inserted

``rsp_action``, ``rsp_rule`` and ``rsp_id`` are zero in every cycle in which
``rsp_valid`` is low. ``ring_out_start`` and ``ring_out_data`` are zero in
every ring cycle in which ``ring_out_valid`` is low.

Lookup
------

Key and dispatch
~~~~~~~~~~~~~~~~

The 48-bit key is ``{req_tag, req_addr}``. The remote port is ``req_sport``
when ``req_dir`` is 0 and ``req_dport`` when it is 1.

The range table has 16 entries. Entry ``i`` matches when it is valid, its
protocol equals ``req_proto`` or its protocol wildcard is set, and the remote
port lies in ``[port low, port high]``, both bounds included. Unlike a rule's
protocol wildcard (see Rule match), an entry's wildcard leaves the port compare
in place. The lowest matching entry gives the partition. When no entry matches, the default
partition register gives it.

.. list-table:: Range entry (write data bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - port low
   * - 31:16
     - port high
   * - 39:32
     - protocol
   * - 40
     - protocol wildcard
   * - 42:41
     - partition
   * - 43
     - valid
   * - 127:44
     - ignored

Trie walk
~~~~~~~~~

Each partition holds a trie of eight levels. Level 0 (the root) is one node in
registers. Levels 1 to 7 are tables of 256 nodes. The slot at level ``k`` is
the key's six bits ``key[47-6k : 42-6k]``, so the root uses ``key[47:42]`` and
level 7 uses ``key[5:0]``.

.. list-table:: Node (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - child bitmap
   * - 95:64
     - leaf bitmap, in which bit ``j`` covers slots ``2j`` and ``2j+1``
   * - 103:96
     - child base
   * - 111:104
     - leaf base
   * - 125:112
     - reserved, written as zero, covered by parity
   * - 126
     - even parity over bits 63:0
   * - 127
     - even parity over bits 125:64

A node passes its parity check when the XOR of bits 63:0 equals bit 126 and
the XOR of bits 125:64 equals bit 127.

At a level with slot ``s``:

- the child bit is bit ``s`` of the child bitmap, and the child address is
  the child base plus the number of set child-bitmap bits below bit ``s``,
  modulo 256;
- the leaf bit is bit ``s/2`` (``s[5:1]``) of the leaf bitmap, and the leaf
  address is the leaf base plus the number of set leaf-bitmap bits below bit
  ``s/2``, modulo 256.

The walk starts at the root and works down:

1. When the node fails its parity check, the walk ends with a parity error.
2. When the leaf bit is set, the leaf address becomes the current leaf hit,
   replacing any hit from a level above.
3. When the child bit is set at levels 0 to 6, the walk goes on at the child
   address in the next level. When it is set at level 7, the child address
   becomes the leaf hit (a level-7 child beats a level-7 leaf) and the walk
   ends.
4. When the child bit is clear, the walk ends.

Levels below the end of the walk are not read.

Rule match
~~~~~~~~~~

When the walk ends with a leaf hit at address ``L``, the leaf word at ``L`` is
read. It holds ``RULES_PER_LEAF`` rules (planned 4, allowed 2 to 4). Rules 0
and 1 are in leaf half 0 (bits 63:0 and 127:64), rules 2 and 3 in leaf half 1.
With two rules per leaf, as in the two-rule derivative, there is no leaf half
1. The rule number is then 0 or 1, so its bit 1 in ``rsp_rule`` reads 0. The
ring's status read gives the part's rules per leaf (see Parts and the
rules-per-leaf code).

.. list-table:: Rule (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - port low
   * - 31:16
     - port high
   * - 39:32
     - protocol
   * - 43:40
     - action
   * - 51:44
     - priority, higher wins
   * - 52
     - protocol wildcard
   * - 53
     - port select: 0 ``req_sport``, 1 ``req_dport``
   * - 54
     - applies to ingress (``req_dir`` 0)
   * - 55
     - applies to egress (``req_dir`` 1)
   * - 56
     - valid
   * - 62:57
     - reserved, written as zero, covered by parity
   * - 63
     - even parity over bits 62:0

Rule ``r`` matches when it is valid, its direction bit for ``req_dir`` is set,
and either its protocol wildcard is set or its protocol equals ``req_proto`` and
the selected port lies in ``[port low, port high]``. A rule with the protocol
wildcard set therefore matches whatever the request's ports are, and its port
low, port high and port select fields are not compared. Release 1.0 compared
the ports of a wildcard rule too, so that such a rule written with its port
fields at zero matched only requests whose selected port was 0. Among matching
rules the highest priority wins, and a tie goes to the lower rule number. Every rule of the word that
exists (``r < RULES_PER_LEAF``) is parity-checked, valid or not. A failed rule
gives a parity error.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outcome
     - ``rsp_action``
     - ``rsp_rule``
   * - a rule matched
     - the rule's action
     - {1, partition, L, r}
   * - leaf hit, no rule matched
     - the partition's default action
     - {0, partition, 0, 0}
   * - no leaf hit
     - the partition's default action
     - {0, partition, 0, 0}
   * - parity error at any level or in the rule word
     - 15
     - {0, partition, 0, 0}

``rsp_id`` is the request's ``req_id``. A request accepted at edge ``t`` has its
response sampled at edge ``t + 37`` (the output register loads at ``t + 36``),
in every partition, so responses leave in request order. There is no
back-pressure and no other delay.

Action 15 is reserved. A rule or default action written as 15 is returned as
15 and cannot be told apart from a parity error at the port.

Throughput
~~~~~~~~~~

``req_ready`` is a register ANDed with the inverted synchronized core reset.
Outside reset it is low only in write slots, exactly one cycle per write, so
the link takes one request every cycle less one cycle per write.

Configuration ring
------------------

Frames
~~~~~~

A frame is five consecutive ring words with ``ring_in_valid`` high. The first
word, the header, has ``ring_in_start`` high and the other four have it low.
Words 1 to 4 carry data bits 31:0, 63:32, 95:64 and 127:96.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - hop count
   * - 8
     - operation: 0 write, 1 read
   * - 10:9
     - status: 0 not taken, 1 accepted, 2 refused busy, 3 refused in reset
   * - 12:11
     - partition (write targets 0 to 10)
   * - 16:13
     - target
   * - 24:17
     - address
   * - 31:25
     - reserved, forwarded unchanged

.. list-table:: Write targets
   :header-rows: 1

   * - Target
     - Table
     - Address
     - Data
   * - 0
     - root node of the partition
     - ignored
     - node
   * - 1 to 7
     - level ``k`` node table of the partition
     - node index
     - node
   * - 8
     - leaf half 0 (rules 0 and 1) of the partition
     - leaf address
     - two rules
   * - 9
     - leaf half 1 (rules 2 and 3) of the partition, which changes nothing
       when ``RULES_PER_LEAF`` is 2
     - leaf address
     - two rules
   * - 10
     - default action of the partition
     - ignored
     - bits 3:0, the rest ignored
   * - 12
     - range table entry
     - bits 3:0
     - range entry
   * - 13
     - default partition
     - ignored
     - bits 1:0, the rest ignored
   * - 11, 14, 15
     - none (the write takes a slot, is acknowledged and changes nothing)
     -
     -

Forwarding
~~~~~~~~~~

The node forwards every word of a frame one ring cycle after it arrives. Each
header leaves with its hop count decremented by one, with 0 becoming 255,
whether the frame is taken or not. So a ring holds at most 255 nodes.

A frame whose hop count is 0 on arrival is taken. The node writes its status
into the header as it leaves:

- refused in reset (3), when the core is in reset as seen from the ring side;
- otherwise refused busy (2), for a write while an earlier write is not yet
  finished;
- otherwise accepted (1).

A frame that is not taken leaves with its status and data unchanged. A refused
frame is forwarded with its data unchanged and has no effect.

An accepted read leaves with its data words replaced by the status mirror:

.. list-table:: Read data
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - 0
     - write dropped by a core reset (sticky)
   * - 1
     - 1
     - core in reset, as seen from the ring side
   * - 1
     - 2
     - write busy as seen from the ring side: a write header sampled at the
       same ring edge would be refused busy, unless the core is seen in reset
   * - 1
     - 7:3
     - zero
   * - 1
     - 11:8
     - rules-per-leaf code: 0 four rules, 1 two rules, 2 three rules, 3 to 15
       reserved (see Parts and the rules-per-leaf code)
   * - 1
     - 31:12
     - zero
   * - 2
     - 8p+7 : 8p
     - parity errors counted in partition ``p``, saturating at 255
   * - 3, 4
     - 31:0
     - zero

The sticky drop bit is cleared as word 1 of an accepted read leaves, unless a new
drop is recorded in the same ring cycle. The counters are those of the core,
seen through synchronizers, so a count can lag the core by a few ring cycles.
Around a core reset, a read taken before the ring side sees the core in reset
returns the counts from before the reset, and a read taken once it no longer
does returns the counts made since the reset; no other value is returned
(see Core reset).

The rules-per-leaf code is a constant of the part. Like the rest of the mirror,
it is written into word 1 of every accepted read, and a read that is not taken
or is refused keeps its data. An accepted read that is cut short forwards the
words it received, each replaced by its word of the mirror as in a whole read.

Parts and the rules-per-leaf code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word 1, bits 11:8, of an accepted read gives the code of ``RULES_PER_LEAF`` of
the part's partitions: 0 for four rules, 1 for two and 2 for three. Every part
released before the field reads zero there. All of them but the derivative of
release 1.3 hold four rules per leaf, so 0 means four rules on every part in
use.

.. list-table:: Rules-per-leaf code by part and release
   :header-rows: 1

   * - Part
     - Release
     - Rules per leaf
     - Bits 11:8
     - Use
   * - ``feltre_sgc`` (1.125 GHz)
     - 1.0, 1.1, 1.6
     - 4
     - 0
     - in use
   * - ``feltre_sgc`` 1.25 GHz grade
     - 1.2, 1.6
     - 4
     - 0
     - in use
   * - two-rule derivative ``feltre_sgc_r2``
     - 1.3
     - 2
     - 0, which reads as four rules
     - withdrawn: its metal layers must not be used to build parts
   * - two-rule derivative ``feltre_sgc_r2`` with the metal-only change
       ``rule_count``; from 1.6 built with the code in its RTL
     - 1.4, 1.6
     - 2
     - 1
     - in use
   * - ``feltre_sgc`` (1.125 GHz), low-power revision ``feltre_sgc_lp``
     - 1.5, 1.6
     - 4
     - 0
     - in use

Parts built from release 1.6 on carry the write handshake and the clearing of
the parity error counters that Core reset describes. Parts of earlier releases
can, after a short core reset, report a write as dropped that they perform,
then lose the next write with no drop recorded, and show a wrong count for a
ring cycle.

No part with three rules per leaf has been built. Codes 3 to 15 are reserved,
and software treats a reserved code as a part that it does not know and loads
no leaves into it.

A taken write that arrives whole is handed to the core and performed. A frame
is cut short by a cycle with ``ring_in_valid`` low or by a new start before its
fifth word. The words already received are forwarded and the rest of the frame
is lost, so no whole frame leaves, and a cut write is not performed, leaves no
write in flight and is never reported as dropped. Words that
arrive outside a frame (before the first start after a ring reset, after a cut,
or after a frame's fifth word) are dropped and not forwarded.

Write ordering
~~~~~~~~~~~~~~

One write is in flight at a time. An accepted write is copied by the core,
which opens a write slot: ``req_ready`` is low for exactly one cycle, and the
empty request slot carries the write down the pipeline. Every lookup accepted
before the slot's edge sees the tables without the write. Every lookup accepted
after it sees the write. This holds for every target.

.. list-table:: Write points along the pipeline (edges after the slot's edge 0)
   :header-rows: 1

   * - Target
     - Written at
   * - range entry
     - edge 1
   * - default partition
     - edge 2
   * - root node
     - edge 6
   * - level ``k`` node
     - edge ``7 + 3(k-1)``
   * - leaf halves
     - edge 28
   * - default action
     - edge 31

The core acknowledges a write only after the slot has passed edge 31, so an
acknowledged write is done. A write frame that arrives while an earlier write
is not yet acknowledged, or while the core's acknowledge of it is still high,
is refused busy. A multi-word table change is not atomic, so software writes
children before the parent that points at them.

Parity errors
~~~~~~~~~~~~~

Each partition counts the lookups that ended with a parity error. The core
keeps one saturating 8-bit counter per partition, readable over the ring.

Resets
------

Both resets are asynchronous at the pin and pass a two-flop synchronizer in
their own clock domain. Every register inside has a synchronous reset or none.

Core reset
~~~~~~~~~~

Let ``e`` be the first edge that samples ``rst_n`` low and ``f`` the first edge
after it that samples ``rst_n`` high. The synchronized core reset is a register
that is set after edge ``e + 2`` and stays set for at least eight cycles,
whatever the length of the pin pulse. Synchronous resets of the top act from
edge ``e + 3``. A pin pulse of one cycle (``f = e + 1``) keeps the top in reset
at edges ``e + 3`` to ``e + 10``. The partitions see the reset through the
spine, three edges later than the top.

- ``req_ready`` is low as seen at edge ``e + 3`` and after, in every cycle of
  the reset, and stays low until every partition has left reset. It is high
  again by edge ``f + 16`` at the latest, or ``e + 17`` for a pulse shorter
  than eight cycles.
- A request accepted at edge ``e + 1`` or ``e + 2`` gets no response.
- Responses sampled at edge ``e + 3`` or before are given normally. Responses
  that would be sampled at edge ``e + 4`` or later, for lookups accepted before
  the reset, are never given.
- Cleared: pipeline valids, every root node, the range table (all entries
  invalid), the default partition (0), every default action (0), the parity
  error counters, the write staging register and the write slot.
- Kept: the contents of the node tables of levels 1 to 7 and of the leaf
  store.
- After the reset, every lookup returns action 0 with ``rsp_rule`` equal to
  ``{0, 0, 0, 0}`` until tables are written again, since the root nodes are
  empty.
- The core reports itself in reset to the ring side from edge ``e + 3``, or,
  while the ring side still acknowledges an earlier report that has ended,
  from the core edge after that acknowledge is seen low. Let ``r`` be the
  first ring edge after the core edge at which the report begins. The ring
  side sees the core in reset from ring edge ``r + 2`` (``r + 3`` where its
  first sample of the report resolves late): a frame whose header is sampled
  then is refused in reset (status 3), and word 1, bit 1, of a read reads 1.
- At the first ring edge, from ``r + 2`` on, at which its write request is
  low, the ring side acknowledges the report. Let ``a`` be the first core edge
  after that ring edge, and ``L`` the top's last edge in reset (``e + 10``, or
  ``f + 2`` for a pin pulse longer than eight cycles). From the later of
  ``a + 2`` and ``L + 1``, the core sets the parity error counters' Gray
  registers to the cleared counts, one bit an edge, in eight edges, and ends
  its report at the edge after them (``k + 8``, with ``k`` that later edge),
  unless a count moved meanwhile, when it takes eight edges more. Let ``s`` be
  the first ring edge after the report ends. The ring side sees the core in
  reset up to ring edge ``s + 1`` (``s + 2`` where its sample resolves late),
  and then lowers its acknowledge. Since ``r + 2`` comes after ``e + 14``,
  ``k`` is ``a + 2`` for any pulse of up to eight cycles, and the report ends
  less than ten nanoseconds after the acknowledge: the ring side sees the core
  in reset at four ring edges, ``r + 2`` to ``r + 5``, at five when its
  request was high at ``r + 2``, and at one more where a sample resolves
  late.
- A write not acknowledged by the core by ring edge ``r + 2`` is dropped, and
  so is a taken write whose fifth word arrives from ring edge ``r + 2`` up to
  ``s + 1`` (``s + 2`` where the ring side's sample resolves late). The ring side records each drop in its sticky bit. A dropped
  write to a node table of levels 1 to 7 or to the leaf store may or may not
  have reached its table before the reset. The outcome is free, and software
  writes it again.
- A dropped write is never carried out after the reset. The core takes no
  write from edge ``e + 3`` until it has seen the ring side's acknowledge fall
  after its report has ended, and the ring side raises no write request while
  it sees the core in reset, so that every request the core takes after the
  reset was made after the ring side stopped seeing the core in reset. A taken
  write whose fifth word arrives from ring edge ``s + 2`` on (``s + 3`` where
  the ring side's sample resolves late) is performed.
  A taken write whose frame is still arriving when a core reset begins is
  therefore either performed or dropped and recorded in the sticky bit, never
  both, and a write taken after the reset is performed.
- The parity error counters count from 0 again from edge ``e + 3``. Each
  counter's Gray register, which crosses to the ring side, changes at most
  one bit at any edge and keeps its value from before the reset until the
  core has seen the ring side's acknowledge, so that it changes to the
  cleared count only while the ring side sees the core in reset and refuses
  reads. A read that the ring side takes returns counts the core held: those
  from before the reset, or those made since it.

The first request offered when ``req_ready`` rises again is accepted at that
edge and looked up normally.

Ring reset
~~~~~~~~~~

Let ``e`` be the first ring edge that samples ``ring_rst_n`` low and ``f`` the
first ring edge after it that samples ``ring_rst_n`` high. The ring node and
the ring side of the write handshake are reset at ring edges ``e + 2`` to
``f + 1``. Ring reset is not stretched.

- Words sampled at ring edges ``e + 2`` to ``f + 1`` are dropped.
  ``ring_out_valid`` is low as seen at ring edge ``e + 3`` and after, until
  words sampled from edge ``f + 2`` on are forwarded.
- A frame in progress is cut. Words before the first start sampled at edge
  ``f + 2`` or later are dropped.
- The sticky drop bit is cleared.
- The core side finishes a write it has already copied. Lookups go on. A write
  whose fifth word was sampled before the reset is copied by the core within
  three core cycles, which is less than one ring cycle, so it is performed
  unless a core reset drops it.
- The ring side holds the core's busy indication as busy and its view of the
  core's reset report as in reset through the reset, and sees both through
  their synchronizers afresh afterwards. A header with hop count 0 sampled at
  ring edge ``f + 2`` or ``f + 3`` is therefore refused in reset (status 3),
  read or write. From edge ``f + 4`` on the ring side sees the core's own
  report, sampled from edge ``f + 2``: a frame is refused in reset while it
  sees the core in reset (section Core reset), and a write is refused
  busy for as long as the core still finishes a write it took before the
  reset. So the acknowledge of an old write can never complete a new one, and
  a read never samples the parity error counters' Gray registers while the
  core may be clearing them: every read taken after a ring reset returns
  counts the core held, 0 for each partition after power-up until lookups end
  with parity errors.
- The ring side's acknowledge of the core's reset report is low from ring
  edge ``e + 2``, and the ring side never acknowledges its view's reset
  value: the first edge at which it can raise the acknowledge again is
  ``f + 4``, on the report as sampled from edge ``f + 2`` (section Core
  reset). A report that is open at a ring reset, or begins during it, is
  therefore acknowledged again only once the ring side has seen it, and the
  core sets the counters' Gray registers to the cleared counts afresh, from
  bit 7, while it sees that acknowledge.

A frame whose header is sampled at ring edge ``f + 2`` is received and
forwarded normally.

Partition boundary
------------------

The partition ``sgc_partition`` is placed four times (``u_part0`` to
``u_part3``). It has no parameter override and no identity of its own. Every
input except ``clk``, ``scan_en`` and ``scan_in`` is captured by a port
register at its pin, and every output except ``scan_out`` comes from a port
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - partition reset, active low, from a spine register of the top
   * - ``req_valid``
     - in
     - 1
     - a lookup for this partition
   * - ``req_key``
     - in
     - 48
     - ``{req_tag, req_addr}``
   * - ``req_proto``, ``req_sport``, ``req_dport``, ``req_dir``, ``req_id``
     - in
     - 8, 16, 16, 1, 15
     - request payload, broadcast to all partitions
   * - ``wr_valid``
     - in
     - 1
     - write token for this partition, in the write slot
   * - ``wr_target``
     - in
     - 4
     - write target, 0 to 10 as on the ring
   * - ``wr_addr``
     - in
     - 8
     - write address
   * - ``wr_data``
     - in
     - 128
     - write data, held stable by the top from before the slot until the write
       is acknowledged
   * - ``rsp_valid``
     - out
     - 1
     - response of a lookup
   * - ``rsp_action``
     - out
     - 4
     - action
   * - ``rsp_rule``
     - out
     - 11
     - {matched, leaf address[7:0], rule number[1:0]}
   * - ``rsp_id``
     - out
     - 15
     - request ID
   * - ``parity_error``
     - out
     - 1
     - high with ``rsp_valid`` for a lookup that ended with a parity error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains; outputs tied low in the RTL

Counted from the request's edge 0 at the top, the partition's port registers
load at edge 5 and its output registers at edge 33. ``rsp_action``,
``rsp_rule`` and ``rsp_id`` keep old values while ``rsp_valid`` is low, so the
top ANDs them with ``rsp_valid``. The write token enters at edge 5 like a
request, and the partition's write-data register loads ``wr_data`` at that
edge. The partition's reset register is loaded from ``rst_n`` at every edge,
so a partition enters and leaves reset three edges after the top.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - write request
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer
   * - write target, partition, address, data
     - ``ring_clk``
     - ``clk``
     - held in ring-domain registers while the request is high, copied after
       the synchronized request
   * - write acknowledge
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer
   * - core busy
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer, reset to busy
   * - core in reset (the core's reset report)
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer, reset to in reset
   * - acknowledge of the core's reset report
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer, not reset by the core reset
   * - parity error counters
     - ``clk``
     - ``ring_clk``
     - Gray-coded counters whose registers change at most one bit at any edge,
       each bit through a two-flop synchronizer
