Protocol models
===============

The update protocol of the range table is model-checked in two Murphi models, one of the messages on the
update chain and one of a partition's lookup pipeline, cycle by cycle. Both check the ordering rules that the
interface specification gives in its sections Update chain and Update protocol. They are run with Rumur
outside CI::

    make model

The target generates each verifier, compiles it with ``cc -std=c11 -O2 -mcx16``, runs it with four threads
and a limit of five minutes, and then runs the seeded faults listed under Negative runs, each of which must
fail with its own message. Build products and logs go to ``build/model/``. The whole target takes about six
minutes.

Message sequences
-----------------

Both models use the same message sequence for each insert kind. S is a result write, N a node write and R
a root write. Every message follows the one before it by at least 4 cycles on the chain. A write marked *
rewrites or reuses a result entry that the commit before it took out of use, and follows that commit by at
least 6 cycles.

.. list-table::
   :header-rows: 1

   * - kind
     - insert
     - messages
   * - 1
     - ordinary leaf insert
     - S (free entry), N (leaf)
   * - 2
     - ascending leaf split
     - S, N (new leaf), N (parent)
   * - 3
     - descending leaf split
     - S (copy of the old gap-0 result), N (new leaf), N (parent), S* (old leaf's gap-0 entry)
   * - 4
     - even leaf split, new key in the new leaf
     - S, S, S, N (new leaf), N (parent), N (old leaf)
   * - 5
     - even leaf split, new key in the old leaf
     - S, S, S, N (new leaf), N (parent), S* (released entry), N (old leaf)
   * - 6
     - level-1 even split
     - S, N (new leaf), N (new level-1 node), R, N (old level-1 node)
   * - 7
     - level-1 descending split over a descending leaf split
     - S, N, N, R, S* (old leaf's gap-0 entry)
   * - 8
     - level-1 ascending split
     - S, N, N, R
   * - 9
     - first insert into an empty tree
     - S (no route for gap 0), S, N (leaf), N (level-1 node), R
   * - 10
     - new result for an existing endpoint
     - S
   * - 11
     - kind 4, then an ordinary insert into the old leaf using an entry that the split released
     - kind 4, then S, N
   * - 12
     - level-1 descending split over an ascending leaf split
     - S, N, N, R, N (old level-1 node, new gap-0 child)
   * - 13
     - leaf rotation to the right through a level-1 separator
     - S (free entry of the receiver), N (receiver), N (separator's level-1 node), N (giver)
   * - 14
     - leaf rotation to the left through a level-1 separator
     - S (copy of the separator's result), N (receiver), N (separator's level-1 node), N (giver)
   * - 15
     - leaf rotation to the right through the root
     - S, N (receiver), R, N (giver)
   * - 16
     - leaf rotation to the left through the root
     - S, N (receiver), R, N (giver)
   * - 17
     - spill to the right
     - S (copy of the giver's last result into the new leaf), N (new leaf), N (level-1 node that gains the
       key), N (giver)
   * - 18
     - spill to the left
     - S (copy of the giver's gap-0 result into the new leaf), N (new leaf), N (level-1 node that gains the
       key), N (giver)
   * - 19
     - insert by rotation
     - S, N (receiver), N (separator's level-1 node)
   * - 20
     - kind 15, then kind 13 into the entry that the first giver released
     - S, N, R, N, S*, N, N, N
   * - 21
     - kind 14 twice, the second into the entry that the first giver released
     - S, N, N, N, S*, N, N, N

Kinds 11, 12 and 13 to 21 are in the pipeline model. Kind 12 has the same sequence as kind 6 on the chain.
The chain model treats root and node writes alike, so one more sequence covers the rotations: its kind
``LEAF_ROTATION`` (S, N, R, N) stands for kinds 13 to 18. Kind 19 has the sequence of kind 2, and a pair of
``LEAF_ROTATION`` inserts, the second after the dependent gap, stands for kinds 20 and 21.

Update chain model
------------------

``model/chain.m`` holds the top's message issue, the four partitions with their hop register, holding
register and status register, and the cfg side's counter reads. The top issues two inserts of any two of its 11 kinds
(121 ordered pairs) and up to two counter reads, each of any port and at any time allowed by the spacing.
The cfg side may withdraw a read at any time, as a cfg reset does. A partition applies a write from its hop
register in the cycle after it was on ``upd_in``, or keeps it in the holding register until its memory is
free, strictly in arrival order. A counter read whose distance is 0 is answered on ``sts_out`` one cycle
after it arrives and is not passed on.

Lookups are not modelled one by one. In each partition the memory that a pending write needs may be busy in
any cycle, independently of the other partitions, up to two cycles in a row for the node bank and one for
the result table. The pipeline model shows that lookups started at least three cycles apart never exceed
this, so the chain model covers every lookup pattern. The model leaves out the contents of messages, the
results of lookups, the counter values, the AXI4-Lite slave and the cfg clock, and core reset.

Size and run: 4 partitions, 2 inserts of up to 7 messages, 2 counter reads. 579,348 states of 172 bits,
about 83 s with four threads, of which the liveness proof takes about 65 s.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - every partition applies the writes in the order the top sent them
     - order
   * - once the top is done and the chain is quiet, every partition has applied every write exactly once
     - no loss or duplication
   * - a write never arrives while the holding register holds another
     - holding register overflow
   * - a write is applied at most two cycles after it reaches the hop register
     - bounded wait
   * - an answer is made only by the port that was read, never meets another answer, reaches the top at
       most 7 cycles after the read was sent, only while a read is outstanding, and only once per read
     - exactly one answer
   * - an answer is handed on only to the read that sent it
     - counter read ownership
   * - a counter read never runs past ``u_port0``
     - unexpected message
   * - from every state the chain can drain with every counter read answered
     - deadlock freedom (liveness)

Pipeline model
--------------

``model/pipeline.m`` holds one partition cycle by cycle: the root flops, a node bank of 8 slots with one
read port, a result table of 30 entries, pipeline stages 1 to 6 (root compare, level-1 read, level-1
compare, leaf read, leaf compare, result read), the hop register and the holding register. Lookups start at
any cycle, at least three cycles apart, with any probe key. The top sends one insert's messages with the
spacing rules above and any further delay. Kinds 20 and 21 send two rotations, the steps of one insert, in
the same way. A node or root write is applied only in a cycle in which no
lookup reads the node bank, and a result write only in a cycle in which no lookup reads the result table.
Lookups are never delayed. A node-bank or result-table write in cycle c is seen by reads from cycle c+1 on,
and a root write in cycle c by root compares from cycle c+1 on. While the tree is not valid a lookup returns
no route without reading the bank. Node slots and result entries that were never written hold a marker, and
a lookup that reads one fails.

The model uses K = 4, the smallest node size at which an even split keeps the new key in the old leaf. The
pipeline's timing does not depend on K. Slots 0 to 5 are leaves and slots 6 and 7 level-1 nodes, and leaf
slot s owns entries 5s to 5s+4. The probe keys of a scenario are 0 and every endpoint of the old or the new
table, one key in each interval.

.. list-table::
   :header-rows: 1

   * - kind
     - tree before the insert
     - inserted key
   * - 1, 10
     - leaf 0 holds 3 and 7
     - 5; new result for 3
   * - 2, 3, 4, 5, 11
     - leaf 0 holds 2, 4, 6 and 8 (full) under a level-1 node with no keys
     - 9, 1, 7, 3; 7 then 5
   * - 6
     - full level-1 node 10, 20, 30, 40 over leaves 0 to 4, leaf 2 holds 22, 24, 26 and 28
     - 29
   * - 7, 12
     - the same level-1 node, leaf 0 holds 2, 4, 6 and 8
     - 1; 9
   * - 8
     - the same level-1 node, leaf 4 holds 42, 44, 46 and 48
     - 49
   * - 9
     - empty tree over unwritten memories
     - 5
   * - 13
     - level-1 node 10 over leaf 0 holding 4 and 8 and leaf 1 holding 12
     - none, 8 moves to leaf 1 and 10 into it
   * - 14
     - level-1 node 10 over leaf 0 holding 4 and leaf 1 holding 12 and 14
     - none, 10 moves to leaf 0 and 12 up
   * - 15, 16
     - root 20 over two level-1 nodes with one leaf each, leaf 0 holding 4 and 8 (15) or 4 and leaf 1 24 (16)
     - none, 8 and 20 move right (15), 20 and 24 move left (16)
   * - 17
     - a level-1 node with no keys over leaf 0 holding 4 and 8
     - none, 8 moves into the level-1 node over the new leaf 1
   * - 18
     - root 20 over two level-1 nodes with one leaf each, leaf 1 holding 24 and 28
     - none, 24 moves into the second level-1 node, with the new leaf 2 left of leaf 1
   * - 19
     - level-1 node 10 over leaf 0 holding 8 and an empty leaf 1
     - 9
   * - 20
     - root 20 over level-1 node 10 (leaves 0 and 1) and an empty one (leaf 2), leaf 0 holding 4 and 8, leaf
       1 12 and 16
     - none, 16 moves to leaf 2, then 8 to leaf 1
   * - 21
     - level-1 node 10, 20 over leaf 0 empty, leaf 1 holding 14 and leaf 2 holding 24
     - none, 14 moves to leaf 0, then 24 to leaf 1

The rotations use the smallest trees in which every write of the step changes the answer that some probe
key would get from a mix of old and new nodes: two leaves with one or two keys each, one separator, and for
the rotations through the root one leaf under each of two level-1 nodes. Nothing in the rules depends on the
leaves being full, so the policy that chooses a rotation is not modelled, only its writes. A rotation keeps
the endpoint set, and so does a spill, so in kinds 13 to 18, 20 and 21 the old and the new table agree and
every lookup must return the unchanged result.

The model leaves out the ingress, rewrite and queue stages, packets without a lookup, K = 5 to 7, more than
one insert (except kind 11), more than two steps of one insert, the insert policy itself (which step is
chosen, and where the room is), a rotation chain through the root in the leftward direction, core reset in
the middle of an insert, and the other partitions. Before it
starts, the model walks every key through the tree before and after each scenario and checks it against the
old and the new table, so a wrong scenario table cannot pass.

Size and run: 21 scenarios, up to 2 lookups in flight and 10 probe keys. 209,519 states of 1078 bits, about
10 s with four threads.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - every lookup returns the old or the new table's result for its own key
     - data
   * - a lookup never reads a slot or an entry that was never written
     - data
   * - a write into a free or released location never lands while a lookup in flight, or any key from the
       current root, can still reach it
     - ownership
   * - a write never turns the answer of a lookup in flight from right to wrong (evaluated on the memories
       before and after the write)
     - ownership
   * - no macro sees a read and a write in one cycle, and the node bank sees at most one read a cycle
     - macro access
   * - the node bank is never busy three cycles in a row, nor the result table two
     - read pattern
   * - a write never arrives while the holding register holds another, and waits at most two cycles
     - holding register
   * - after the last write the memories equal the new tree
     - order
   * - from every state the insert can complete
     - deadlock freedom (liveness)

Results
-------

.. list-table::
   :header-rows: 1

   * - rule varied
     - pipeline model
     - chain model
   * - none: pacing 4, dependent gap 6, lookups 3 apart
     - passes, 209,519 states
     - passes, 579,348 states
   * - pacing 3
     - fails in kinds 15, 16 and 20, which rotate through the root, and passes the others
     - passes, 978,088 states, 179 s
   * - pacing 2
     - fails: a write waits three cycles
     - fails: a write waits three cycles
   * - dependent gap 5
     - fails in kind 7, passes the others
     - not relevant
   * - dependent gap 4
     - fails in kinds 3, 5 and 7
     - not relevant
   * - dependent gap 2, kinds 20 and 21 alone
     - passes, and with 1 only the holding register overflows
     - not relevant
   * - root writes in any cycle, dependent gap 5
     - passes, 209,139 states
     - not relevant
   * - root writes in any cycle, pacing 3
     - passes, 209,671 states
     - not relevant
   * - kind 13 writes the giver before the receiver, or the separator before the receiver
     - fails: a lookup returns neither the old nor the new result
     - not relevant
   * - lookups 2 apart
     - fails: two node-bank reads in one cycle
     - not relevant

Rules of the protocol
---------------------

What the models found, and what had to be decided to write them, is listed here as rules. Rule 4 changed
with the rotations: the pacing of four cycles, kept as margin for splits, is now needed by the rotations
through the root, and the interface specification says so. Rules 2, 7, 8 and 9 fill places where it is
silent.

#. A write that depends on a root commit needs the full six cycles, and five are not enough. The root write
   can wait one cycle behind a leaf read, so a lookup whose root compare falls in that very cycle still sees
   the old root and reads its result five cycles later. Below a level-1 commit five cycles would do. The
   rule stays at six for every dependent write (case 1).
#. The in-place rewrite of the old leaf's gap-0 entry in a descending split is a dependent write, exactly
   like the reuse of a released entry. It is sent at least six cycles after the commit that takes its lower
   keys to the new leaf, whether that commit is a level-1 write (case 2) or the root write (case 1).
#. Four cycles between a commit and the reuse of an entry it released are not enough (case 3). Six hold.
#. For splits, node and root writes need no spacing beyond strict arrival order. A lookup that read an old
   parent reads the child one or two cycles later and then holds the node bank, so an in-order child write
   cannot land before that read. A rotation through the root is different, because the write after the root
   is a leaf, which a lookup reads three cycles after its root compare. The root write can be held one cycle
   by a bank read, a lookup whose root compare falls in that cycle still takes the old separator, and with
   three cycles of pacing the giver's write lands before that lookup reads the giver (case 11). Four cycles
   are exactly enough: the giver's write then meets the lookup's own leaf read and waits behind it. With
   root writes applied in any cycle three would do. Two cycles also overflow the holding register.
#. A write waits at most two cycles only while lookups start at least three cycles apart. Two cycles apart,
   two lookups read the node bank in one cycle (the short GRH packet of the design review, case 7).
#. A root write need not wait for a bank-free cycle for correctness. Applied in its arrival cycle, it would
   give the root case of rule 1 one cycle of margin. The models keep the specified rule, and rule 1 holds
   with it.
#. A counter read that the cfg side withdraws stays outstanding until its answer has returned, and that
   answer is discarded. The next read is sent only after it (case 8). The answer reaches the top 2d+1
   cycles after the read is on ``u_port3``'s ``upd_in``, where d = 3 - port, so at most 7 cycles.
#. A counter read never enters the holding register and may pass a write that waits there. It takes the
   counter in the cycle it reaches the partition, whatever writes are pending.
#. The first insert writes the no-route result into the entry of the first leaf's gap 0 before the leaf,
   because after power-up the result table holds random words.
#. A write is applied at the earliest in the cycle after it is on ``upd_in``, from the hop register. Only
   relative times matter to the results, so an implementation that applies one cycle earlier or later is
   covered as long as it is the same for every write.
#. An entry released by a split may be reused by a later insert at the ordinary spacing once the old leaf
   has been rewritten (kind 11). An engine that waits six cycles after every node write before any result
   write is stricter and also covered.
#. A rotation writes receiver, separator, giver, and no other order holds (case 12). The receiver gains keys
   only in a range that the old separator sends elsewhere, and the giver loses keys only in a range that
   the new separator sends elsewhere, so the giver must come last.
#. The entry that a rotation's giver write releases is out of reach from the separator write on, one write
   earlier, so the next rotation may reuse it at any spacing that the chain allows (kinds 20 and 21 pass
   with a gap of two cycles). The interface keeps the six cycles for every dependent write, which costs
   nothing because the engine reads the master copy between the steps.
#. A spill is a rotation whose receiver is a new leaf. Its result write goes into entry 0 of a slot that
   was never used since the last core reset, so it needs no gap, and its separator write adds a key to a
   level-1 node, never to the root, so the pacing of rule 4 is not at stake.
#. Level-1 rotations, which move a key and a whole leaf through the root, were considered in place of the
   spill and left out because they do not always end (Shiyan-IPP specification, section Range table and
   updates). Modelled as their writes alone (receiver, root, giver) they passed with pacing 3, and a split
   of the leaf across the root, which would end them, failed with a dependent gap of five after its root
   commit, like rule 1.

Negative runs
-------------

``make model`` seeds each fault below, runs the model with one thread and fails unless the named check
catches it.

.. list-table::
   :header-rows: 1

   * - run
     - seeded fault
     - caught by
   * - ``pipeline_reuse_gap5``
     - dependent gap 5
     - ownership: a write takes away the old value that a lookup in flight still needs
   * - ``pipeline_reuse_gap5_data``
     - dependent gap 5, ownership checks off
     - data: a lookup returns neither the old nor the new result
   * - ``pipeline_commit_first``
     - parent commit before the new leaf is written (kind 2), ownership checks off
     - data: a lookup reads a node slot that was never written
   * - ``pipeline_write_in_read_cycle``
     - write scheduler ignores lookup reads
     - macro access
   * - ``pipeline_pacing2``
     - pacing 2, kind 4 only, because with one thread kind 15 fails first on the ownership check
     - holding register: a write waits more than two cycles
   * - ``pipeline_lookup_spacing2``
     - lookups two cycles apart
     - two node-bank reads in one cycle
   * - ``pipeline_pacing3``
     - pacing 3
     - ownership: a write takes away the old value that a lookup in flight still needs (kind 15)
   * - ``pipeline_pacing3_data``
     - pacing 3, ownership checks off
     - data: a lookup returns neither the old nor the new result (kind 15)
   * - ``pipeline_giver_first``
     - kind 13 writes the giver before the receiver
     - ownership: a write takes away the old value that a lookup in flight still needs
   * - ``pipeline_giver_first_data``
     - the same, ownership checks off
     - data: a lookup returns neither the old nor the new result
   * - ``pipeline_separator_first_data``
     - kind 13 writes the separator before the receiver, ownership checks off
     - data: a lookup returns neither the old nor the new result
   * - ``chain_withdrawn_read``
     - a withdrawn read frees the top before its answer returns
     - an answer arrives with no counter read outstanding
   * - ``chain_overtake``
     - a newer write overtakes a held one, pacing 1
     - a partition applies writes out of order
   * - ``chain_answer_forwarded``
     - a read answered at distance 0 is also passed on
     - a counter read is answered by the wrong port
   * - ``chain_pacing2``
     - pacing 2
     - a write waits more than two cycles

The checks for never-written result entries, the busy patterns, the holding register overflow, the final
memories and the reachability of a prepared location from the root are not seen to fail in these runs, and
neither are the two liveness properties.

Testbench cases
---------------

Each counterexample is given below as a case for the partition testbench, which drives ``upd_in`` and the
link directly, and as a recipe for the block testbench. Cycles count from the first message of the insert
on the partition's ``upd_in``. A lookup's cycle is that of its DGID beat on ``lnk_data``. Slots and entries
are those of the partition: the model's level-1 slots 6 and 7 become 64 and 65, and the model's entry
5s + i becomes 8s + i. The result of endpoint k is written as 0x80000000 + k (R k), and no route is 0. The
messages are given at the specified spacing, under which every case passes. Each case fails if the rule it
names is broken. The block testbench cannot set the engine's timing, so it runs each recipe three times with
lookups at full rate on every port, shifted by one cycle each time.

Case 1, root commit then gap-0 rewrite (rules 1 and 2)
   Tree: root with no keys, gap 0 to slot 64. Slot 64 holds 10, 20, 30, 40 with gaps 0 to 4 to leaves 0
   to 4. Leaf 0 holds 2, 4, 6, 8 with gaps 0 to 4 to entries 0 to 4 (no route, R 2, R 4, R 6, R 8). Leaves
   1 to 4 have no keys and gap 0 to entries 8, 16, 24, 32 (R 10, R 20, R 30, R 40).

   Messages: cycle 0 result 40 = no route; 4 node 5 with no keys, gap 0 to its entry 0; 8 node 65 with no
   keys, gap 0 to leaf 5; 12 root with key 1, gap 0 to 65, gap 1 to 64; 18 result 0 = R 1.

   Lookups: key 0 at 9 and at 13. Expected: no route for both, and R 1 for key 1 after cycle 30.

   The first lookup's leaf read in cycle 13 holds the root write to cycle 14, in which the second lookup
   compares against the old root. It reads entry 0 in cycle 19, so the rewrite must land after that. Sent in
   cycle 17 it lands in 18 and the lookup returns R 1.

   Block recipe: load the even keys 2 to 126 in ascending order at K = 7 (a full level-1 node over eight
   full leaves), then insert 1 while looking up 0.

Case 2, level-1 commit then gap-0 rewrite (rule 2)
   Tree: root with no keys, gap 0 to slot 64. Slot 64 has no keys, gap 0 to leaf 0. Leaf 0 holds 2, 4, 6, 8
   with gaps 0 to 4 to entries 0 to 4 (no route, R 2, R 4, R 6, R 8).

   Messages: cycle 0 result 8 = no route; 4 node 1 with no keys, gap 0 to its entry 0; 8 node 64 with key
   1, gap 0 to leaf 1, gap 1 to leaf 0; 14 result 0 = R 1.

   Lookups: key 0 at 5 and at 8. Expected: no route for both.

   Bank reads in cycles 9 and 10 hold the level-1 write to cycle 11. The second lookup reads the old level-1
   node in cycle 10 and entry 0 in cycle 14. With the rewrite sent in cycle 12 it returns R 1.

   Block recipe: load 2 to 14, then insert 1 while looking up 0.

Case 3, even split with the new key in the old leaf (rule 3)
   Tree: as case 2.

   Messages: cycle 0 result 8 = R 4; 4 result 9 = R 6; 8 result 10 = R 8; 12 node 1 with keys 6, 8, gaps 0
   to 2 to its entries 0 to 2; 16 node 64 with key 4, gap 0 to leaf 0, gap 1 to leaf 1; 22 result 2 = R 3;
   26 node 0 with keys 2, 3, gaps 0 to 2 to entries 0 to 2.

   Lookups: key 0 at 13 and key 4 at 16. Expected: no route, then R 4.

   The level-1 write waits to cycle 19, the second lookup reads the old level-1 node in 18, the old leaf in
   20 and entry 2 in 22. With the reuse sent in cycle 20 it returns R 3.

   Block recipe: load 2 to 14, then insert 3 while looking up 4 to 14.

Case 4, commit before the new node
   Tree: as case 2. Messages: cycle 0 result 8 = R 9; 4 node 1 with no keys, gap 0 to its entry 0; 8 node
   64 with key 9, gap 0 to leaf 0, gap 1 to leaf 1.

   Lookups: key 9 at every cycle from 0 to 12, three cycles apart, in three runs. Expected: R 8 or R 9,
   never anything else. With the two node writes swapped, a lookup of 9 at cycle 4 reads the unwritten slot
   1 in cycle 8.

   Block recipe: load 2 to 14, then insert 16 while looking up 14 and 16.

Case 5, write in a read cycle (design review DR-1)
   Tree: root to slot 64 to leaf 0, which holds 3, 7 with gaps 0 to 2 to entries 0 to 2 (no route, R 3,
   R 7). Messages: cycle 0 result 3 = R 5; 4 node 0 with keys 3, 5, 7, gaps to entries 0, 1, 3, 2.

   Lookups: key 0 at 3. The leaf write must wait from cycle 5 to cycle 6. Expected: no route, and the
   assertion on every macro wrapper holds.

Case 6, pacing and the holding register (design review DR-13)
   Lookups at full rate, three cycles apart, and a chain message every four cycles, in the three phases.

   Expected: the partition's assertions hold (no write arrives while the holding register is full, and none
   waits more than two cycles). With messages two cycles apart a write waits three cycles.

Case 7, lookups two cycles apart (design review DR-9)
   A GRH packet of two beats followed at once by a good GRH packet. Expected: the short packet issues no
   lookup and is dropped and counted, and the good one returns its result. Two lookups two cycles apart
   read the node bank in one cycle.

Case 8, counter read withdrawn by a cfg reset (rule 7)
   Block testbench: with different packet counts on each port, start a read of a counter of port 3 and
   assert ``cfg_rst_n`` while the read waits for its answer. After the reset read the same counter of port
   0. Expected: the second read returns port 0's value, and no answer reaches the top while no read is
   outstanding except the discarded one.

Case 9, counter read of the nearest port
   Read a counter of port 3 during an insert. Expected: ``u_port3`` answers one cycle after the read arrives
   and puts nothing on ``upd_out`` in that cycle, exactly one answer reaches the top, and the insert's
   lookups are not disturbed.

Case 10, order of writes in a partition
   As case 6, with a scoreboard on each partition's macro write ports. Expected: every partition writes the
   same locations in the order the top sent them, each once.

Case 11, rotation through the root (rule 4)
   Tree: root with key 20, gap 0 to slot 64 and gap 1 to slot 65. Slots 64 and 65 have no keys, gap 0 to
   leaf 0 and leaf 1. Leaf 0 holds 4, 8 with gaps 0 to 2 to entries 0 to 2 (no route, R 4, R 8). Leaf 1 has
   no keys, gap 0 to entry 8 (R 20).

   Messages: cycle 0 result 9 = R 8; 4 node 1 with key 20, gap 0 to its entry 1, gap 1 to its entry 0; 8 root
   with key 8, gap 0 to 64, gap 1 to 65; 12 node 0 with key 4, gaps 0 and 1 to entries 0 and 1.

   Lookups: key 0 at 5 and key 8 at 9. Expected: R 8 for key 8.

   The first lookup's leaf read in cycle 9 holds the root write to cycle 10, in which the second lookup
   compares against the old root. It reads leaf 0 in cycle 13, which holds the giver's write to 14. Sent in
   cycle 11 instead, the giver's write lands in 12 and the lookup returns R 4.

   Block recipe: load the even keys 2 to 128 in ascending order at K = 7, then insert 121 while looking up 126
   and 127. The last leaf of the first level-1 node gives 126 to the empty first leaf of the second through
   the root key 128, which becomes 126. Expected: R 126 throughout.

Case 12, order of a rotation's writes (rule 12)
   Tree: root with no keys, gap 0 to slot 64. Slot 64 holds 10, gaps 0 and 1 to leaves 0 and 1. Leaf 0 holds
   4, 8 with gaps 0 to 2 to entries 0 to 2 (no route, R 4, R 8). Leaf 1 holds 12, gap 0 to entry 8 (R 10)
   and gap 1 to entry 9 (R 12).

   Messages: cycle 0 result 10 = R 8; 4 node 1 with keys 10, 12, gaps 0 to 2 to its entries 2, 0 and 1; 8
   node 64 with key 8, gaps 0 and 1 to leaves 0 and 1; 12 node 0 with key 4, gaps 0 and 1 to entries 0 and
   1.

   Lookups: keys 8 and 10 at every cycle from 0 to 16, three cycles apart, in three runs. Expected: R 8 and
   R 10. With the giver written first a lookup of 8 returns R 4, and with the separator written first it
   reaches leaf 1's gap 0 and returns R 10.

   Block recipe: load the even keys 2 to 16 in ascending order at K = 7 (a full leaf and an empty one under
   separator 16), then insert 13 while looking up 14, 15 and 16. Leaf 0 gives 14 to leaf 1 and 16 becomes
   14 in the level-1 node. Expected: R 14 for 14 and 15, R 16 for 16.
