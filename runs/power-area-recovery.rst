Power and area recovery
=======================

Release 1.3 lays out release 1.2's function anew for power and area, with the same limits (specification,
section Release 1.3). This record holds the analysis of the routed release-1.2 levels, the trials that led to
the release-1.3 flow, the review, and the figures before and after at each level and flat.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - analysis-1.2
     - ``make recovery-tables`` on the routed levels of release 1.2 (``build/eco/layout``, byte for byte those
       of run release-1.2) and its two sign-off runs, at commit 1b2fa16 with the tables' scripts then
       uncommitted; the tables are in ``runs/power-area-recovery/tables-1.2.rst``
   * - budget-probe-1.2
     - the worst hold slack at each partition pin group in the routed block of release 1.2 with the partition's
       views, in both modes at SS and FF (an open-timer session on the final netlist and SPEF), which the
       early budgets of release 1.3 were derived from
   * - t1 to t12, u1 to u10
     - the layout trials of the partition and the top, below
   * - review-1.3
     - the review of the change, on copies of the layouts of trials t9 and u4 (design review, section Power and
       area recovery)
   * - record-1.3
     - ``signoff run --record`` of ``ipp_port_r13`` and then ``shiyan_ipp_r13`` on the layouts of t12 and u10
   * - own-checks-1.3
     - every own check on the layouts of t12 and u10

Analysis of release 1.2
-----------------------

Run analysis-1.2 made the tables of ``runs/power-area-recovery/tables-1.2.rst``: the sign-off's power split,
the instance power table by unit and by kind of cell, cell area by kind, the threshold voltage mix with the
setup slack of each group, the hold cells by class and the hold slack behind them at FF. The specification's
section Release 1.3 gives the causes that they show and the targets derived from them. In short: the standard
cells draw 11.4 mW of the partition's 115.5 mW (the memories the rest) and 3.2 mW of the top's own; hold cells
were 6.4% and 5.4% of the two levels' cell area and 0.41 and 0.11 mW; no endpoint behind a partition hold
cell had less than +16 ps of hold slack at FF; the memories hold 2.320 of the partition's 2.335 mW of leakage.

Run budget-probe-1.2 read the worst hold slack at each partition pin group in the routed block of release 1.2
at FF: ``lnk`` +46.9 ps (func) and +42.8 ps (shift), ``xbr_ready`` +39.0 and +34.9 ps, the outputs from +78.3
ps up, ``upd_in`` +76.8 ps, ``sts_out`` of ``u_port3`` +47.3 ps and ``scan_in`` +78.3 ps (shift). Most of it
was the partition's own over-fix, which the one repair of release 1.3 removes; the link's budget is therefore
derived from its terms (design review DR-42), not from this slack.

What changed
------------

The specification's section Release 1.3 describes each change: the partition's early budgets, ``cfg_clk``'s
window on the crossings, tap buffers that clock the memories up to 60 ps ahead of the registers, the top
balanced by the routed partition's mean insertion at the worse of SS and FF, ``cfg_clk``'s delay chain of LVT
buffers, one hold repair a level on the extracted wires that gives each short endpoint the smallest delay cell
covering its shortfall, with ``scan_en`` free in shift mode and 8 and 5 ps more on the top's port paths in
shift mode, power recovery on the global routes, and a recovery stage on the routed database that moves LVT
and SLVT cells to RVT in their own footprint down to a setup and a hold floor. Releases 1.1 and 1.2 keep their
scripts: the trials changed no file that their stages read, and a clean build at 470cbee gave release 1.1's
and 1.2's final netlists and DEFs byte for byte those of a build of 1b2fa16 (below).

Trials
------

