Release 1.5: the egress mended at both speed grades
===================================================

Releases 1.1 to 1.4 carry two defects of the port's egress. A dropped packet read through during a crossbar
stall costs a later read, so a packet behind it can leave with an idle cycle inside or one cycle late. A link
that overruns one VL stops the port for every VL until a core reset. Release 1.5 mends both in ``ipp_egress``
(``r15/rtl.patch``), adds a case to the testbench for each of the four ways they were seen (``r15/tb.patch``),
and lays the mended design out anew at both speed grades.

Causes and mend
---------------

*Read admission.* A beat is read only while the output register, the skid entries and the beats in flight
leave room for it, since ``xbr_ready`` comes too late in the cycle to stop a read. ``held_beats`` counted
``patch_valid`` and ``send_valid``, which include the beat of a dropped packet, although that beat never takes
the output register or a skid entry. In the cycle after a dropped beat is read during a stall the count reached
4 (output beat, one skid entry, the next packet's first beat in the patch stage and the dropped beat in the
send stage) and no beat was read. ``held_beats`` now counts ``patch_forward`` and ``send_forward``.

*Overrun.* The egress granted among the VLs with a queued packet alone and then waited for a beat of the
granted VL. After an overrun the VL's queue still holds entries for beats that were overwritten, and its read
and write pointers can be equal (no beat seen) while the grant stays, since ``last_grant`` moves only when a
packet starts; inside a packet the same happens when the write pointer ends one turn of the 7-bit pointer past
the read pointer (96 beats beyond a 36-beat packet with 4 read). The credits keep the write pointer within 64
beats of the read pointer, and one beat a cycle is written, so a VL that is overrun always shows an occupancy
of 65 to 127 on the way. The egress now marks such a VL until the core reset, reads it without waiting for its
beats and ends each of its packets at 256 beats, the longest that PktLen allows. With legal traffic the mark is
never set and the egress is as before.

Cases
-----

Each case runs alone with ``+case=N`` in its run and is also part of the run without it. ``make
egress-cases`` runs each alone on release 1.5's copy, ``make egress-cases-fail`` each on the ECO's RTL with
release 1.5's testbench.

.. list-table::
   :header-rows: 1

   * - case (run)
     - on the design before the mend
     - on release 1.5
   * - 30 (drops)
     - B's beats leave in cycles 5, 7 to 11 after ``xbr0_ready`` rises (one idle cycle)
     - 5 to 10, back to back behind A
   * - 31 (drops)
     - C's first beat 14 cycles after it arrived, an idle cycle between B and C
     - C at 13 cycles, right behind B
   * - 32 (credits)
     - 3 of the 4 VL 1 packets leave; ``xbr0_valid`` last 1 20 cycles after ``xbr0_ready`` rose
     - all four, in order, VL 1's credits back, ports 1 to 3 untouched, every VL of every port after a
       core reset
   * - 33 (credits)
     - E = 96 to 104 beats beyond the 36-beat packet: none of the VL 1 packets leaves
     - every E from 84 to 104 passes

The cases were written from the Shiyan-IPP interface by a writer who did not write the mend. The reference
model follows no packet, credit or counter of a VL after its overrun until the core reset, and judges the
other VLs strictly: a copy of the design that corrupts one byte of every VL 1 beat fails case 32. With the
cases the bench's twelve runs took 98 s on the loaded machine (85 s before), over the 40 s that the sign-off
asks for its gate-level and mutant runs; the sign-off only notes it.

Layout trials
-------------

