Shiyan-IPP design review
========================

The plan was reviewed against the customer's requirements before design work started. Concrete cases were
worked through it step by step: ordinary traffic and updates, limits, errors and resets, and the budgets for
area, pins, timing, clocks and power. Each fault below was shown by a failing case. The specification and the
Shiyan-IPP interface carry the fixes. The last column names the testbench run, protocol model, assertion or
flow run that covers the case. Results are recorded in runs/ and in the sign-off reports.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Lookups starting in cycles 0, 3 and 6 read the node bank in cycles 2, 4, 5, 7, 8 and so on, which
       leaves cycles 3, 6 and 9 free. The result reads fall in cycles 6, 9 and 12, the same cycles, so a
       result write placed in a free bank cycle meets a read on the single-port result SRAM.
     - high
     - Node and root writes use cycles with no node-bank read. Result writes use cycles with no result read,
       two in three at the full rate. No macro sees a read and a write in one cycle.
     - pipeline model, assertion in each macro wrapper, workload run
   * - DR-2
     - If the new key always went to the new node, an ascending fill at K = 7 would leave each finished node
       with six keys and stop at 399 of 511 endpoints (78%), when the root must split.
     - high
     - When the new key is above all keys of a full node, the node stays as it is, the key goes up and the
       new node on the right starts empty. An ascending fill then reaches 511, 342 and 215 endpoints at K =
       7, 6 and 5.
     - workload run (``capacity_pct``), reference-model fill at K = 5, 6 and 7 in the inserts run
   * - DR-3
     - A leaf holds 10 and 20 to 70 and uses all eight result entries. Inserting 15 keeps 15 in the old leaf,
       which has no free entry for its result. Writing it over a live entry gives a lookup of 55 a result
       from neither the old nor the new tree.
     - high
     - The parent is committed first, the result is written into an entry released by the keys that moved,
       no earlier than six cycles after the commit, and the old leaf is rewritten last.
     - inserts run (a K = 7 split with lookups of every interval in flight), pipeline model
   * - DR-4
     - After a core reset alone with 511 endpoints loaded, the root flops are empty but the SRAMs keep the
       old tree, so gap 0 sends all keys to the old level-1 slot 64 and about 7 keys in 8 are misrouted. At
       power-up the SRAMs hold random words.
     - high
     - A root whose tree-valid bit is 0 returns the no-route result without reading the bank. The first
       insert writes a level-1 node and a leaf before it commits the root.
     - core_reset run (full tree, then inserts and lookups), both_resets run from a random start state
   * - DR-5
     - During a core reset the link keeps sending on the credits it holds, and the credits of the buffered
       packets never come back, so a VL runs short for good. An AXI read waiting for a counter never ends.
     - medium
     - ``crd_init`` is 1 during the reset and until the port is ready, after which the link holds 32 credits
       per VL. The AXI4-Lite slave holds its ready signals at 0 during a core reset and ends a waiting read
       with SLVERR.
     - core_reset run, cfg_reset run
   * - DR-6
     - A tree filled before the packet stream starts is full during the steady window, so each later insert
       is refused and no split ever meets full-rate lookups.
     - medium
     - The fill runs inside the steady window. The ``inserts`` figure counts inserts, splits included, and
       not result updates.
     - workload run (``inserts``, ``capacity_pct``)
   * - DR-7
     - One-beat packets on one VL each take a 64-byte credit but free half a block. Returning credits by
       drained bytes loses half a credit per packet and stops the VL after 64 packets.
     - medium
     - A packet returns exactly as many credits as the link debited for it. The current rule is one credit
       for every two beats read, the last with the last beat, which gives that number (DR-15).
     - credits run (one-beat packets over many region sizes, with a credit-balance check)
   * - DR-8
     - A GRH packet at a 2048-byte MTU is 2114 bytes and needs 34 credits, but a VL region advertises 32, so
       it can never be sent.
     - medium
     - The link MTU is at most 1024 bytes (35 beats, 18 credits), and the integration notes say so.
     - packets run (maximum-size packets on each VL)
   * - DR-9
     - A malformed two-beat GRH packet followed at once by another GRH packet starts two lookups two cycles
       apart, and their bank reads meet in one cycle.
     - medium
     - A GRH packet whose second beat is its last issues no lookup and is dropped and counted.
     - drops run
   * - DR-10
     - A hop limit of 0 is decremented to 255, and a packet with hop limit 1 leaves with 0.
     - medium
     - Packets with hop limit 0 or 1 are dropped and counted, and their credits are returned.
     - drops run
   * - DR-11
     - The flops alone (ingress, root, chain, a four-entry write queue, egress, full VL queues) and about five
       hold buffers on each of 1,308 macro inputs come to 15,500 cells and 3,650 um2 before any logic, more
       than the partition had room for at 52%.
     - high
     - One holding register for the chain. Rewrite entries only for GRH packets, with the packet's extent
       taken from the buffer. The outline is sized from the first synthesis, and the hold cells at macro
       inputs are part of the area budget.
     - first synthesis count and placed utilization, recorded in runs/
   * - DR-12
     - A top share of 2.0% of the IR limit left no margin for a grid fed only at the bump sites on this kit,
       and an M7 strap of legal width always covers a reserved crossbar track.
     - medium
     - The limit is shared as 0.5% in the partition and 2.5% at the top. M7 carries only minimum-width via
       landings and signals on the free tracks. The grid is fed on the straps under the bumps at a pitch of
       50 um or less.
     - IR at the first floorplan and at each sign-off, M7 track check
   * - DR-13
     - The three-cycle spacing of visible writes did not hold (lookups starting in 0, 3 and 7 let two writes
       land in cycles 6 and 8), and the four-entry write queue never held more than one write.
     - medium
     - The rules that hold are stated: visible writes of one insert top-down and four cycles apart on the
       chain, an entry released by a commit reused no earlier than six cycles later, at most one message
       every four cycles, a write delayed at most two cycles. One holding register replaces the queue.
     - chain model, pipeline model, assertion in the update port
   * - DR-14
     - The plan gave no phase window between the two clock pins. A divider flop makes ``cfg_clk`` arrive
       tens of picoseconds after ``core_clk``, so a short core-to-cfg path fails hold at the fast corner while
       a sign-off with both clocks in phase passes it.
     - medium
     - ``cfg_clk`` gets a source latency of 0 to 80 ps against ``core_clk`` in the SDC, each crossing is
       timed at both ends of the window, and the integration notes give the window.
     - sign-off timing in both modes at both corners, with the window

