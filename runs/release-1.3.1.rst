Release 1.3.1: clock power at its causes
========================================

Release 1.3 missed its clock power goals at both levels (2.263 mW against 2.25 at the partition, 0.627 mW
against 0.60 at the top) and lost 22.7 ps of the top's setup at SS against release 1.2. Release 1.3.1 keeps
release 1.3's RTL, netlists, constraints, configurations, limits and goals, mends the clock structures at their
causes (specification, section Release 1.3.1), and runs every stage from one script. This record holds the
causes as they were traced, the trials, the review, the figures of releases 1.2, 1.3 and 1.3.1, and the
rebuild of releases 1.1 and 1.2.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - v1 to v16
     - layout trials of the partition and the top, below; v16 is the release layout
   * - trace-1.3.1
     - the clock path to each partition's pin at SS on the routed tops of releases 1.2, 1.3 and 1.3.1 (flow
       timing, a scratch session), and the crossings' worst slacks on the tops of 1.3 and 1.3.1
   * - review-1.3.1
     - the review of the clock changes on copies of the layouts of trial v13 (design review, section Clock
       structure of release 1.3.1)
   * - identity-1.3.1
     - a build of releases 1.1 and 1.2 from the working tree of 36fa20b (the scripts of one copy), compared
       with the clean build of b6501b6 that run release-1.3 made
   * - record-1.3.1
     - ``signoff run --record`` of ``ipp_port_r13`` (43 minutes) and of ``shiyan_ipp_r13`` on the layouts of
       v16, each in its own clone of 38fa324, the partition's rows committed in 26444a0
   * - signoff-1.2-131
     - ``make signoff-1.2`` on a clean clone of 38fa324
   * - release-1.3.1
     - ``make signoff SIGNOFF_FLAGS=--release`` on the release commit

Causes
------

*Partition clock power.* In release 1.3 the partition's tree builder was given BUFx4 to BUFx12f below the
root and BUFx16f as the root buffer. It roots the tree behind each clock gate with a root buffer too, so all
87 gated subtrees began with a BUFx16f driving their 28 to 64 registers. Named as a list, the root buffers are
picked by load. The 26 memory clock pins had 23 taps, one a pin, where a register file's two clock pins sit
side by side. Of the partition's 6,030 registers 5,390 (89.4%) stand behind a clock gate, and the top's
1,818 of 2,006 (90.6%).

*The top's tree.* At SS, by the flow's timing on the routed tops:

.. list-table::
   :header-rows: 1

   * - release
     - trunk to the leaf before each partition pin
     - trim cells at the pin
     - pin
     - partition insertion
     - top registers' mean
   * - 1.2
     - 225.5 to 233.1 ps, 5 levels
     - one BUFx4f_L, 27 ps
     - 253.1 to 260.2 ps
     - 208 to 211 ps (views' midpoint)
     - 463.7 ps
   * - 1.3
     - 214.3 to 227.3 ps, 5 levels
     - two RVT cells of 58 ps at ``u_port0`` and ``u_port1``, one of 44 ps at the others
     - 271.4 to 273.5 ps
     - 228.0 ps, with the driving cell's 5.6 ps
     - 503.0 ps
   * - 1.3.1
     - 174.7 to 179.0 ps, 5 levels
     - one cell of 19 to 23 ps
     - 197.8 to 201.0 ps
     - 218.0 ps behind a BUFx16f
     - 419.8 ps

The top's tree grew in release 1.3 because the builder balanced each partition's pin by its view's longest
clock path, 253.5 ps at SS (230.8 ps in 1.2), which the memories' taps and the subtrees' BUFx16f had
lengthened, while the flow trimmed the partitions to their registers' mean, 228.0 ps: the pins were built
early, the trim then filled the gap with two cells of up to 58 ps, and the top's own registers were padded
with chains of fanout-one BUFx4 (57 BUFx4 in 1.3's top tree against 29 in 1.2). The insertion also held the
partition constraints' driving cell. The port buffer into ``xbr2_ready`` drove the pin at 45.8 ps because
power recovery on the global routes took it from BUFx3_SL to BUFx2_R on estimated wires (21.6 ps by the
estimate); the routed wire made it slow, and the repair after routing did not act at a 0 ps margin.

*cfg_clk's chain.* Its length follows ``core_clk``'s latency at the top's registers, less ``cfg_clk``'s own
tree of about 175 ps. The crossings keep 10.3 ps (``cfg_clk`` to ``core_clk``) and 11.3 ps (``core_clk`` to
``cfg_clk``) of hold at FF on the routed top of 1.3.1, 9.9 and 13.5 ps on 1.3's, so the two trees must end
within about 5 ps of each other at both corners; the chain follows the tree down: 20 buffers in 1.3, 14 in
1.3.1.

Trials
------

Each trial was judged on the routed levels by the flow's timing, by the project's flat check where named, and by
an estimate of sign-off's clock power: the release-1.3 sign-off run's workload activity laid on the trial's final
netlist and parasitics at TT, with each new clock buffer taking its source's activity (a scratch script, not
committed). On release 1.3's layouts the estimate read 2.297 mW at the partition and 0.632 mW at the top, against
sign-off's 2.263 and 0.627, so it reads 1.5% and 0.9% high.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what it showed
   * - v1
     - partition: the root buffer list BUFx4 to BUFx16f; one tap per memory or per two memories within 25 um, each
       pin at least 5 ps earlier than on its leaf and 5 ps ahead at FF; taps BUFx4f to BUFx8
     - the 87 gated subtrees began with BUFx6f (77), BUFx12f (7), BUFx8 (2) and BUFx4 (1), the clock's root stayed
       BUFx16f; clock power estimate 2.187 mW (2.297 for release 1.3); 8 taps, but no register file (two clock
       pins) found a tap under 60 ps of slew and all eight stayed on their leaves; no pair of memories fitted
   * - v2
     - BUFx12f among the tap cells
     - 13 taps for 18 memories (BUFx12f on the register files); estimate 2.162 mW; 1,044 hold cells (1,158 in
       release 1.3); setup +23.8 ps at SS, hold +7.7 ps at FF
   * - v3
     - partition's insertion from the clock port's loads (221.1 ps against 225.7 from the port); top: tree views at
       the mean, ports' buffers out of power recovery, setup repaired to 10 ps after routing
     - the top's tree 220 to 464 ps at the clock tree stage against 266 to 554 ps, registers' mean 417.6 ps at SS
       against 503.0 ps, ``cfg_clk``'s chain 14 buffers against 20; top clock estimate 0.661 mW (more BUFx16f in the
       trunk); two partitions 7.6 ps early after routing with no cell at their pins to trim
   * - v4
     - top: root buffer BUFx16f alone
     - estimate 0.608 mW; partitions 6 to 12.6 ps late, which no trim mends; 1,260 hold cells
   * - v5
     - top: the top's own sinks behind one buffer at the port
     - estimate 0.635 mW, 927 hold cells, partitions up to 12 ps late; dropped
   * - v6
     - top: tree buffers without BUFx16f
     - estimate 0.597 mW, 769 hold cells
   * - v7
     - top: skew limit 45 ps
     - estimate 0.533 mW; 532 hold cells; partitions within 2 ps; port registers -20.0 to +0.3 ps of the mean;
       setup +11.2 ps at SS on ``xbr3_ready``, through a 41 ps BUFx2 that the repair on the global routes put at
       the partition's pin
   * - v8
     - setup repaired to 25 ps after routing
     - +12.3 ps: the repair left that buffer; without it, probed, the path had +59.5 ps of setup at SS and +19.5 ps
       of hold at FF
   * - v9
     - the nets into the partitions' ``xbr_ready`` pins kept unbuffered
     - setup +25.9 ps, hold +9.8 ps at FF, 597 hold cells, estimate 0.533 mW
   * - v10
     - the first build of all stages with the final partition (ports' buffers out of power recovery at both levels)
     - partitions +20 and +11 ps late at the top, 1,142 hold cells: the builder's balance of the pins moves by
       up to 29 ps with small changes in the partition
   * - v11
     - tree views at the mean plus 30 ps
     - partitions early, but one more cell at the route stage put two of them 10 ps late; 990 hold cells
   * - v12 to v14
     - the trim takes a cell out again where it does not come closer; wider LVT, SLVT and HB delay cells
     - two partitions 6 to 8 ps late at FF, 5 ps early at SS in the flat check: with a cell at the pin the
       partitions' offsets at SS and FF lay up to 12.6 ps apart
   * - v15
     - mean plus 12 ps and 20 ps; trim by threshold voltage on the routed database
     - at 12 ps the flat check found one partition 8.7 ps early at SS, the trim by threshold voltage brought it to
       -0.4 ps, and another stayed at -6.4 ps; the flow's insertion, read behind the constraints' BUFx4, lay 2.7 ps
       over the one behind a BUFx16f, as the top drives the pin; at 20 ps the partitions came out 6 to 11 ps early
   * - v16
     - the insertion read behind a BUFx16f; SLVT cells that cannot go to RVT take LVT in the recovery stage
     - the release layouts: partition SLVT 2.0% (3.3% in v10), its first record run having missed the leakage goal
       by 0.4 uW; top flat means -3.6 to 0.0 ps at SS and +3.2 to +4.7 ps at FF, setup +25.3 ps and hold +10.3 ps
       by the flow, 669 hold cells, clock estimate 0.549 mW

Review
------

One reviewer with no part in the change worked the cases on copies of the layouts of trial v13 (design
review, section Clock structure of release 1.3.1): seven findings, DR-47 to DR-53. DR-47 (high: the flat
trim missed its 5 ps budget at both corners) and DR-48 (the insertion read behind the constraints' BUFx4) led
to trials v15 and v16; the release layout passes the flat check. DR-49 (ports' buffers resized by the repair
after routing), DR-50 and DR-51 (a few tap and subtree slews over the 60 ps aim, under the 75 ps limit) and
DR-53 (the flat check's reading order) are open and listed in the README; DR-52 corrected the specification.

Before and after
----------------

Release 1.2 is run release-1.2 (commit 97fdad0), release 1.3 run record-1.3 on its release layouts, and
release 1.3.1 run record-1.3.1 on the layouts of v16, with the top's power, IR drop and the own checks from run
release-1.3.1, which builds those layouts again. Tree buffers and taps are counted in the final DEFs; insertion
is sign-off's clock latency of the registers.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - partition 1.3.1
     - top 1.2
     - top 1.3
     - top 1.3.1
   * - clock power (mW), goal 2.25 and 0.60
     - 2.246
     - 2.263
     - 2.130
     - 0.602
     - 0.627
     - 0.543
   * - tree buffers: BUFx16f, x12f, x8, x6f, x4
     - 91, 78, 6, 74, 21
     - 88, 74, 2, 90, 2
     - 1, 54, 10, 181, 9
     - 39, 14, 42, 54, 29
     - 31, 22, 48, 32, 57
     - 3, 33, 15, 41, 40
   * - clock gates' subtree roots
     - 87 BUFx16f
     - 87 BUFx16f
     - 77 BUFx6f, 7 BUFx12f, 2 BUFx8, 1 BUFx4
     - mostly BUFx16f
     - 23 BUFx16f
     - BUFx4 to BUFx12f, one BUFx16f
   * - memory taps; trim cells at the partitions' pins; ``cfg_clk`` chain
     - none
     - 23 for 26 clock pins
     - 13 for 18 memories
     - 4 trim cells; chain of 11 RVT
     - 6 trim cells; chain of 20 LVT
     - 4 trim cells; chain of 14 LVT
   * - clock latency at SS, TT, FF (ps)
     - 214.0 at SS
     - 225.6, 167.1, 134.7
     - 223.0, 164.7, 132.4
     - 467.8 at SS
     - 508.7, 377.5, 304.3
     - 418.2, 312.6, 252.5
   * - clock skew and slew (sign-off's figures, ps)
     -
     - 37.2 and 42.2
     - 31.8 and 41.3
     -
     - 28.1 and 29.5
     - 30.2 and 39.3
   * - worst clock slew at SS, own check (ps)
     - 64.0
     - 63.1
     - 63.5 ps (a memory tap)
     - 62.9
     - 61.3
     - 66.2 ps (``cfg_clk`` 44.7 ps)
   * - setup at SS, sign-off
     - +36.2 ps
     - +32.7 ps
     - +29.5 ps
     - +39.4 ps
     - +16.7 ps
     - +36.7 ps
   * - hold at FF, sign-off
     - +11.9 ps
     - +5.3 ps
     - +6.1 ps
     - +10.6 ps
     - +5.3 ps
     - +7.4 ps
   * - hold cells (``make hold-classes``)
     - 3,638
     - 1,380
     - 1,259: 801 from a block input, 416 memory input, 20 register to register, 22 scan hop
     - 1,583
     - 676
     - 684: 471 from a block input, 172 register to register, 34 to a block output, 5 memory input, 2 scan hop
   * - power (mW), goal 115.27 and 476.0
     - 115.48
     - 115.26
     - 115.18
     - 476.66
     - 475.82
     - 475.45
   * - leakage (mW), goal 2.333 and 0.271
     - 2.335
     - 2.332
     - 2.331
     - 0.273
     - 0.261
     - 0.262
   * - cell area (um\ :sup:`2`), goal 3,950 and 2,060
     - 4,017.2
     - 3,872.4
     - 3,835.0
     - 2,078.3
     - 2,014.7
     - 2,003.8
   * - RVT, LVT, SLVT share of cells
     - 82.2%, 14.9%, 2.9%
     - 86.8%, 10.5%, 2.7%
     - 89.7%, 8.0%, 2.4%
     - 87.0%, 8.3%, 4.7%
     - 93.0%, 6.5%, 0.5%
     - 89.6%, 10.2%, 0.2%
   * - placed standard cells (no taps or fill)
     - 24,533
     - 22,413
     - 22,075
     - 16,219
     - 15,228
     - 15,212

Flat, by the own checks: setup +22.0 ps at SS and hold +8.1 ps at FF in both modes (+22.3 and +8.1 ps in 1.3); the partitions' register means -3.6 to 0.0 ps from the top's at SS and +3.2 to +4.7 ps at FF (``make partition-means``; -7.9 to -7.3 ps at SS in 1.3). The block, counted as the top's cells and four partitions' (no taps or fill),
has 103,512 placed cells in release 1.3.1 (104,880 in 1.3), 120,748 with taps, and 74 SRAMs.

Where the figures moved, and why:

* Clock power fell by 0.133 mW at the partition, about half of it in the gated subtrees' roots (BUFx16f to
  BUFx6f on low activity) and the rest in the taps (13 against 23; the register files' two pins share one
  BUFx12f) and the smaller clock tree of the memories' neighbours. At the top it fell by 0.085 mW: the
  tree lost 58 buffers, most of them the fanout-one BUFx4 that padded the top's registers against the
  partitions' longest clock path, and the chain lost 6.
* The top's latency fell by 90 ps at SS (508.7 to 418.2): the pins are balanced by the partitions' mean, the
  insertion lost the driving cell's delay, and the trim needs one cell a pin.
* The top's setup at SS rose from +16.7 to +36.7 ps: the ``xbr_ready`` paths keep their port buffers (BUFx6f_L)
  and no second buffer at the pin.
* The partition's leakage goal (2.333 mW) was missed by 0.4 uW in the first record run of v10's partition,
  before the recovery stage moved SLVT cells to LVT; the SLVT share went from 3.3% to 2.0% by the flow's count.

Releases 1.1 and 1.2
--------------------

The stage scripts of release 1.1 now serve release 1.3.1 as well, so the frozen clock tree and route scripts,
their settings and the common route procedures changed. A build of releases 1.1 and 1.2 from those scripts
(run identity-1.3.1, ``make steps`` of both releases' build steps in a clone with its own ``build/``) gave
every final netlist, DEF and view byte for byte as the clean build of b6501b6, and every GDS with the same
records once the dates of its library and structures are set to zero (``scripts/gds_digest.py``); the
manifests differ only in their commit, times and the GDS files' plain checksums. The netlists and DEFs are
those of release 1.3's record:

.. code-block:: text

   df08420268ad64fde66abc821946e073  build/layout/ipp_port/final.v
   ba8bf52f7572363bdc41276611385522  build/layout/ipp_port/final.def
   0ecb63edfbe1daafa609fdab9381d02c  build/layout/shiyan_ipp/final.v
   d227bbf364b24304ae0b77d552faaec0  build/layout/shiyan_ipp/final.def
   bc9b42251cc2e35b23c6a717a58c287a  build/eco/layout/ipp_port/final.v
   416b03c060e4c09f887f8a819e06f1d9  build/eco/layout/ipp_port/final.def
   719acf267beef90a5b6accc0d45ae6f5  build/eco/layout/shiyan_ipp/final.v
   4b66cdfda88b17e70d9610544da73343  build/eco/layout/shiyan_ipp/final.def
   aab955b4fdeedd36906b83ecd616b9f6  build/layout/ipp_port/final.gds (dates zeroed)
   4420251f8d12d89442f0c2bc457628b7  build/layout/shiyan_ipp/final.gds (dates zeroed)
   027948dbdadc57552b040bf812469bfa  build/eco/layout/ipp_port/final.gds (dates zeroed)
   36edc417801c99b586562e4f9397fab7  build/eco/layout/shiyan_ipp/final.gds (dates zeroed)

Of the 72 files compared, the 60 that are not GDS or manifests matched byte for byte.

Release run
-----------

Run release-1.3.1: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 12abc51 with an empty
``build/`` and an empty ``HOME``, 111 minutes, beside run signoff-1.2-131 and, for its last 20 minutes, CI. It
built both levels of release 1.3.1 byte for byte as the layouts of the record runs (the partition's sign-off
figures and the flat means equal to the last digit), and ended ``make signoff: no sign-off run failed and every own check passed``:

.. code-block:: text

   ipp_port_r13: SIGNOFF PASS ipp_port_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults
     goals: power_mw 115.18 (at most 115.27), clock_power_mw 2.1298 (at most 2.25), leakage_power_mw
     2.3308 (at most 2.333), cell_area_um2 3835 (at most 3950), die area
     setup +29.5 ps at SS, hold +6.1 ps at FF, IR 0.40%, mutants 28 of 30 and 17 of 20, coverage 100%
   shiyan_ipp_r13: SIGNOFF PASS shiyan_ipp_r13: 30 passed; not applicable: frozen, antenna, rebuilt,
     faults
     goals: power_mw 475.45 (at most 476.0), clock_power_mw 0.5425 (at most 0.60), leakage_power_mw
     0.2616 (at most 0.271), cell_area_um2 2003.8 (at most 2060), the bench's and die area
     levels: the partition's run passes; setup +36.7 ps at SS, hold +7.4 ps at FF, IR 1.79%
   own checks: 26 of 26 PASS

The top's record check compared its power with release 1.3's row (475.817 mW), which the release commit still
held; the top's own ``--record --only power`` run renewed it afterwards (475.446 mW, commit e4c86ce).

Run signoff-1.2-131 (``make signoff-1.2`` on a clean clone of fa47e2a, after the last change to a file that
its stages read): ``ipp_port``, ``shiyan_ipp``, ``ipp_port_eco`` and ``shiyan_ipp_eco`` SIGNOFF PASS and every own check of both releases passed, in 127 minutes: ``make signoff-1.2: no sign-off run failed and every own check passed``. A first run at 38fa324 failed ``ipp_port_eco``'s equivalence check with 440
registers undecided: its solver ran out of time with four sign-off runs on the machine (742 s against 72 s in
run release-1.3), and it was stopped and started again with fewer beside it.