Each trial is a layout of one level from placement to GDS (the partition in about 2.5 minutes, the top in about
3), judged by its stage logs, ``make hold-classes`` and, from t11 and u6 on, the flat timing check. Hold cells
are counted by the current rule of ``make hold-classes`` where the trial was counted again, else by its first
rule (names ``holdN`` only), which left out the release-1.3 repair's ``hold_needN`` (t8 on). Setup and hold
are the flow's own figures on the final wires, at SS and FF.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells
     - setup, hold (ps)
     - reading
   * - t1
     - first partition: memory clock pins moved up the tree, hold margins 8, 7 and 6 ps in the clock tree,
       global route and route stages, ``repair_timing -recover_power`` on the routed database
     - 2,601
     - +14.4, +10.5
     - a memory pin moved up alone took a wire to the upper net and reached 98 to 139 ps of slew, so no pin
       moved; the power recovery resized cells and changed the pins of 1,113 nets, which the stage's own check
       refused, so the routed recovery swaps threshold voltage only
   * - t2
     - a tap buffer at each memory pin, fed one to three levels up
     - 1,330 at the clock tree stage (release 1.2: 2,046)
     -
     - memories clocked up to 50 ps ahead of the registers' mean
   * - t3
     - link budget 0 ps, ``xbr_ready`` -10 ps, margins 3, 6 and 6 ps
     - 2,717
     - +21.8, +10.8
     - the budgets moved little while three repairs still stacked their margins
   * - t4
     - hold repaired after detailed routing only, margin 6 ps
     - 2,177
     - , +9.6
     - one repair on the extracted wires
   * - t5
     - that repair with HB2 to HB4, then HB3 and HB4, then delay cells only (no buffers)
     - 1,999, 1,994, 1,894
     - , +9.3
     - the repair's buffers, named like its delay cells, had still been used
   * - t6
     - tap slew up to 64 ps
     - 1,938
     - , +4.2
     - hold under the guard: back to 60 ps
   * - t7
     - constraints read again after extraction
     - 1,881
     -
     - the port delays' reference register is chosen with the routed wires
   * - t8
     - hold repair by need (one cell an endpoint), margin 6 ps
     - 1,246
     - , +5.0
     - the first version read the path slack in seconds, so every shortfall looked like the margin and the
       cells grew one size a pass
   * - t9
     - margin 8 ps, recovery floor 20 ps, shortfall in ps
     - 1,298
     - +38.8, +6.9
     - the layout that the review read
   * - t10
     - ``xbr_ready`` back at -25 ps (u5), setup checked after each pass under a 12 ps floor
     - 1,293
     - +25.5, +6.3
     - one endpoint (``u_egress.skid_count[1]``) left without cells
   * - t11
     - after the review: link -6 ps, ``scan_en`` free in shift mode for the repair, cells taken back where not
       needed, recovery held to a hold floor
     - 1,380
     - +17.2, +7.3
     - a delay cell on ``xbr_ready``'s path inside the partition left 17.2 ps, under the recovery's floor, so
       recovery moved no cell; the top read that path 6 ps worse
   * - t12
     - no delay cell may take a path under the 20 ps recovery floor; recovery floors at the stage's start where
       lower
     - 1,380
     - +27.5, +6.4
     - the release layout
   * - u1
     - first top: release 1.2's hold repair with HB2 to HB4 after routing, partitions balanced by the
       partition's mean insertion
     - 1,368
     - +17.1, +11.7
     - partitions within 3.6 ps of the top's mean at SS and FF by the flow's estimate
   * - u2, u3
     - hold repair by need; then with the shortfall in ps and chains of HB4 for large ones
     - , 904
     - , -31.6; +20.0, +5.2
     - the AXI4-Lite inputs needed about 120 ps, all of it the ``cfg_clk`` window counted at both ends
   * - u4
     - the ``cfg_clk`` window on the crossings
     - 679
     - +20.1, +7.0
     - the layout that the review read; flat hold at FF +5.2 ps
   * - u5
     - margin 10 ps, recovery floor 25 ps, partition's ``xbr_ready`` at -10 ps
     - 848
     - -32.5, +9.0
     - a delay cell of 67 ps at SS ahead of ``u_port0/xbr_ready`` broke setup; the partition's budget went
       back to -25 ps and the repair now checks setup
   * - u6
     - after the review: ``cfg_clk``'s chain of LVT buffers, trim by the worse corner, ``scan_en`` free in
       shift mode
     - 381
     - +11.4, +8.4
     - the balanced ``cfg_clk`` tree took most of the crossings' hold cells away
   * - u7
     - as u6 with t12's partition
     - 364
     - +12.9, +7.5
     - flat hold in shift mode at SS -5.2 ps, ``scan_en`` to ``u_axi.ar_word[4]``: the scan clock's mean over the
       whole block lies 16.2 ps before the top's own at SS
   * - u8, u9
     - 18 ps, then 12 ps more margin on paths from the top's ports in shift mode
     - 1,394, 1,101
     - +12.9, +7.5
     - most of the added cells sat on the links, which the flat hierarchy did not need
   * - u10
     - 8 ps more at SS and 5 ps at FF on those paths
     - 676
     - +12.9, +7.5
     - the release layout; flat timing passes in both modes

Review
------

The change went to a reviewer who had no part in it, with the requirements and the specification, and the
cases were worked on copies of the layouts of t9 and u4 (design review, section Power and area recovery,
DR-40 to DR-46). One fault was high: the flat hierarchy failed hold in shift mode at SS by 30.1 ps, from
``scan_en`` to the scan enables of ``cfg_clk`` registers behind clock gates, which the flow's repair never saw
because it held ``scan_en`` at 1. Each fault's fix went into t11 and u6 and the trials after them; the flat
check of u7 then found the shift-mode reference of the top's port paths (u7 to u10).

