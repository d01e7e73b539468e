Shiyan-IPP interface
====================

Shiyan-IPP serves four router ports. Each port takes InfiniBand packets from its link layer as 256-bit beats,
looks up the 64-bit DGID subnet prefix of every GRH packet in a range table, rewrites DLID, SL and hop limit,
buffers the packet in one of four VL regions and sends it to the crossbar with a recomputed VCRC. Software
loads the range table through an AXI4-Lite slave. This document gives every port and register of the block
(``shiyan_ipp``) and of its port partition (``ipp_port``) in enough detail to verify them.

Conventions
-----------

Byte ``i`` of a beat is bits ``8i+7`` to ``8i`` of the data bus. Byte 0 of a packet is byte 0 of its first
beat. Multi-byte header fields are big-endian, as on the wire. A cycle is one ``core_clk`` period unless
``cfg_clk`` is named. All signals are active high unless their name ends in ``_n``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.0625 GHz. Clocks the four ports, the update engine and the master stores.
   * - ``cfg_clk``
     - in
     - 531.25 MHz, divided from ``core_clk`` by the chip's clock controller. Its rising edges follow every
       second rising edge of ``core_clk`` by 0 to 80 ps. Clocks the AXI4-Lite slave and its registers.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the core domain.
   * - ``cfg_rst_n``
     - in
     - Asynchronous, active low. Resets the cfg domain.

Each reset is taken through a two-stage synchronizer in its own domain, and every register is reset
synchronously from the synchronizer's output. The internal reset therefore starts two or three cycles of its
clock after the port falls and ends two or three cycles after it rises. The partitions take the core's
internal reset through one more register. Counted in rising edges of ``core_clk`` from the first edge after
``core_rst_n`` falls, ``xbrN_abort`` and ``crdN_init`` are 1 after the fourth edge. Counted from the first
edge after the pin rises, ``xbrN_abort`` is 0 after the fourth edge and ``crdN_init`` after the fifth. A pin
that changes too close to the first edge can be taken by the synchronizer one edge later, which adds one to
each of these counts.

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles (8 ``core_clk`` cycles). These lengths cover the synchronizer, the registered reset fanned
out to the partitions, and the handshake between the domains, which must see the other domain in reset for a
whole ``cfg_clk`` cycle. Either reset may be asserted at any time, alone or together with the other.

A reset of the core domain alone:

* empties the range table of all four ports and of the master copy. The root becomes empty, so every lookup
  returns the no-route result until the first insert commits, whatever the SRAMs hold;
* discards every packet in the ports' buffers and every update in flight. No credits are returned for the
  discarded packets; ``crdN_init`` replaces the link's credit count instead;
* holds ``xbrN_abort`` at 1 during the internal reset, and ``crdN_init`` at 1 from the start of the internal
  reset until the port is ready;
* clears the per-port counters and the status bits of the engine;
* makes the AXI4-Lite slave hold ``axi_awready``, ``axi_wready`` and ``axi_arready`` at 0, from at most one
  ``cfg_clk`` cycle after the core's internal reset starts until it has ended. A read that is
  waiting for a counter ends with SLVERR. A write already accepted completes its response, with SLVERR if it
  was a command, or a counter clear whose response had not yet been given.

A reset of the cfg domain alone:

* clears ``KEY_LO``, ``KEY_HI`` and ``RESULT`` and ends every AXI4-Lite transfer in flight without a response.
  The master must be reset with it.
* leaves the core domain running. An insert already handed to the engine completes, and its outcome stays in
  ``STATUS``, which is held in the core domain.

No port accepts a transfer while the logic behind it is in reset. Beats on ``lnkN`` are discarded while
``crdN_init`` is 1, and ``axi_*ready`` stay 0 while either domain is in reset.

