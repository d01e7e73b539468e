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
       Ascending and descending loads both reach 215, 342 and 511 endpoints at K = 5, 6 and 7. Random orders
       were still refused early, at 194 endpoints in the RTL's random load, because nothing moved keys
       between nodes. The update engine now rotates keys into a neighbouring leaf and spills a leaf under a
       level-1 node with room before it refuses (55ed6b4), and the insert policy of the specification follows
       it (786dc8f), so an insert is refused only when the table holds (K + 1)\ :sup:`3` - 1 endpoints,
       whatever the order. At K = 7 the RTL's random loads reach 511 endpoints and then refuse the 512th
       insert: 80,530 cycles for seed 1 in the inserts run, 155,848 and 68,356 cycles for seeds 2 and 3 in
       the fill run, and the workload's random load.
     - inserts run (ascending, descending and random fills), fill run, workload run (``capacity_pct``)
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

Rotations and spills
--------------------

A reading of the specification's rotation change (commit 0f7da3a) against the requirements found the cases
below. Each was checked again against the specification after the spill replaced the level-1 rotations
(786dc8f) and against the RTL of the update engine. Where the RTL was in question, the case was run in the
simulator on the RTL and on a copy with the fault, and the copy failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-21
     - The commit after which a dependent result write waits six cycles was not defined. At K = 7, after an
       ascending load of 79 keys from 1000 in steps of 10, an insert of 1005 splits leaf slot 0 and
       level-1 slot 64 and the root gains a key. The keys that leaf 0 gives up stay under slot 64, which still
       leads to the old leaf 0 until its own write. Counted from the root write, the result of 1005 written
       into an entry that the split releases can land while a lookup of a key in the released range, which
       compared the new root but read the old slot 64 and the old leaf 0, reads that entry, and the lookup
       returns the result of 1005.
     - medium
     - The commit is the last node or root write before the result write whose old version still leads to the
       entry, here the level-1 write (Shiyan-IPP interface, section Update protocol). No RTL fault: the engine
       waits six cycles after every node or root write. The case passes on the RTL, in the even form (keys 2
       to 158, insert 19) and the descending one (insert 3), and fails on a copy that counts from the root
       write.
     - inserts run, case 21: ascending load of the even keys 2 to 158 at K = 7, then 19 and, in a second
       pass, 3, with lookups of 30 and 31 (14 and 15) in three phases and four cycles apart
   * - DR-22
     - The insert policy had no rule for an empty table. After a descending load, entry 0 of leaf slot 0 holds
       the route of the separator left of that leaf. A core reset leaves the result table as it is, and the
       first insert after it takes slot 0 again. Without a write of entry 0, every key below the first
       endpoint would leave with that route, and after power-up with a random word that differs between the
       ports.
     - medium
     - The interface (section Insert policy) gives the five messages of an insert into an empty table, the
       first of them the no-route result into entry 0 of leaf 0. No RTL fault: the engine writes it. A copy
       that leaves entry 0 unwritten forwards keys below the first endpoint on all four ports.
     - pipeline model (kind 9, over unwritten memories); core_reset run, case 22: descending load of the even
       keys 2 to 100, core reset, then the first insert of 50 with full-rate lookups of 1, 10 and 49 on every
       port in three phases, each of which must be dropped
   * - DR-23
     - No bench run put rotations and spills under lookups of the keys that they move. The random fills
       rotate with the ports idle, and the workload's window, with the load's first 150 inserts, rotates
       little. The models did not say what they leave out.
     - medium
     - The protocol models check every rotation kind, both spills and two-rotation chains cycle by cycle, and
       state what they leave out (9c2cfc2). The testbench now puts every step kind under full-rate lookups of
       the keys that it moves, and meets a rotation and a spill with a core reset in each of their cycles. The
       engine reuses a giver's entry no sooner than 21 cycles after the giver's write, so a reuse exactly six
       cycles after a commit occurs only in splits, which model case 3 covers.
     - model_cases run, cases 11 (rotation to the right through the root) and 12 (5aa42f5); inserts run, under
       full-rate lookups of the moving keys in three phases: case 23 (rotations to either side through a
       level-1 key), 24 (rotation to the left through the root), 25 (insert by rotation), 26 (spills to either
       side), and case 27 (ascending load of 10 to 5,030, then 4,475); core_reset run, case 28 (a core reset in
       each cycle of a rotation and of a spill, each followed by a first insert under lookups). Each case fails
       alone on its RTL fault (``make bench-cases-fail``).
   * - DR-24
     - The busy bound of 4,000 cycles rested on a derivation that searched from the root before each
       rotation. It counted neither the reads that find the rotating leaves off that path (3,693 cycles with
       them) nor how the leaf order is held (about 5,019 cycles if the leaves are read to find it), and counter
       reads, which go ahead of engine messages, delay messages (about 4,458 cycles).
     - medium
     - The specification (section Range table and updates) now follows the engine: room bits in flops, the
       room's position as root and level-1 gaps, the control words read at each step and no search between
       rotations of the walk. The longest insert takes at most 2,770 engine cycles at K = 7. Counter reads are
       budgeted at four cycles per message (1,020), rather than held back, and the crossing at three, 3,793 in
       all. In simulation a 255-message insert took 2,718 cycles, and 2,944 with counter reads back to back.
     - every run, by the testbench's check of busy on STATUS reads (007dbee); counters run, case 29:
       descending load of 510 endpoints, then a key just below every key of the last leaf (255 messages), with
       four counter reads to every STATUS read and every endpoint looked up twice on each port at the full
       rate, busy within 4,000 cycles (2,928 cycles beside 172 counter reads)
   * - DR-25
     - The six-cycle argument said that a root write can be held one cycle by a bank read. It can wait two
       cycles, like any write, when bank reads of two lookups three cycles apart fall in consecutive cycles.
     - low
     - The text is corrected (Shiyan-IPP interface, section Update protocol). The bound holds: a lookup
       compares in the cycle in which the root write lands only when the write waited one cycle or none.
     - pipeline model (pacing 3 and dependent gap 5 fail, 4 and 6 pass), model_cases run, case 1
   * - DR-26
     - The ascending fill's engine time of about 17,500 cycles did not follow from the cost table, which gives
       about 15,900.
     - low
     - None needed now. The derived figure was dropped in 786dc8f, and the specification gives the fills that
       the testbench measures (29,494 cycles ascending, with the AXI4-Lite transfers).
     - inserts run (cycles of each fill)
   * - DR-27
     - Section Top described the update engine as inserting with splits, named the master result store
       ``fakeram_256x64`` unlike the other ``fakeram7_*`` macros, and did not say where the master root is
       held. Section Chain and partition rules still named the split across the root.
     - low
     - Top now lists rotations and spills and the room bits, and places the master root in slot 127 of the
       master node store. The platform holds ``fakeram_256x64`` and no ``fakeram7_256x64``, so the name stays
       and the text says so. The chain rules name the spill.
     - synthesis and floorplan of the top, which place the macro by that name
   * - DR-28
     - A random fill inside the steady window would have taken up to about 190,000 cycles, against a run limit
       of 200,000 cycles that would have to be doubled, without saying what the limit covered.
     - low
     - None needed now. Since 786dc8f the window holds the first 150 inserts of the random load (14,358
       cycles), the rest of the load runs with the ports idle, and the specification names no run limit. The
       testbench's limit covers a whole run, 400,000 cycles for the workload run, which ends in cycle 109,987.
     - workload run