The mended copy's synthesis differs from the ECO's well outside the egress (17,603 cells at the standard grade
against 17,111; 500 more INVx2 on the update chain's outputs among them), so both grades were laid out anew
with the rules of releases 1.3.1 and 1.4, and judged by the flow's reports, ``signoff run --only slack`` and the
flat timing and partition means checks.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - s1
     - standard grade, release 1.3.1's settings
     - partition +28.2 ps setup, +5.8 ps hold; top +27.4 ps setup, -1.4 ps hold at FF on five ``cfg_clk`` to
       ``core_clk`` endpoints (flow 5.9 ps); partition power 115.35 mW (goal 115.27), clock 2.306 mW (2.25),
       314 clock buffers against 273
   * - s2
     - crossings repaired to 8 ps over the top's 10 ps hold margin
     - top +27.4 ps setup, +7.8 ps hold; flat +21.2 ps setup at SS, +7.8 ps hold at FF; partition means
       +4.9, +6.4, +0.3 and +0.7 ps at SS (limit 5); model check: the partition's view 5.6 ps optimistic on
       ``xbr_ready`` setup (fall) at SS
   * - s3
     - tree view margin 30 ps at the standard grade
     - ``u_port1`` +8.1 ps by the flow after the trim; not taken
   * - f1
     - fast grade, release 1.4's settings
     - partition hold -15.6 ps at FF: two skid pointers behind ``xbr_ready`` left without hold cells, whose
       setup at SS would fall to 10.1 and 11.7 ps under the 20 ps floor; top hold -11.4 ps
   * - f2
     - partition hold repair floor 8 ps
     - partition +15.3 ps setup, +6.4 ps hold; top +12.3 and +5.1 ps; flat -21.2 ps setup at SS on
       ``xbr_ready`` and -18.4 ps on the scan inputs, with the partitions 27 to 32 ps after the top's
       registers and no delay chain to take out
   * - f3
     - port paths' hold margin moved by the port delays' reference register's offset from the mean
     - the offset at the repair was 0.0 and -0.1 ps: no change, taken out
   * - f4
     - tree view margin 50 ps
     - the top's tree 35 ps longer, a scan input's hold into ``cfg_clk``'s registers -122.9 ps
   * - f5
     - tree view margin 30 ps
     - partitions within 4 ps of the top after the trim by the flow; top +14.3 ps setup, +8.5 ps hold; flat
       +5.3 ps setup at SS; partition means -0.5, +3.8, +5.7 and +7.1 ps at SS (limit 5)

   * - f6
     - the trims read each partition's insertion at the slew of its clock pin, by the slope of the views'
       clock tree paths (measured behind a BUFx16f at 8.9 ps of slew at SS, driven by the top at 18 to 31 ps)
     - partition means -3.9, -3.3, +0.5 and +0.8 ps at SS and +3.6, +4.1, +0.8 and +1.0 ps at FF, within
       0.3 ps of the flow's; flat +12.8 ps setup at SS; top +10.0 ps setup, +7.9 ps hold

Before f6, the flat hierarchy had put the partitions' registers 2.8 to 5.5 ps later than the flow's trims at SS,
by the slew at each pin (by ``sta`` on the flat layouts of s2 and f5: 18.5 to 31.2 ps of slew at the
partitions' first clock buffer, their insertion 210.4 to 213.1 and 246.3 to 248.2 ps against 207.6 and
243.2 ps measured behind a BUFx16f). f6 is the fast grade's release layout. The standard grade took the same
reading later (trials m2 and m3 below); its release layouts are s2's partition and m3's top.

Standard grade mended
---------------------

The first build of the standard grade missed its partition's power goals and failed two own checks. The model
check's arc, ``xbr_ready`` setup (falling) at SS, was traced in the view's own session: the timer gives 99.57 ps
(sign-off's 99.62 ps) through a full adder's carry output into its sum output (``_27574_``, FAx1 CON to SN),
and with that one arc disabled exactly the view's 94.04 ps. The view writer leaves out the library's timing
groups that start at an output pin. The partition means miss had the cause that trial f6 found at the fast
grade. The trials below were judged by the flow's reports, ``signoff run --only power`` on each partition
(runs try_t2 to try_tF, with the activity of the workload run) and ``--only slack`` on the top, and the own
checks.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - m1
     - every view session times each port again from zero port delays and raises a table that lies more than
       1 ps under the timer's figure
     - one table moves, the partition's ``xbr_ready`` setup (fall) at SS in both modes, +5.53 ps; the fast
       grade's views are unchanged byte for byte; model check PASS on every view of both levels
   * - m2
     - the standard top's trims read each partition's insertion at its pin's slew (the procedures move into
       release 1.3.1's file; the fast grade rebuilds byte for byte)
     - the partitions +13.0, +9.1, +6.0 and +5.8 ps after the top's mean after the trim, no delay chain to take
       out
   * - m3
     - m2 with the tree view margin at 30 ps
     - partition means +2.6, +3.5, +1.7 and +3.1 ps at SS and -1.9, -4.5, -0.1 and -1.8 ps at FF; flat
       +21.2 ps setup at SS, +7.8 ps hold at FF; top +35.7 ps setup, +4.5 ps hold by ``--only slack``; top
       cell area 2,043.8 um2 by the flow (sign-off's count: 1,970.2, goal 2,060); the release layout
   * - p1
     - partition: each memory tap the smallest cell that meets the advance window and slew limit
     - 115.33 mW, clock 2.284 mW (goals 115.27 and 2.25); 15 taps, 5 of them BUFx6f; with m3's top, partition
       means ``u_port1`` +6.4 ps at SS (fails)
   * - p2
     - partition: leaf clusters of up to 40 registers within 50 um
     - 115.35 mW, clock 2.200 mW; 283 buffers against 291; three memories stay on their leaves, whose data
       inputs take 677 hold buffers against 64 (+0.14 mW)
   * - p3
     - p1 and p2
     - 115.32 mW, clock 2.187 mW; the partition's insertion 230.5 ps against 207.6 ps; with m3's top the
       partitions 23 to 35 ps late after the trim; at a 55 ps margin partition means pass (+0.6 to +2.6 ps at
       SS), with 821 hold cells against 544 and a cell area of 2,104.7 um2 by the flow; not signed off
   * - p4
     - p3 with the power recovery on the global routes at 6 ps instead of 12 ps
     - 115.32 mW, clock 2.187 mW; no change
   * - p5
     - p2 with taps allowed to load a feed net to 66 ps (the taps' own outputs at 60 ps)
     - 115.33 mW, clock 2.192 mW; two memories still on their leaves, 468 hold buffers
   * - p6
     - p3 with a 66 ps limit on the taps' outputs too
     - stopped at the tree stage: taps at 88 ps, over the 75 ps clock-path limit

The partition's power outside its clock tree is release 1.3.1's (113.04 mW against 113.05 mW), and its tree is
larger than release 1.3.1's because the builder made 276 leaf buffers for 6,059 clock pins where release
1.3.1 made 245. Larger leaf clusters (p2, p3, p5) bring the tree within its goal, but the hold buffers of the
memories that no tap then serves take the saving back, and the longer tree costs the top 277 hold cells
(p3).
No tree tried brings the total under 115.27 mW, so the release keeps the partition of the first build (s2) and
its power misses stand in ``signoff/pending``.

Sign-off
--------

The figures of ``runs/signoff.csv`` come from ``signoff run CONFIG --record`` on the release layouts (a run
with ``--release`` refuses ``--record``): run record-1.5 for both fast levels and the standard partition, whose
layout did not change, and run record-1.5-top for the standard top. That run had no report of the partition's
run on the same GDS, so its power and IR could not run; power was recorded by ``--record --only power,levels``
with the partition's report of record-1.5 and that run's GDS, which equals the rebuilt one but for its date
stamps (``scripts/gds_digest.py``).

Release run release-1.5: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 2b595a0 with empty
``build/`` and ``HOME``, 117 minutes. The rebuilt final DEF of every level equals the working build's.

.. code-block:: text

   SIGNOFF PASS ipp_port_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shiyan_ipp_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ipp_port_r15 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna,
     rebuilt, levels, faults
           fail power_mw: 115.35 (at most 115.27)
           fail clock_power_mw: 2.3055 (at most 2.25)
   SIGNOFF FAIL shiyan_ipp_r15 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen,
     antenna, rebuilt, faults
           fail ipp_port: build/signoff/ipp_port_r15/report.json says FAIL
           fail power_mw: 476.12 (at most 476)
   FAIL make signoff: a grade failed, as its lines above say

Every own check passed at both grades, with its failing case, and the egress cases with theirs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1 (standard)
     - 1.5 standard
     - 1.4 (fast)
     - 1.5 fast
   * - partition setup at SS / hold at FF
     - +29.5 / +6.1 ps
     - +28.2 / +5.8 ps
     - +25.3 / +6.8 ps
     - +15.3 / +6.4 ps
   * - top setup at SS / hold at FF
     - +36.7 / +7.4 ps
     - +35.7 / +4.5 ps
     - +32.9 / +7.5 ps
     - +10.0 / +7.9 ps
   * - flat setup at SS / hold at FF
     - +22.0 / +8.1 ps
     - +21.2 / +7.8 ps
     - +22.2 / +8.1 ps
     - +12.8 / +7.9 ps
   * - partition power (clock, leakage)
     - 115.18 mW (2.130, 2.331)
     - 115.35 mW (2.306, 2.327)
     - 130.19 mW (2.534, 2.336)
     - 130.32 mW (2.498, 2.357)
   * - block power (the top's own clock)
     - 475.45 mW (0.543)
     - 476.12 mW (0.582)
     - 537.32 mW (0.665)
     - 538.57 mW (0.761)
   * - cell area, partition / top
     - 3,835.0 / 2,003.8 um2
     - 3,856.0 / 1,970.2 um2
     - 3,865.4 / 1,999.6 um2
     - 3,899.9 / 2,067.4 um2
   * - partition means, flat, at SS
     - -3.6 to 0.0 ps
     - +1.7 to +3.5 ps
     - -0.5 to +1.6 ps
     - -3.9 to +0.8 ps
   * - mutants, partition
     - 28/30, 17/20
     - 28/30, 16/20
     - 28/30, 17/20
     - 28/30, 16/20

The control draw lost one catch at the partition in both grades: two of its twenty mutants fall in the mended
logic and survive (``beat_index == 8'hff`` inverted, which changes only an overrun VL's packets, whose data is
undefined, and ``overrun[select_vl]`` stuck at 1 in the packet end, which shows only on a packet of more than
256 beats; no case sends one).

Not run or not met
------------------

The standard grade misses release 1.3's power goals at both levels, and its top's levels check fails with the
partition's run (rows in ``signoff/pending``), so release 1.5 is not signed off; the fast grade is. No case
with a packet of more than 256 beats was written for the surviving mutant. The testbench's runs take 56 to
57 s in all against the 40 s that sign-off advises. The testbench is among the locked files; a version that
takes the separate sampling step out of each clock cycle was measured in a clone (runs 26% shorter, every run
log, figure, coverage and mutant verdict the same at both levels, its bench check at the top about a minute
shorter) and is not applied.

CI (``.ci/run`` on a clean clone of 6215bcd with an empty ``HOME``) passed in 1,389 s on the idle 15-core
machine (run ci-1.5-idle): the flow's steps took about 250 s, the partition's bench check ended with its
mutants after 1,002 s and the block's after 1,372 s, each of their bench and coverage checks after 710 s, most
of which is the simulator's build of the whole chip.