Before and after
----------------

Release 1.2 is run release-1.2 (commit 97fdad0); release 1.3 is run record-1.3 on the layouts of t12 and u10,
which the release run below builds again. Hold cells are counted by ``make hold-classes`` (any cell that a hold
repair added, by name or delay cell); power is the sign-off's, over the workload's steady window at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
     - target 1.3
   * - hold cells
     - 3,638
     - 1,380
     - 1,583
     - 676
     - 1,798 and 839
   * - from a block input, memory input, register to register, scan hop, to a block output
     - 2,167, 1,111, 195, 145, 20
     - 879, 442, 25, 32, 2
     - 279, 26, 556, 29, 678
     - 454, 8, 173, 5, 36
     -
   * - placed standard cells (no taps or fill)
     - 24,533
     - 22,413
     - 16,219
     - 15,228
     -
   * - cell area (um\ :sup:`2`)
     - 4,017.2
     - 3,872.4
     - 2,078.3
     - 2,014.7
     - 3,950 and 2,060
   * - power (mW)
     - 115.48
     - 115.26
     - 476.66
     - 475.82
     - 115.27 and 476.0
   * - internal, switching (mW)
     - 80.07, 6.07
     - 79.95, 5.98
     - 7.15, 1.83
     - 7.13, 1.89
     -
   * - sequential, combinational, macro (mW)
     - 3.83, 5.34, 104.06
     - 3.79, 5.17, 104.04
     - 0.43, 2.18, 473.45
     - 0.43, 2.17, 472.59
     -
   * - clock power (mW)
     - 2.246
     - 2.263
     - 0.602
     - 0.627
     - 2.25 and 0.60, missed at both
   * - leakage (mW), of it the memories'
     - 2.335, 2.320
     - 2.332, 2.320
     - 0.273, 0.258
     - 0.261, 0.258
     - 2.333 and 0.271
   * - RVT, LVT, SLVT share of cells
     - 82.2%, 14.9%, 2.9%
     - 86.8%, 10.5%, 2.7%
     - 87.0%, 8.3%, 4.7%
     - 93.0%, 6.5%, 0.5%
     - SLVT at most 28%
   * - setup at SS, sign-off
     - +36.2 ps
     - +32.7 ps
     - +39.4 ps
     - +16.7 ps
     - at least +10 ps
   * - hold at FF, sign-off
     - +11.9 ps
     - +5.3 ps
     - +10.6 ps
     - +5.3 ps
     - at least +5 ps
   * - clock latency at SS, sign-off
     - 214.0 ps
     - 225.6 ps
     - 467.8 ps
     - 508.7 ps
     -
   * - worst clock slew, own check at SS
     - 64.0 ps
     - 63.1 ps
     - 62.9 ps
     - 61.3 ps (``cfg_clk`` 54.7 ps)
     - at most 75 ps
   * - IR drop
     - 0.42%
     - 0.45%
     - 1.79%
     - 1.79%
     - 0.5% and 2.5%

Flat, by the own flat timing check: setup at SS +21.3 ps in release 1.2 and +22.3 ps in 1.3, hold at FF +11.6
and +8.1 ps, and in shift mode hold +13.0 ps at SS and +8.1 ps at FF in 1.3. The block, counted as the top's
cells and four partitions' (no taps or fill), has 114,351 placed cells in release 1.2 and 104,880 in 1.3
(122,116 with taps), and 74 SRAMs.

The tables of ``runs/power-area-recovery/tables-1.3.rst`` (generated by ``make recovery-tables`` on the
layouts of t12 and u10 and the record runs) give the rest by unit and kind. Pictures of the release-1.3 layouts
are ``doc/layout.png``, ``doc/ipp_port.png`` and ``doc/ipp_port_clock.png``.

Where the figures moved, and why:

* Hold cells fell by 62% at the partition and 57% at the top. The largest steps were one repair on the
  extracted wires in place of three (t4), delay cells only (t5), one cell an endpoint by its shortfall (t8 to
  t9), the memories' taps (1,111 to 442 memory-input cells) and, at the top, the ``cfg_clk`` window on the
  crossings (u4) and ``cfg_clk``'s balanced chain (u6).
* Cell area fell by 144.8 um\ :sup:`2` at the partition and 63.7 um\ :sup:`2` at the top, most of it hold
  cells.
* Power fell by 0.22 mW at the partition and 0.84 mW at the top, mostly the hold cells' internal power and
  switching; the memories' 104 mW do not move.
* Leakage hardly moves: the memories hold 2.320 of the partition's 2.33 mW. The standard cells' leakage fell
  by about a fifth, with 1,725 cells of the partition and 689 of the top moved to RVT.