Counter clear
-------------

The counter clear of release 1.2 was read against the requirements, the plan and the specification before its
ECO, from the specification's sections Counter clear, Cost of an insert and Release 1.2 ECO, the Shiyan-IPP
interface's sections Clocks and resets, Update chain, AXI4-Lite slave and Counter clears, the RTL patch, and
the ECO's sign-off configurations and make rules. The cases were run in the simulator on the patched RTL with
``cfg_clk`` in phase with ``core_clk`` and 80 ps late. Clears of one to four ports under traffic, a clear and
an event in one cycle, counter reads on either side of a clear, a read response held across a clear, a cfg
reset in 17 phases and a core reset in 90 positions of a clear, clears and reads back to back against the bound
on busy (at least 16 cycles between requests, so at most 924 of the 1,020 cycles that the bound allows), a
``COMMAND`` write held behind a clear and reads of 0x018 showed no fault. The cases below did.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-29
     - The ECO's testbench patch was still empty, so the ECO's bench ran the release 1.1 testbench on the
       patched RTL. Its counters run wrote 0x018, expected SLVERR and got OKAY. No run issued a clear with a
       bit set, so no rule of the Shiyan-IPP interface, section Counter clears, was checked.
     - high
     - The ECO's testbench patch expects ``COUNTER_CLEAR`` at 0x018, its reference model clears a named port's
       counters within the window between the write's acceptance and its response, and cases 30 to 40 cover the
       interface's rules one by one. They are part of the counters run, because the sign-off takes at most 12
       runs a bench and the frozen bench has 12.
     - counters run of the ECO's bench at both levels, cases 30 to 40, each failing alone on its RTL fault
       (``make eco-bench-cases-fail``)
   * - DR-30
     - Both ECO configurations kept ``placement`` frozen, which fails on a start cell that is removed, and
       the top's patch removes the old cones' gates and the hold buffers that served only them.
     - medium
     - The top's configuration names the 86 removed cells as exceptions with their reason. The partition's
       patch removes none.
     - frozen check of both ECO sign-offs
   * - DR-31
     - A ``STATUS`` read accepted two ``cfg_clk`` cycles after a clear of all ports was answered 18 cycles
       after acceptance, against 4 alone, because the slave starts no read while the clear holds the request
       path. The interface said that reads of other registers go on.
     - medium
     - The interface states the rule that holds. Letting such reads pass would add logic and no function, so
       the RTL is unchanged.
     - counters run, case 39 (a register read while a clear waits)
   * - DR-32
     - The clear's answer reached the slave one to four cycles before the core's internal reset started, and
       the write was answered OKAY after the reset had started. The interface answered such a clear SLVERR.
     - low
     - The interface says that a clear whose answer reached the slave before the reset is answered OKAY, and
       that the counters are 0 after the reset either way.
     - counters run, case 36 (a core reset in each cycle of a clear)
   * - DR-33
     - A write of 0 to ``COUNTER_CLEAR`` accepted as a core reset started was answered SLVERR, while the
       interface compared it with a write to ``KEY_LO``, which is answered OKAY.
     - low
     - The interface answers a clear without bits as a ``COMMAND`` write with bit 0 at 0 is: OKAY, or SLVERR
       while the core is in reset. The RTL is unchanged.
     - counters run, case 38 (clears without bits or without byte 0, outside a reset); the answer during a
       core reset is not exercised by a case
   * - DR-34
     - A counter read held behind a clear was answered 36 cycles after acceptance, while the interface gave
       every counter read fewer than 32 cycles.
     - low
     - The interface gives the 32 cycles to a read with no clear ahead of it, and adds the clear's time to a
       read held behind one.
     - counters run, cases 35 (a read taken while a clear waits) and 39 (the bound with a read in flight)
   * - DR-35
     - A clear written as 0xFFFF_FFF2 cleared port 1 alone, and the interface did not say what bits 31 to 4
       at 1 do.
     - low
     - The interface says that they are ignored.
     - not exercised by a bench case: no case writes bits 31 to 4 at 1, and only the review ran it
   * - DR-36
     - The ECO's method legalized resized cells, which could move a start cell against the cells-moved target
       of 0 and the frozen placement.
     - low
     - Repair resizes a cell only in place. Both ECOs resized none: start cells are held during repair, and
       only new cells are buffered or sized.
     - frozen check of both ECO sign-offs (cells resized 0, cells moved 0)
   * - DR-37
     - The method copied the cones of the changed registers and of the ready outputs, but the enables of
       ``u_aw_gate``, ``u_w_gate`` and ``u_rdata_gate`` change too. Left as they were, the end of a clear would
       load ``axi_rdata`` under a waiting response.
     - low
     - The specification names the three enables. The top's changed end points are found by simulating both
       synthesized netlists, which lists them, and the equivalence check proves the patched top.
     - equivalence check of the top's ECO, and counters run, case 35 (a read in flight when a clear is
       taken)
   * - DR-38
     - The two new registers of the top run on ``cfg_clk``, whose only chain is 35, and a choice by location
       could have put them on a ``core_clk`` chain or leaf.
     - low
     - New registers join a chain and a leaf net of their own clock: the top's two go on chain 35 and a
       ``cfg_clk`` leaf, the partition's on its chain 5. The chain table in the integration notes gives the
       new lengths.
     - scan chain list and shift check of both ECO'd levels
   * - DR-39
     - The partition's cells-added target of 50 was the exact sum of its derivation, and a sentence of the
       specification's Counter clear did not read.
     - low
     - Both added-cell targets carry a fifth as margin (60 and 220), set before any ECO result was read, and
       the sentence is reworded.
     - goals of both ECO sign-offs