Second reading
--------------

A second reading of the plan against the requirements, after the interface was written, found the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-15
     - One VL carrying 1024-byte payloads reached only about 207 Gb/s, because a packet's credits came back
       only after its last beat was read, 46 cycles after its first beat arrived.
     - high
     - The egress reads a packet while it arrives (cut-through) and returns one credit for every two beats
       read, so the next packet can start as soon as the previous one ends.
     - credits run (``FIGURE one_vl_gbps``)
   * - DR-16
     - Two-beat GRH packets take one credit each, so up to 32 could wait on one VL, but only 16 rewrite
       entries exist.
     - high
     - The drop decision is kept in the 32 packet entries. GRH packets of one or two beats get no rewrite
       entry, and the 16 entries serve GRH packets of three or more beats, which take at least two credits.
     - backpressure run (30 short packets behind a stalled one)
   * - DR-17
     - Packet lengths came from PktLen, so a truncated packet put the VL's read pointer out of step with the
       data and each later packet on that VL was read wrongly.
     - high
     - Each beat carries an end-of-packet flag, which gives the packet's end, the next start and the
       credits. A packet whose length disagrees with its PktLen is sent with ``xbr_abort`` on its last beat
       and counted.
     - packets run
   * - DR-18
     - Descending loads were refused at about 217 endpoints, and at 147 where three keys were left in each
       upper node, because a key below all keys of a full node was split like any other.
     - medium
     - A descending load now fills the tree by the mirror split, with the new empty node on the left.
       Ascending and descending loads both reach 215, 342 and 511 endpoints at K = 5, 6 and 7 in the
       reference model, and 511 in the inserts and workload runs. Random orders can still be refused before
       the tree is full, because there is no rebalancing: at K = 7 the reference model's random load was first
       refused at 259 endpoints and held 455 after 2,044 attempts, and the RTL's random load in the inserts
       run was first refused at 194. This remains open as a known weakness.
     - inserts run
   * - DR-19
     - The top's IR analysis carried no current for the four partitions, so its drop left out most of the
       block's power.
     - medium
     - The top's sign-off takes each partition's power from the partition's own sign-off run on the
       workload (116 mW, 104 mW of it in its 18 SRAMs) and draws it at the partition's supply pins, so the
       top's drop carries the whole block (479 mW in the first run of the top).
     - IR in the sign-off of the top
   * - DR-20
     - A core reset in the middle of a packet left the link and the crossbar without a packet boundary, so
       the tail of the cut packet could be taken for a new packet on one side or joined to the next on the
       other.
     - high
     - After the reset the port discards beats until ``lnk_first`` marks a packet start, and ``xbr_abort``
       tells the crossbar to discard the packet that the reset cut off.
     - core_reset run