* Clock power rose by 0.017 mW at the partition (the 26 memory taps and a tree about 12 ps longer; the tree
  builder, given BUFx4 to BUFx12f below the root, still put a BUFx16f at the root of each clock gate's subtree,
  88 against 91 in release 1.2, so the smaller buffers gained nothing) and by
  0.025 mW at the top (``cfg_clk``'s delay chain of 20 LVT buffers, which the window on the crossings needs
  to balance ``cfg_clk`` with ``core_clk``). Both miss their targets of no more than release 1.2.
* The top's setup at SS fell to +16.7 ps: its worst path is ``xbr2_ready`` into ``u_port2``, where the
  top's ``core_clk`` tree, 41 ps longer than in release 1.2 (508.7 against 467.8 ps), costs the port path its
  derate, and the top's port buffer drives the partition pin more slowly (45.8 against 24.6 ps at SS).
  The cause of the longer tree was not traced.
* Hold at FF sits at +5.3 ps at both levels, on the guard's side of it by 0.3 ps: the margins of 8 and 10 ps
  in the flow came to that at sign-off.

Own checks
----------

On the layouts of t12 and u10 (run own-checks-1.3), every own check passed: flat timing in both modes at every
corner, clock slew (7,044 and 2,490 clock pins within 75 ps at every corner and mode), SLVT share (2.68% and
2.36%), M7 tracks, the floorplan check on both placed levels with release 1.3's stage scripts, both
abstracts, scan chain list and shift (36 chains, 26,124 flops), four-state reset, the counter wrap, the model
check (no arc optimistic beyond 3 ps and 1%; 3 and 4 pessimistic ones listed at SS) and the hold cell counts
against their targets, with the failing cases of the hold count and the model check. The new scripts were
each seen to fail once on a wrong input: the recovery stage's check of unchanged nets in t1, the hold count on
release 1.1's partition against a target of 1,815 (``hold-classes-fails``), the model check on edited views
(``model-check-fails``), the floorplan check on a stage list that names a missing script (FAIL stage-layers),
``scripts/view_diff.py`` and ``scripts/inline_sdc.py`` on a missing file (exit 1), and ``make
recovery-tables-fails`` on a report without its leakage figure and an unparsed instance line.

Releases 1.1 and 1.2
--------------------

Release 1.3 changes no file that the stages of releases 1.1 and 1.2 read. A clean build of 470cbee (``make
steps`` of both releases' build steps, in a clone with an empty ``build/``), and the build of ``make
signoff-1.2`` in a clean clone of a48a6e7 (run signoff-1.2), each gave these files byte for byte as a build of
1b2fa16:

.. code-block:: text

   df08420268ad64fde66abc821946e073  build/layout/ipp_port/final.v
   ba8bf52f7572363bdc41276611385522  build/layout/ipp_port/final.def
   0ecb63edfbe1daafa609fdab9381d02c  build/layout/shiyan_ipp/final.v
   d227bbf364b24304ae0b77d552faaec0  build/layout/shiyan_ipp/final.def
   bc9b42251cc2e35b23c6a717a58c287a  build/eco/layout/ipp_port/final.v
   416b03c060e4c09f887f8a819e06f1d9  build/eco/layout/ipp_port/final.def
   719acf267beef90a5b6accc0d45ae6f5  build/eco/layout/shiyan_ipp/final.v
   4b66cdfda88b17e70d9610544da73343  build/eco/layout/shiyan_ipp/final.def

Release run
-----------

Run release-1.3: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of b6501b6 with an empty
``build/`` and ``HOME``, 115 minutes. It built both release-1.3 levels byte for byte as the layouts of the
record runs (final DEFs and netlists compared), and ended ``FAIL make signoff: ipp_port_r13 shiyan_ipp_r13``:

.. code-block:: text

   ipp_port_r13: SIGNOFF FAIL ipp_port_r13 (not signed off): 28 passed; failed: goals; not applicable:
     frozen, antenna, rebuilt, levels, faults
     goals: clock_power_mw 2.2634 (at most 2.25); power_mw 115.26 (at most 115.27), leakage_power_mw
     2.3321 (at most 2.333), cell_area_um2 3872.4 (at most 3950) pass
   shiyan_ipp_r13: failed: levels, goals; 28 passed
     levels: build/signoff/ipp_port_r13/report.json says FAIL
     goals: clock_power_mw 0.62681 (at most 0.6); the other 11 pass
   record: 22 of 22 at the top, and every recorded figure of the partition, within 2%
   own checks: 24 of 24 PASS

Release 1.3 is therefore not signed off; its only misses are the two clock power targets, whose causes are
given above.