Link-layer ingress (south edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``lnkN_valid``
     - in
     - 1
     - A beat is on ``lnkN_data``. There is no ready: the link sends only on credits it holds.
   * - ``lnkN_first``
     - in
     - 1
     - The beat is the first of a packet.
   * - ``lnkN_last``
     - in
     - 1
     - The beat is the last of a packet. A one-beat packet has both flags set.
   * - ``lnkN_data``
     - in
     - 256
     - The beat.

Packets are framed by ``lnkN_last``: the beat after a last beat starts a packet. ``lnkN_first`` is needed only
to find the first packet after a reset of the port. From the end of the internal reset the port discards beats
until one arrives with ``lnkN_first`` set, so a packet cut by the reset is never taken for a new one. Discarded
beats are counted. While the port is in step, ``lnkN_first`` is not checked. ``lnkN_valid`` may be 0 in any
cycle, inside a packet too.

The port reads these fields. The link layer delivers only the data VLs 0 to 3, and the port takes the VL from
the two low bits of the VL field.

.. list-table::
   :header-rows: 1

   * - field
     - position in the packet
   * - VL
     - byte 0, bits 7 to 4
   * - SL
     - byte 1, bits 7 to 4
   * - LNH
     - byte 1, bits 1 to 0. The value 3 means that a GRH follows the LRH; any other value means no GRH.
   * - DLID
     - bytes 2 and 3
   * - PktLen
     - byte 4, bits 2 to 0, and byte 5: the packet's length from the LRH through the ICRC in 4-byte words
   * - hop limit
     - byte 15 (byte 7 of the GRH)
   * - DGID subnet prefix
     - bytes 32 to 39, the first 8 bytes of the second beat. The lookup key is this field read as an unsigned
       64-bit number, byte 32 most significant.

A packet occupies ``4 * PktLen + 2`` bytes (the VCRC follows the ICRC), so it has ``ceil((4 * PktLen + 2) / 32)``
beats. The link MTU is at most 1024 bytes. A packet at that MTU with a BTH alone is 1090 bytes (35 beats), and
with the longest transport headers it stays within 1152 bytes, so every packet takes at most 18 credits. A GRH
packet has at least three beats.

Credit return (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``crdN_init``
     - out
     - 1
     - While 1, the link holds no credits and must not send. When it falls, the link holds 32 credits on each
       of VLs 0 to 3.
   * - ``crdN_valid``
     - out
     - 1
     - One credit of 64 bytes is returned on ``crdN_vl``.
   * - ``crdN_vl``
     - out
     - 2
     - The VL of the returned credit.

Each VL has a region of 64 beats in the port's input buffer, which is 32 credits of 64 bytes. The link
debits ``ceil(bytes / 64)`` credits for each packet it sends. The port returns one credit for every two beats
that it reads from the region, and the last one with the packet's last beat, so a packet of ``b`` beats
returns exactly ``ceil(b / 2)`` credits, the same number whether the packet is forwarded or dropped. A credit
is returned within three cycles of the beat read that frees it, and at most one credit is returned per cycle.

``crdN_init`` is 1 from the start of the port's internal reset and falls two cycles after it ends. Packets
held in the buffer at the reset return no credits.

A link that sends beats beyond the credits it holds on a VL overruns the region. The data of later packets on
that VL, and the credits returned on it, are then undefined until the next core reset. The port never waits for
that VL's beats, so other VLs keep every rule of section Crossbar egress, and other ports are not affected.

Crossbar egress (north edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``xbrN_valid``
     - out
     - 1
     - A beat is on ``xbrN_data``.
   * - ``xbrN_ready``
     - in
     - 1
     - The crossbar accepts the beat. A beat transfers in a cycle with both ``xbrN_valid`` and ``xbrN_ready``.
   * - ``xbrN_data``
     - out
     - 256
     - The beat.
   * - ``xbrN_last``
     - out
     - 1
     - The beat is the last of a packet.
   * - ``xbrN_abort``
     - out
     - 1
     - The crossbar must discard its open packet from this port. See below.

``xbrN_valid`` never waits for ``xbrN_ready``, and once raised it stays up with ``xbrN_data``, ``xbrN_last``
and ``xbrN_abort`` unchanged until the beat transfers. Packets leave one at a time, each whole before the
next starts, in the order of arrival within a VL. The port chooses among the VLs that have a packet to send
round-robin, a packet at a time, and sends back to back without idle cycles while packets are waiting and
their beats have arrived. The beats of a dropped packet and a pause of the link inside a packet leave idle
cycles on ``xbrN_valid``, inside a packet in the second case, but a dropped packet's beats read while the
crossbar stalls leave none.

A forwarded packet leaves as it arrived, with these changes:

* a GRH packet takes DLID (bytes 2 and 3) and SL (byte 1, bits 7 to 4) from its lookup result, and its hop
  limit (byte 15) is decremented by one;
* the VCRC (bytes ``4 * PktLen`` and ``4 * PktLen + 1``) is recomputed over bytes 0 to ``4 * PktLen - 1`` of
  the packet as it leaves;
* the bytes of the last beat after the VCRC are 0.

``xbrN_abort`` is 1 in every cycle of the port's internal reset, with ``xbrN_valid`` at 0: the crossbar then
discards any packet from the port that has not had its last beat. ``xbrN_abort`` is also 1 together with
``xbrN_valid`` and ``xbrN_last`` on the last beat of a packet whose number of beats disagrees with its PktLen.
Such a packet is sent as received, with the header changes but without a new VCRC, and the crossbar discards
it. In every other cycle ``xbrN_abort`` is 0.

The VCRC is the CRC-16 with polynomial 0x100B, taken LSB first. It can be computed one byte ``d`` at a time:
start with ``c = 0xFFFF``; for each byte, ``c = c ^ d``, then eight times ``c = (c >> 1) ^ (c & 1 ? 0xD008 : 0)``.
The VCRC is ``~c``, sent low byte first (byte ``4 * PktLen`` holds bits 7 to 0).

Cut-through
~~~~~~~~~~~

A packet is read from the buffer while it is still arriving. Its descriptor enters its VL queue 9 cycles after
its second beat was on ``lnkN_data`` (10 cycles after its first beat; a one-beat packet is handled as if a
second beat had followed at once). With the crossbar ready and no packet waiting ahead of it, its first beat is
on ``xbrN_data`` 3 cycles later, so 13 cycles after its first beat arrived. The read never passes the write:
if the link pauses inside a packet, the egress waits for the missing beat.

Packets that are dropped
~~~~~~~~~~~~~~~~~~~~~~~~

The port drops, counts and returns the credits of:

#. a GRH packet of one or two beats (short GRH), which issues no lookup;
#. a GRH packet of three or more beats with hop limit 0 or 1, which issues no lookup;
#. a GRH packet whose lookup result has bit 31 at 0 (no route).

The first reason that applies is counted. A dropped packet keeps its place in its VL queue, and its beats are
read at one a cycle without leaving the port, so credits return in order. Packets without a GRH are never
dropped and issue no lookup.

Update chain (partition only)
-----------------------------

The top writes the four ports' range tables through a chain. ``u_port3`` takes the chain from the top on its
east edge, and each partition passes it on registered from its west edge to the east edge of the next
partition down.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``upd_in_valid``, ``upd_out_valid``
     - in, out
     - 1
     - A message is on the chain.
   * - ``upd_in_op``, ``upd_out_op``
     - in, out
     - 2
     - 0 node write, 1 root write, 2 result write, 3 counter read.
   * - ``upd_in_addr``, ``upd_out_addr``
     - in, out
     - 9
     - Node slot (bits 6 to 0), result entry (bits 8 to 0), or for a counter read the distance in
       partitions (bits 4 to 3), the counter number (bits 2 to 0) and, from release 1.2, the counter clear
       bits (bits 8 to 5).
   * - ``upd_in_data``, ``upd_out_data``
     - in, out
     - 512
     - A node word, or a result word in bits 31 to 0.

Every message is forwarded on ``upd_out`` one cycle after it arrives on ``upd_in``, except a counter read
whose distance is 0, which is answered on the status chain and not forwarded. Other counter reads are
forwarded with the distance reduced by one. The top sends at most one message every four cycles.

From release 1.2 a counter read also carries clear bits in address bits 8 to 5. A partition that receives a
counter read with distance d and bit 5 + d at 1 clears its eight counters in the next cycle; the message is
forwarded or answered as before, and the answer carries the counter's value from before the clear. The top
sends a clear as a read of counter 0 at distance 3 with bit 5 + p set for each port p to clear, so the message
passes every partition and the last one answers it; a plain counter read has these bits at 0.

A partition applies the writes in the order they arrive, each in the first cycle in which its memory is free
of lookup reads: a node write in a cycle with no node-bank read, a root write in a cycle with no node-bank
read, and a result write in a cycle with no result-table read. A write waits at most two cycles. Reads for
lookups are never delayed by writes.

Status chain (partition only)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``sts_in_valid``, ``sts_out_valid``
     - in, out
     - 1
     - An answer is on the chain.
   * - ``sts_in_data``, ``sts_out_data``
     - in, out
     - 32
     - The value of the counter that was read.

The status chain runs the other way, from ``u_port0``'s west edge (tied to 0 at the top) to ``u_port3``'s
east edge, registered in each partition. A partition puts its answer on ``sts_out`` one cycle after the read
arrives, and otherwise forwards ``sts_in`` one cycle later. Only one read is in flight at a time, so answers
never meet.

Range table
-----------

Each port holds the same table: a sorted set of up to ``(K + 1)^3 - 1`` endpoints (511 at K = 7), each a
64-bit key with a 32-bit result. The result of a lookup of key ``x`` is that of the largest endpoint that is
less than or equal to ``x``. With no such endpoint, and in an empty table, the result is the no-route result
0. Bits 15 to 0 of a result are the new DLID and bits 19 to 16 the new SL. Bit 31 set means a route; a result
with bit 31 at 0 drops the packet. The other bits are reserved and written as 0.

Tree format
~~~~~~~~~~~

The table is a three-level B-tree whose nodes hold up to K sorted keys. The root is held in flops, and levels
1 and 2 are in a node bank of 128 slots of 512 bits: leaves in slots 0 to 63, level-1 nodes in slots 64 to
127. Lane ``i`` of a node word is bits ``64i+63`` to ``64i``. Lanes 0 to K-1 hold the keys in ascending order,
and lane 7 holds the control field. Only the first ``count`` keys are valid.

.. list-table::
   :header-rows: 1

   * - control bits
     - root
     - level 1
     - leaf
   * - 2 to 0
     - key count
     - key count
     - key count
   * - ``7g+9`` to ``7g+3``, gap ``g`` = 0 to 7
     - level-1 slot (64 to 127)
     - leaf slot (0 to 63)
     - result entry in the leaf's block (0 to 7)
   * - 63
     - tree valid
     - 0
     - 0

The gap of key ``x`` in a node is the number of valid keys less than or equal to ``x``. In the root and in
level 1 it selects the child; in a leaf it selects the result entry. Leaf slot ``s`` owns result entries
``8s`` to ``8s+7`` of the 512-entry result table. While the root's tree-valid bit is 0 every lookup returns
the no-route result without reading the bank.

Every key of the tree is an endpoint, internal keys included. The result of an internal key is held in gap 0
of the leftmost leaf of its right subtree.

Lookup pipeline
~~~~~~~~~~~~~~~

Counted from the cycle in which the beat carrying the DGID is on ``lnkN_data``: 0 ingress register, 1 root
compare, 2 level-1 read, 3 level-1 compare, 4 leaf read, 5 leaf compare, 6 result read, 7 rewrite, 8 queue
write. Lookups start at least three cycles apart, so the bank reads (cycles 2 and 4) of two lookups never
meet, and at full rate one bank cycle in three and two result-table cycles in three are free for writes.

Update protocol
~~~~~~~~~~~~~~~

The top's update engine inserts endpoints into its master copy and sends the changes down the chain. An insert
is carried out in steps, each of which is sent whole before the next starts: a write into a leaf with room, a
split, a rotation or a spill. Every lookup returns the result of the old or of the new table
for its own key, never a mix. A rotation keeps the set of endpoints, so a lookup that meets one returns the
unchanged result. The messages of every step follow three rules:

#. First the step writes what no lookup can reach: a result into a free entry, and for a split the new node
   and its results into free slots.
#. It then makes the change visible. A split writes top-down: root, then level 1, then leaf. A rotation and a
   spill write the receiving leaf first, then the node that holds the separator, then the giving leaf. Every
   message follows the one before it by at least four cycles on the chain.
#. A result write into an entry that a lookup could reach before the step (an entry that the step or the
   step before it released, or the old leaf's gap-0 entry in a split to the left) depends on a commit. The
   commit is the last node or root write sent before the result write whose old version still leads to that
   entry, and the result write is sent no earlier than six cycles after it. In a split the commit is the
   last of its root and level-1 writes, not the root write alone. When L and P split and the keys that L
   gives up stay under the slot of P, a lookup of one of them that compared the new root can still read the
   old P and the old L. After a rotation or a spill the commit is the giver's write. The engine sends every
   result write at least six cycles after the node or root write before it, which meets the rule in every
   case.

A lookup reads level 1 one cycle after its root compare and the leaf two cycles after level 1, and a
partition applies writes in order. In a split, a lookup that passed the old parent therefore reads the old
child. In a rotation the receiver gains keys only in a range that the old separator still sends elsewhere,
and the giver loses keys only in a range that the new separator already sends elsewhere, so a lookup that
passed the old separator reads the giver before its write lands.

The root write is the one that sets both bounds. Like every write it waits at most two cycles for a cycle
without a bank read, and it lands at the earliest one cycle after it arrives on ``upd_in``. A lookup whose
root compare falls in the cycle in which the root write lands still takes the old root. Such a lookup exists
only when the write waited one cycle or none, because a wait of two cycles is made by the bank reads of two
lookups three cycles apart, and the next lookup compares only after the write has landed. When the root write
has waited one cycle, that lookup reads the giving leaf five cycles and its result seven cycles after the root
write arrived. A giver's write sent four cycles after the root write, or a dependent result write sent six
cycles after it, can land at the earliest in the cycle of that read, and so waits behind it. Sent three or
five cycles after the root write, it could land first. The chain model and the pipeline model (Shiyan-IPP protocol models) show
both bounds.

Splits
^^^^^^

A full node splits in one of three ways. When the new key is above every key of the node, the node stays, the
new key goes up as separator, and a new node to its right starts with no keys and one gap. When the new key is
below every key of the node, the node stays, the new key goes up as separator, and a new node to its left
starts with no keys and one gap. The old node's gap 0 result then becomes the new key's result, and the new
node's gap takes the old one. Otherwise the K + 1 keys split evenly: the lower ``floor(K/2)`` stay, the next
goes up, and the rest move to a new node to the right. Leaves and level-1 nodes take the lowest free slot.
Slots are freed only by a core reset.

Rotations
^^^^^^^^^

Leaves are ordered by their keys, from the first child of the root's first level-1 node to the last child of
its last one. Two adjacent leaves have one separator, the key between them in their lowest common ancestor.
It is held in their level-1 node when both are its children, and in the root when one is the last child of a
level-1 node and the other the first child of the next. Adjacent level-1 nodes are separated by a root key. In
the table below, S is a result write, N a node write and R a root write, in the order they are sent, and the
separator write is R when the separator is a root key. A node has room when it holds fewer than K keys. A
receiver always has room, so its block has a free entry.

.. list-table::
   :header-rows: 1

   * - step
     - messages
   * - leaf rotation to the right: leaf A gives its largest key a to its right neighbour B through the
       separator s
     - S: the result of a into a free entry e of B's block. N: B with the keys s, b0, b1 and so on, gap 0 to
       e, gap 1 to B's old gap-0 entry (the result of s) and the later gaps as before. N or R: s replaced by
       a. N: A without a, which releases the entry of A's last gap.
   * - leaf rotation to the left: leaf B gives its smallest key b0 to its left neighbour A through the
       separator s
     - S: the result of s, copied from B's gap-0 entry, into a free entry e of A's block. N: A with s added as
       its largest key and its new last gap to e. N or R: s replaced by b0. N: B without b0, gap 0 to B's old
       gap-1 entry (the result of b0) and the later gaps as before, which releases B's old gap-0 entry.
   * - insert by rotation: the new key x is above every key of the full leaf L, and its right neighbour R
       has room
     - S: the result of x into a free entry e of R's block. N: R with the keys s, r0, r1 and so on, gap 0 to
       e and gap 1 to R's old gap-0 entry. N or R: s replaced by x. L is not written.
   * - spill to the right: the level-1 node Q has room and lies left of P, and its last child Y gives its
       largest key y to a new leaf E on Y's right
     - S: the result of y, copied from the entry of Y's last gap, into entry 0 of E's block. N: E with no keys
       and gap 0 to that entry. N: Q with y added as its largest key and E as its last child. N: Y without y,
       which releases the entry of Y's last gap.
   * - spill to the left: Q has room and lies right of P, and its child 0 Y gives its smallest key y0 to a
       new leaf E on Y's left
     - S: the result in Y's gap-0 entry (that of the key left of Y) copied into entry 0 of E's block. N: E
       with no keys and gap 0 to that entry. N: Q with y0 added as its key 0, child 0 E and child 1 Y. N: Y
       without y0, gap 0 to Y's old gap-1 entry (the result of y0), which releases Y's old gap-0 entry.

A spill takes the lowest free leaf slot. It happens only while every leaf is full and some level-1 node has
room, so fewer than ``(K + 1)^2`` leaves are in use and a slot is free.

Insert policy
^^^^^^^^^^^^^

An insert of a key that is already an endpoint writes its new result into the endpoint's entry and nothing
else. An insert into an empty table, which is the state after a core reset, sends S: the no-route result into
entry 0 of leaf slot 0, S: the result of x into entry 1, N: leaf 0 with x, gap 0 to entry 0 and gap 1 to
entry 1, N: level-1 slot 64 with no keys and child 0 leaf 0, and R: the root with no keys, child 0 slot 64
and tree valid set. The no-route write is required because a core reset does not clear the result table,
which may still hold a route of the table before the reset, or a random word after power-up, and gap 0 of
leaf 0 answers every key below x in all four ports.

For any other key x, let L be the leaf that x searches to and P its level-1 node. Distances are counted in
leaves, or in level-1 nodes, along the key order. The engine takes the first rule that applies, and after a
step that has not placed x it searches again from the root. It may instead follow the room from one rotation
of rule 6 to the next, which gives the same steps:

#. L has room: x is written into L (a result write, then the leaf).
#. L's right neighbour has room: when x is above every key of L, x is inserted by rotation. Otherwise L
   gives its largest key to the right neighbour.
#. L's left neighbour has room: L gives its smallest key to the left neighbour.
#. P has room: L splits, and its separator goes into P.
#. The root has room: L and P split, and P's separator goes into the root.
#. Some leaf has room: of these, N is the nearest to L, the right one of two at the same distance. N's
   neighbour on L's side gives one key to N by a leaf rotation.
#. Some level-1 node has room: of these, Q is the nearest to P, the right one of two at the same distance.
   Q's child nearest to P spills its edge key into a new leaf, which then has room for rule 6.
#. Every node is full: the table holds ``(K + 1)^3 - 1`` endpoints, and the insert is refused with nothing
   written.

An insert is therefore refused only when the table is full, whatever the order of the keys. Ascending and
descending loads never rotate, because each new key lands in the last or the first leaf and the leaf next to
it is full. One insert sends at most ``4(K + 1)^2 - 1`` chain messages (255 at K = 7, for example 63 leaf
rotations and an insert by rotation), and the Shiyan-IPP specification, section Range table and updates,
derives its longest time.

AXI4-Lite slave (east edge)
---------------------------

The slave follows AXI4-Lite with 32-bit data and 12-bit addresses on ``cfg_clk``: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. It takes one write and one read
at a time, accepts the address and data of a write in either order or together, and answers OKAY (0) or
SLVERR (2). Bits 1 and 0 of an address are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``KEY_LO``
     - RW
     - Bits 31 to 0 of the key of the next command.
   * - 0x004
     - ``KEY_HI``
     - RW
     - Bits 63 to 32 of the key.
   * - 0x008
     - ``RESULT``
     - RW
     - The result of the next command.
   * - 0x00C
     - ``COMMAND``
     - W
     - Writing 1 to bit 0 starts an insert of (``KEY``, ``RESULT``). Reads as 0.
   * - 0x010
     - ``STATUS``
     - R
     - Bit 0 busy, bit 1 the last insert was refused, bit 2 the last insert updated an existing endpoint, bits
       24 to 16 the number of endpoints held. While busy, bits 2 to 1 and 24 to 16 keep their values from
       before the insert, and they change when busy falls. Other bits read as 0.
   * - 0x014
     - ``CAPACITY``
     - R
     - Bits 15 to 0 the capacity ``(K + 1)^3 - 1``, bits 19 to 16 K. Other bits read as 0.
   * - 0x018
     - ``COUNTER_CLEAR``
     - W
     - Writing 1 to bit p (0 to 3) clears the eight counters of port p; a bit at 0 leaves its port alone. Bits
       31 to 4 are reserved and written as 0. Reads as 0. Added in release 1.2.
   * - 0x100 + 0x20 p + 4 c
     - ``COUNTER`` p, c
     - R
     - Counter c (0 to 7) of port p (0 to 3).

Writes honour ``axi_wstrb`` byte by byte. A write to ``COMMAND`` while ``STATUS`` shows busy is ignored and
answered SLVERR, whatever its data and strobes. So is a write to a read-only or unmapped address, and a read of
an unmapped address returns 0 with SLVERR. ``KEY_LO``, ``KEY_HI`` and ``RESULT`` may be written while busy,
because the engine takes its own copy when the command starts. A ``STATUS`` read accepted in a later
``cfg_clk`` cycle than the write to ``COMMAND`` shows busy from then until the insert is complete, and a read
accepted in the same cycle as the write shows the state from before the write. The write is answered only
once the engine has taken the command, so a ``STATUS`` read issued after the write response sees busy or the
outcome. A write to ``COMMAND`` with bit 0 at 0, or without byte 0 in its strobes, does nothing and is
answered OKAY while ``STATUS`` shows idle. A read and a write of the same register that are accepted in the
same cycle return the old value.

An insert of a key that is already an endpoint replaces its result (bit 2 of ``STATUS``). An insert into a
full table is refused (bit 1) and changes nothing. Inserts are carried out one at a time. Busy falls once the
insert's last message has left the top, and all four ports have applied it within 16 ``core_clk`` cycles
after that. An insert that rotates keys can keep busy at 1 for up to 4,000 ``core_clk`` cycles (3.8 us at
K = 7), and no insert keeps it longer.

A counter read sends a request down the update chain and waits for the answer on the status chain, which takes
fewer than 32 ``core_clk`` cycles when no counter clear is ahead of it (section Counter clears). The value is the counter's value in the cycle the request reaches the
port. A counter read issued during an insert is served between the insert's chain messages. It takes the
chain for four cycles, ahead of an engine message that is ready in the same cycle, so it delays at most one
message by at most four cycles, and the bound on busy above includes such delays.

Counter clears
~~~~~~~~~~~~~~

``COUNTER_CLEAR`` was added in release 1.2; release 1.1 has no register at 0x018, and a write there is
answered SLVERR. Its strobes and reads follow the rules of ``COMMAND``: bits 3 to 0 are taken only when byte 0
is in ``axi_wstrb``, bits 31 to 4 are ignored whatever their value, and a read returns 0 with OKAY. Unlike a
command, a clear is accepted while ``STATUS``
shows busy, and it changes neither busy nor the outcome bits.

* A write with bits 3 to 0 all at 0, or without byte 0 in its strobes, does nothing and is answered OKAY, also
  while ``STATUS`` shows busy, or SLVERR while the core is in reset, with ``axi_bvalid`` rising two
  ``cfg_clk`` cycles after the cycle in which the later of its address and data was accepted.
* Otherwise the clear travels down the update chain as one message and the write is answered OKAY only once
  every port named in it has applied the clear, so no port applies it after the response. The response comes
  fewer than 64 ``core_clk`` cycles after the address and data have both been accepted, plus the time of a
  counter read already in flight. While the clear is waiting for its response the slave takes no other write
  (``axi_awready`` and ``axi_wready`` stay 0). While the clear's request is out on the chain the slave starts
  no read, as during a counter read; a read of another register accepted then is answered after the clear's
  request ends, and a counter read held behind a clear takes the clear's time on top of its own.
* A port applies a clear in one ``core_clk`` cycle. An event of one of its counters in that same cycle is not
  counted; events in every later cycle are. A counter of a port that was not named keeps counting.
* A counter read issued after the write response sees the counter counted from 0 since the clear: the events
  of that port in the cycles after the clear up to the cycle in which the read reaches the port.
* Counter reads and clears share one request path and are served one at a time, so a clear and a counter read
  are never in flight together. The slave starts a counter read in the ``cfg_clk`` cycle after its address is
  accepted (or after the previous read's response is taken, if that is later), and a clear in the cycle after
  its address and data have both been accepted. A read's request goes to the chain at the end of the cycle in
  which it starts, and a clear's one ``cfg_clk`` cycle later, so a clear taken by an idle slave reaches a port
  two ``core_clk`` cycles later than a read of that port taken in the same cycle would. When both would start in the same
  cycle, or a counter read is already in flight, the read goes first and returns the value before the clear; a counter read that would
  start while the clear is waiting is held until the clear's response has been given, and then returns the
  value after the clear.
* A core reset clears every counter. A clear whose response has not been given when the core's internal reset
  starts is answered SLVERR, unless the chain's answer to it had already reached the slave, in which case every
  named port applied it and the write is answered OKAY. The counters are 0 after the reset whatever became of
  the clear.
* A cfg reset ends the write without a response. The clear is then applied to every port named in it if its
  message had left the top, and to none of them otherwise; a counter read after the reset shows which.
* Like a counter read, a clear issued during an insert is served between the insert's chain messages. It
  takes the chain for four cycles, ahead of an engine message that is ready in the same cycle, and delays at
  most one message by at most four cycles; the bound on busy above includes clears and counter reads together.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - 0
     - packets received (at their first beat)
   * - 1
     - packets sent whole to the crossbar (last beat accepted, without abort)
   * - 2
     - lookups issued
   * - 3
     - GRH packets dropped for hop limit 0 or 1
   * - 4
     - GRH packets dropped for ending in their first or second beat
   * - 5
     - packets dropped for no route
   * - 6
     - packets sent with a length error (aborted)
   * - 7
     - beats discarded while ``crdN_init`` is 1 or while out of step after a reset

Counters are 32 bits wide and wrap. They are cleared by a core reset and, from release 1.2, by
``COUNTER_CLEAR``. Counter 0 counts at a packet's
first beat and counter 2 when its lookup starts. Counters 3 to 5 count when the dropped packet's read-through
starts at the egress, and counters 1 and 6 when its last beat transfers, so a read can see a packet in
counter 0 before it appears in any of these.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - Shift. Also enables every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Test, top only. Resets come straight from ``core_rst_n`` and ``cfg_rst_n``, around the synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 (top), 8 (partition)
     - Chain inputs and outputs. At the top, chains 0 to 31 are those of ``u_port0`` to ``u_port3``, eight each,
       and chains 32 to 35 the top's own.

In functional use ``scan_en`` and ``test_mode`` are 0. In the RTL each ``scan_out`` bit equals its ``scan_in``
bit; the chains are stitched into the netlist after placement.

Partition ports
---------------

``ipp_port`` has ``core_clk``, a synchronous active-low reset ``rst_n`` registered at the top, the link,
credit and crossbar ports of one port without the port number (``lnk_data``, ``crd_init``, ``xbr_ready``), the
update and status chains above, and ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The partition has no
``test_mode`` pin, because the reset bypass at the top already acts on the ``rst_n`` that it receives and no cell
inside would read it.