Power and area recovery
-----------------------

Release 1.3's change was read against the requirements and the specification (sections Clocking, Boundary
budgets and Release 1.3), with its constraints, stage scripts, make rules and sign-off configurations, by a
reviewer who had no part in it. The cases were worked on copies of the routed release-1.3 levels of that time
with the open timer: the flat hierarchy in both modes at SS, TT and FF with every partition pin group against
the guard, the ``cfg_clk`` window on each of its four crossings, the AXI4-Lite pins and the resets, each
partition memory's clock and both sides of it, the partitions' balance at SS and FF, the recovery stage and
the hold repair. Every boundary group kept its budget with at least 33 ps to spare except ``lnk`` (DR-42), no
under-constrained crossing was found, and every memory kept at least 108 ps of setup at its inputs at SS and
48 ps at its outputs. The cases below did show a fault; each fix went into the next layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-40
     - Release 1.3's flat hierarchy failed hold in shift mode at SS by 30.1 ps, from ``scan_en`` to the scan
       enable of ``cfg_clk`` registers behind a clock gate, after ``cfg_clk``'s delay chain had grown to 13
       buffers. The flow's hold repair timed shift mode with ``scan_en`` held at 1, which stops the timer's clock
       at every clock gate, so it never saw these paths.
     - high
     - The hold repair frees ``scan_en`` in shift mode, as the flat check does. Sign-off holds ``scan_en`` at 1
       in shift mode, as the committed constraints do, and leaves these paths untimed, so only the flat check
       times them.
     - flat timing check of release 1.3, shift mode at SS, FF and TT
   * - DR-41
     - The trim balanced each partition at SS only: at FF the flow's own report put ``u_port0`` 8.2 ps after
       the top's mean, and flat timing put ``u_port1`` 6.9 ps before it at SS, against the 5 ps that the
       budgets assume.
     - medium
     - The trim chooses each delay cell by the larger of the partition's offsets at SS and FF, and the route
       stage reports both.
     - the top's route stage report at SS and FF, and the flat timing check
   * - DR-42
     - The early budget of ``lnk`` (0 ps) rested on 13 ps of the top's own slack that the terms of its own
       derivation do not give (15 - 16 - 5 = -6 ps at FF); the flat hold at FF on ``lnk0_data[83]`` came to
       +5.2 ps, 0.2 ps over the guard, held up only by the partition's repair margin.
     - medium
     - The budget is -6 ps, from the terms at FF, and the specification's reason says so.
     - flat timing check at FF in both modes
   * - DR-43
     - Hold cells of the repair by need sat at endpoints that seemed to keep the margin without them (284 of
       1,093 by the cells' nominal delays).
     - low
     - After its passes the repair takes each endpoint's cells out, times the endpoint in every scene, and
       keeps them out where it holds the margin. On the next layout it took back 1 cell: the others were
       needed in some scene, mostly at SS or in shift mode.
     - the route stage's report and ``make hold-classes-r13``
   * - DR-44
     - The recovery stage moved 253 registers of the partition and 3 of the top to RVT, cells with a clock
       pin, and never checked hold: the partition's hold at FF fell from 8.0 to 7.6 ps across the stage.
     - low
     - Registers stay among the cells moved, and the specification says so; each round is also held to a
       hold floor of 6 ps or the hold at the stage's start, and taken back where it breaks it.
     - the recovery stage's report and the sign-off's hold at FF
   * - DR-45
     - The hold repair charged a delay cell twice its nominal FF delay at SS (80 ps for HB4), where a routed
       HB4 took 104.5 to 112.9 ps.
     - low
     - The repair times each endpoint's setup at SS after its cells go in and takes them back under a floor
       (20 ps at the partition, the recovery stage's floor, and 12 ps at the top).
     - flat timing check at SS
   * - DR-46
     - ``cfg_clk``'s delay chain of regular threshold voltage buffers balanced its registers with
       ``core_clk``'s at SS but left them 39.5 ps early at FF, which every ``cfg_clk`` to ``core_clk`` path paid
       in hold delay.
     - low
     - The chain is built of the tree's low threshold voltage buffers, which scale between corners as the tree
       does.
     - the top's clock report and the hold cell count of the top

Clock structure of release 1.3.1
--------------------------------

Release 1.3.1's clock changes (the clock gates' subtree roots, the memory taps, the partition balance, the
``cfg_clk`` chain and the ``xbr_ready`` paths) were read against the requirements and the specification (section
Release 1.3.1 and those it names) by a reviewer who had no part in them. The cases were worked with the open
timer on copies of the routed levels of trial v13, which differ from the release layouts in the top's trim
cells and the partition's recovery: hold at FF and setup at SS on both sides of each memory in both modes, each
``cfg_clk`` crossing at SS and FF in both modes at the top and flat, the flat trim at both corners, and the clock
slew at the new subtree roots and taps at every corner. Every memory kept at least 78.4 ps of setup at its
inputs at SS and 8.5 ps of hold at FF, the tapped ones 7.3 to 34.9 ps ahead of the registers at FF; the
crossings kept 6.8 ps of hold at FF and 57.0 ps of setup at SS; the registers on port paths lay within 14.4 ps
of the mean with the top's skew limit of 45 ps; and no clock pin came within 5 ps of the 75 ps limit. The cases
below showed a fault.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - DR-47
     - The flat trim missed its 5 ps budget at both corners: ``u_port0`` -5.1 ps at SS and +7.5 ps at FF,
       ``u_port2`` -5.2 ps at SS. The offsets of a partition with a cell at its pin lay up to 12.6 ps apart
       between SS and FF, since the trunk to the west partitions is mostly wire; the late partitions at FF took
       426 delay cells on their ``lnk`` pins (282 in release 1.3).
     - high
     - The partition's insertion is read behind a BUFx16f (DR-48), the views give the builder the mean plus
       12 ps, and the recovery stage trims the chains again by threshold voltage on the routed database. The
       release layouts lie within -3.6 to 0.0 ps at SS and +3.2 to +4.7 ps at FF. The trunk's corner spread
       itself is not mended, and the route stage does not stop on a trim that misses its tolerance; the flat
       check does.
     - ``make partition-means`` in ``make signoff``
   * - DR-48
     - The insertion was one figure per corner, read behind the constraints' BUFx4, while the top drives the
       pins at 9.6 to 24.6 ps of slew: the flat insertion at SS ran 218.1 to 221.8 ps against the written
       220.66 ps, which alone took ``u_port2`` and ``u_port3`` over 5 ps.
     - medium
     - The insertion is read behind a BUFx16f, as the top's tree drives the pin (2.7 ps less at SS). A figure
       by pin slew was tried and not kept: the flow read one transition at the port's loads whatever the
       driving cell.
     - ``make partition-means``
   * - DR-49
     - The ports' buffers are kept out of power recovery only on the global routes: the repair after routing
       resized 787 of the top's 2,233 port buffers in trial v13, the four ``xbr_ready`` buffers to BUFx2_R (46.5
       ps from port to pin at SS), and the recovery stage moved 565 of the partition's 1,654 to RVT.
     - medium
     - Not mended in release 1.3.1, whose four ``xbr_ready`` buffers are BUFx6f_L; every port path is timed by
       the sign-off against its budget. Keeping the ports' buffers through every repair is open.
     - sign-off slack of both levels, flat timing's boundary classes
   * - DR-50
     - Taps are chosen on placement parasitics at SS in the functional scene: routed, three memories sit 60.6
       to 62.2 ps ahead of the registers at SS (the rule is 60) and five taps drive 61.9 to 63.5 ps of slew (the
       aim is 60).
     - low
     - None: the memories' input setup keeps 78.4 ps at SS and the clock slew check holds every pin to 75 ps.
     - clock slew check, sign-off slack
   * - DR-51
     - A gated subtree root at the top (BUFx8 behind ``u_engine.u_node_low_gate``) drives seven BUFx12f at
       64.7 ps of slew, and their inputs reach 68.9 ps at SS, the block's worst clock slew.
     - low
     - None: it lies 6.1 ps under the limit, and the clock slew check stops any pin over it.
     - clock slew check at every corner and mode
   * - DR-52
     - The specification's draft said the clock's own root stayed BUFx16f (the trial's roots were BUFx12f and
       BUFx8) and that the views were at the mean; the finish stage reads release 1.2's settings
       and its log reports the partitions by the views' clock tree paths, about 23 ps early.
     - low
     - The specification is corrected. The finish stage's report is left; the route and recovery stages report
       the partitions by their mean insertion.
     - reading of the specification
   * - DR-53
     - The flat timing check reads the constraints before the parasitics, so the port delays' reference
       register is chosen on unannotated wires: the flat classes move by up to 9 ps against sign-off's order
       (link hold at FF 10.9 against 19.1 ps, credit hold 100.6 against 92.5 ps).
     - low
     - Both the flat timing and the partition means checks now read the flat hierarchy through one procedure,
       parasitics first and then the constraints, as sign-off reads them. On the release layouts of 1.2 and
       1.3.1 the boundary classes moved by up to 8.3 and 11.7 ps (1.3.1's link hold in shift mode at FF from
       10.5 to 22.2 ps, its credit hold from 103.2 to 91.5 ps). The worst setup at SS and hold at FF moved by
       0.1 ps at most, the partition means not at all, and every verdict and failing case stayed as it was.
     - flat timing and ``make partition-means`` with their failing cases, run refactor-1.3.1 on the layouts of
       releases 1.2 and 1.3.1

Fast speed grade
----------------

The fast grade changes no RTL, so no row covers an RTL change. The review of its constraints, budgets and
clock trees (run review-1.4) worked on copies of the layouts of trial v11: each ``cfg_clk`` crossing at SS and
FF in both modes, the constraints' exceptions, each boundary budget on both sides, the flat means at both
corners and the clock trees.

.. list-table::
   :header-rows: 1

   * - row
     - finding
     - weight
     - mended or accepted
     - covered by
   * - DR-54
     - ``cfg_clk``'s registers lie 3.8 ps after ``core_clk``'s at SS and 15.6 ps before them at FF, a move of
       19.4 ps between corners: the chain at ``cfg_clk``'s root (20 LVT BUFx2) is built to ``core_clk``'s
       latency at SS only, and that latency now holds RVT cells. The crossings' hold at FF is +10.1 ps
       (``cfg_clk`` to ``core_clk``) and +9.6 ps (``core_clk`` to ``cfg_clk``); the uncertainties (108 ps and
       88 ps) and the edges (launch and capture one ``core_clk`` period apart) are right at 600 MHz.
     - medium
     - Accepted: the two holds at FF stand balanced about 10 ps over zero. A trim of the chain by threshold
       voltage at both corners (trial v12) brought the worse offset from 15.6 to 13.4 ps but took a crossing's
       hold at FF to +7.2 ps, and was taken out.
     - sign-off slack of ``shiyan_ipp_1g2`` at FF in both modes, flat timing
   * - DR-55
     - The top's hold repair put an HB1 at 130 of the 1,036 link pins of the partitions (the link's early
       budget is -6 ps). Each drives the partition's pin and its 7 fF at up to 165 ps of slew and 95 ps of
       delay at SS, so the top's part of such a path is up to 124 ps against the 25 ps that the partition's
       budget leaves for the port buffer and wire; on ``lnk0_data[75]`` the partition alone keeps +210.1 ps and
       the flat hierarchy +105.3 ps.
     - medium
     - Open: the cells stand next to the pins already (trial v14 moved them there and changed nothing), so the
       delay is the weak cell's on the pin's load. The flat hierarchy holds every such path with over 100 ps.
       Release 1.3.1 has 340 such pins, at up to 184 ps (``scripts/clock_trunk.tcl``).
       A delay cell that drives the pin at the budget's slew, or a budget that names the hold cell, is left.
     - flat timing at SS in both modes
   * - DR-56
     - The partition's budget on ``scan_in``, ``scan_en`` and ``scan_out`` in the functional mode is the
       block's (266 ps), which leaves the top nothing for its 77 to 288 ps of scan wiring; flat keeps +34.4 ps on
       ``scan_in[4]``. Release 1.3.1 has the same structure.
     - low
     - Accepted: the pins are static in functional use, and the flat timing check holds these paths.
     - flat timing
   * - DR-57
     - The top's segments on the credit and crossbar outputs take 61 to 64 ps at SS against the 25 ps term,
       and the derate on the trunk ahead of a partition pin comes to about 35 ps against the 30 ps term.
     - low
     - Accepted: the partition alone is more pessimistic than the flat hierarchy on those paths (+131.7 against
       +148.5 ps on ``crd``, +88.0 against +110.8 ps on ``xbr`` data).
     - flat timing
   * - DR-58
     - ``memory_clock_tap_8`` clocks two memories (lanes 2 and 3 of the node store) at 69.3 ps of slew after
       routing, where release 1.3.1's text has one memory a tap under 60 ps; the tap was chosen at 56.7 ps.
     - low
     - Accepted: the taps may serve two memories within 25 um (``memory_clock_reach``), and the routed slew lies
       5.7 ps under the limit. The aim of 60 ps holds only where the tap is chosen.
     - clock slew check at every corner and mode
   * - DR-59
     - The top's extra hold margin on port paths in shift mode (8 and 5 ps, from release 1.3's 16.2 ps between
       the block's scan clock mean and the top's) rests on an offset that is now about 0 ps; and the top alone
       reads -0.3 ps of hold at SS in shift mode from ``scan_en`` into ``u_axi.ar_word[0]``, +17.6 ps flat.
     - low
     - Accepted: the margin only adds delay cells, and sign-off holds ``scan_en`` at 1 in shift mode, which does
       not time that path; the flat timing check with ``scan_en`` free holds it.
     - flat timing in shift mode
   * - DR-60
     - The specification cited a run record that was not yet written, and a comment in
       ``signoff/ipp_port_1g2.toml`` still spoke of release 1.3.
     - low
     - Mended: the record Fast speed grade is written and the comment is gone.
     - reading of the documents

