Fast speed grade
================

Release 1.4 is the block's fast speed grade: ``core_clk`` at 1.2 GHz and ``cfg_clk`` at 600 MHz in release
1.3.1's outline and pins (specification, section Fast speed grade). This record holds where release 1.3.1's
time goes at 833.33 ps, the trials that led to the fast grade's layouts, the figures of both grades, the
review, and the rebuild of the earlier releases from the scripts of one copy.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - grade-1.3.1
     - release 1.3.1's routed partition, top and flat hierarchy (the clean build of run release-1.3.1) timed
       at SS against the fast grade's constraints by ``scripts/path_classes.tcl``, in both modes, and against
       release 1.3.1's own for comparison
   * - v1 to v11
     - layout trials of the fast grade, below; v11 is the release layout
   * - refactor-1.3.1
     - one copy of each repeated flow block, and the flat checks' reading order (DR-53); releases 1.1, 1.2 and
       1.3.1 built again from the new scripts and compared file by file with clean builds of fa47e2a and 12abc51
   * - review-1.4
     - the review of the fast grade's constraints, budgets and clock trees on copies of the layouts of v11
       (design review, section Fast speed grade)
   * - record-1.4
     - ``signoff run --record`` of ``ipp_port_1g2``, then of ``shiyan_ipp_1g2``, on the layouts of the release
   * - signoff-1.2-14, signoff-1.3.1-14
     - ``make signoff-1.2`` and ``make signoff-1.3.1`` on clean clones of 5bb07db, the last commit that changed
       a file that their stages read
   * - release-1.4
     - ``make signoff SIGNOFF_FLAGS=--release`` on the release commit

Where the time goes
-------------------

Run grade-1.3.1. Release 1.3.1's layouts signed off with +29.5 ps (partition) and +36.7 ps (top) of setup at
SS at 941.18 ps. At 833.33 ps, with the fast grade's budgets:

.. list-table::
   :header-rows: 1

   * - level
     - failing endpoints
     - worst setup at SS
     - total negative slack
   * - partition
     - 806
     - -86.6 ps
     - -25,182 ps
   * - top
     - 346
     - -81.6 ps
     - -9,496 ps
   * - flat hierarchy
     - 3,522
     - -85.8 ps
     - -109,113 ps

The shift mode keeps its 100 MHz scan clock and has no failing endpoint in the flat hierarchy (worst +3,708 ps
at SS with ``scan_en`` free). By class, in
the flat hierarchy (the partition's classes appear four times):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - total
     - fix that the paths call for
   * - VCRC (input buffer read data and bank select into the word CRC)
     - 304
     - -85.8 ps
     - -9,355 ps
     - synthesis for the period: a 64-bit XOR tree behind a memory read, built for 941 ps
   * - result read and rewrite (compare key into the result entry)
     - 108
     - -85.7 ps
     - -3,599 ps
     - synthesis for the period; the comparator feeds the result mux
   * - tree search comparators (compare key into the leaf slot)
     - 56
     - -85.7 ps
     - -3,864 ps
     - synthesis for the period: the seven-way key compare is a chain of carry cells at 941 ps
   * - counters (bit 0 or 1 into bit 31 of a 32-bit count)
     - 116
     - -81.9 ps
     - -5,053 ps
     - synthesis for the period: a ripple of 27 AND and OR cells, which an incrementer of log depth replaces
   * - update engine and its chain (probe step into the leaf separator)
     - 163
     - -81.6 ps
     - -6,670 ps
     - synthesis for the period, and Vt on the top's engine
   * - egress (VCRC shift into the crossbar data)
     - 2,112
     - -78.9 ps
     - -70,619 ps
     - synthesis and Vt: wide fanout of the shift select over 256 data bits
   * - input buffer, VL queues and credits
     - 416
     - -62.5 ps
     - -5,793 ps
     - synthesis for the period
   * - memory writes (engine into the node store, queues into the input buffer)
     - 222
     - -57.2 ps
     - -3,412 ps
     - placement along the data flow and sizing; the memories' early clocks stay as in release 1.3.1
   * - clock gate enables
     - 14
     - -51.3 ps
     - -480 ps
     - synthesis; the gates' 68 ps setup at SS sits ahead of the registers' clock
   * - ``cfg_clk`` crossings (AXI read request into the chain driver)
     - 5
     - -46.4 ps
     - -145 ps
     - sizing on the five paths; the window and uncertainty do not change with the period
   * - port budgets (scan inputs at the top)
     - 6
     - -37.7 ps
     - -123 ps
     - the top's scan wiring, sized by the repair once the budget is the fast grade's

Every class is a path of logic that synthesis built for 941 ps. Synthesized against the fast grade's
constraints, with a layout estimate that counts the slow corner's derate and aims at nine tenths of the period,
the same RTL took the partition from -86.6 to +32.8 ps of setup at SS by the flow's timing in the first layout
(trial v1), with 8.8% SLVT after the tree and 5.1% after recovery, and the top from -81.6 to +26.5 ps. No class
needed the RTL to change, and none was changed.

In the layouts of the release (run grade-1.3.1 applied to v11, flat, endpoints under 30 ps at SS): counters
+22.2 ps (four endpoints), link inputs at the partitions +27.3 ps, the VL queues +28.5 ps and one memory write
+28.4 ps; every other class has more than 30 ps.

Trials
------

The figures are the flow's at the end of each layout (``final:`` lines of the finish stage), and the partition
means those of ``make fast-check-partition-means`` (flat, at SS and FF).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what it showed
   * - v1
     - the fast netlists with release 1.3.1's settings
     - partition +32.8 ps setup at SS, +1.3 ps hold at FF; top +26.5 and +7.1 ps; flat means -3.3 to +0.3 ps at
       SS and +5.5 to +8.4 ps at FF (fails): the partitions move 5.8 to 11.7 ps between the corners
   * - v2
     - the top's tree with buffers at most 50 um apart
     - a tree of 21 levels, top mean 484.5 ps at SS, flat means +9.9 to +13.3 ps at FF; dropped
   * - v3
     - the trunk's nets at twice the width and spacing; ports' buffers kept from the global routes on
     - the extracted wire delay of the trunk to ``u_port0`` did not fall (50.9 ps, 45.8 in v1); top hold -9.8
       ps at FF on a ``cfg_clk`` crossing; the wide rule was dropped
   * - v4
     - the trunk's cells that clock only partitions trimmed by threshold voltage at both corners; the hold
       repair free beside the ports' buffers
     - flat means -4.1 to +6.1 at SS, +5.9 to +7.6 at FF (fails); the two east partitions moved 0.3 ps between
       corners, the west ones 9.4 and 11.7: too few trunk cells clock the west partitions alone
   * - v5
     - every root of the partition's tree (the clock's and the clock gates' subtrees') of RVT
     - flat means -1.2 to +3.5 ps at both corners; partition setup +11.6 ps: ``xbr_ready`` into the skid
       buffer's clock gates lost the RVT root's delay against the registers' mean
   * - v6
     - trims to the fast corner alone, partition as v1
     - worst partition offset 6.5 ps by the flow; dropped
   * - v7, v8
     - v5 again, then with repair margins of 20 ps
     - +9.0 and +9.2 ps on the same path; margins do not reach a kept port buffer
   * - v9, v10
     - two BUFx4 or three BUFx12f of RVT between the partition's clock port and its root
     - the partition's insertion, read behind a BUFx16f, no longer matched the flat arrival (5 to 8 ps at SS),
       so the top's trim went wrong: top setup -3.3 and +6.0 ps, flat means up to +11.8 ps
   * - v11
     - the first three levels of the partition's tree of RVT (7 cells, +31.3 ps at SS and +11.7 ps at FF at
       every sink), with the top's trunk trim of v4
     - partition +18.5 ps setup at SS, +7.2 ps hold at FF, SLVT 3.7%; top +25.6 and +9.6 ps, SLVT 1.5%; flat
       means -0.5 to +1.6 ps at SS, -0.6 to +2.0 ps at FF, moving at most 2.5 ps between corners
   * - v12
     - v11 with the ``cfg_clk`` chain trimmed by threshold voltage at both corners (DR-54)
     - the chain's worse offset from 15.6 to 13.4 ps, but a crossing's hold at FF fell to +7.2 ps; taken out
   * - v13, v14
     - the top's input port buffers held during the hold repair, then its delay cells moved to the partition
       pins that they drive (DR-55)
     - the same 130 link pins behind an HB1 at 165 ps of slew: the cells stood at the pins already, and the
       slew is the HB1's on the pin's load; taken out, and v11's scripts built again (v15, the same layouts)

The trunk
~~~~~~~~~

``scripts/clock_trunk.tcl`` splits each partition's clock trunk in the flat hierarchy, from the first cell
inside the partition back to the clock port, into wire and cells, at one corner a run (the figures of v1 below
came from the same computation in a working session before the script was committed):

.. list-table::
   :header-rows: 1

   * - layout
     - to ``u_port0``, SS
     - to ``u_port2``, SS
     - to ``u_port0``, FF
   * - 1.3.1 (run release-1.3.1's layouts)
     - 211.6 ps, 46.6 ps of it wire
     - 211.3 ps, 44.3 ps wire
     - 135.5 ps, 46.1 ps wire
   * - v1
     - 189 ps, 45.8 ps wire
     - 189 ps, 35.4 ps wire
     -
   * - 1.4 (v11)
     - 253.0 ps, 49.4 ps wire
     - 255.4 ps, 37.3 ps wire
     - 154.3 ps, 48.2 ps wire

Inside the partition the clock path has about 35 ps of wire in 231 ps, and its ratio from SS to FF (1.66)
equals that of the top's registers (1.654). The trunk alone has 1.51 to 1.58, so the partitions are late at FF
by 6 to 12 ps when they are balanced at SS. Trees at half the buffer spacing (v2) and wide trunk wires (v3) did
not lower the wire's share. An LVT buffer of the trunk slows by 1.8 times from FF to SS and an RVT one by 2.1
(the trunk's cells and the partition's clock gates in v1), so RVT cells at the partition's upper levels (v11)
take the partition's registers earlier at FF against its pin, and the top's trunk trim chooses flavours for the
cells that clock only partitions.

.. list-table::
   :header-rows: 1

   * - flat, func
     - 1.3.1 at 941 ps
     - v1 at 833 ps
     - v11 at 833 ps
   * - ``u_port0`` at SS / FF
     - -3.6 / +4.7 ps (release-1.3.1)
     - -3.3 / +8.4 ps
     - -0.5 / +2.0 ps
   * - ``u_port1``
     -
     - -1.9 / +7.2 ps
     - -0.4 / -0.3 ps
   * - ``u_port2``
     -
     - -0.4 / +5.5 ps
     - +1.6 / -0.6 ps
   * - ``u_port3``
     -
     - +0.3 / +6.1 ps
     - +1.5 / -0.6 ps
   * - largest move between corners
     - 8.3 ps
     - 11.7 ps
     - 2.5 ps

The ``xbr_ready`` nets
~~~~~~~~~~~~~~~~~~~~~~

On v11's routed top (``scripts/clock_trunk.tcl``, flat), each of the four ``xbr*_ready`` ports drives a BUFx2
of LVT, sized on the global routes and kept from then on, whose unbuffered net reaches the partition's first
cell with at most 31.7 ps of slew at SS and 16.9 ps at FF; the top alone reads the net 31.6 to 32.1 ps after the
port at SS, and +30.7 to +33.0 ps of setup slack through the pins. Release 1.3.1's repair after routing had
resized them to BUFx6f (18.6 and 12.0 ps of slew). The link pins: 906 of 1,036 are driven by the ports' BUFx2
and 130 by an HB1 delay cell of the hold repair, at up to 167.5 ps of slew at SS (DR-55); in release 1.3.1 340
were behind an HB1, at up to 184.3 ps.

Figures of both grades
----------------------

Sign-off figures of the two grades at each level (``--record`` runs: record-1.3.1 and release-1.3.1 for the
standard grade, record-1.4 for the fast grade), own checks on the release layouts, and the standard grade's
power scaled by the clock, 1.2/1.0625, to separate what the clock adds from what the closure added.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1, 941.18 ps
     - 1.3.1 scaled to 1.2 GHz
     - 1.4, 833.33 ps
   * - partition setup at SS / hold at FF
     - +29.5 / +6.1 ps
     - (timed at 833.33 ps: -86.6 ps)
     - +25.3 / +6.8 ps
   * - top setup at SS / hold at FF
     - +36.7 / +7.4 ps
     - (-81.6 ps)
     - +32.9 / +7.5 ps
   * - flat setup at SS / hold at FF, both modes
     - +22.0 / +8.1 ps
     - (-85.8 ps)
     - +22.2 / +8.1 ps
   * - partition power
     - 115.18 mW
     - 130.08 mW
     - 130.19 mW
   * - partition clock power
     - 2.130 mW
     - 2.406 mW
     - 2.534 mW
   * - partition leakage
     - 2.331 mW
     - 2.331 mW (leakage does not scale)
     - 2.336 mW
   * - block power, partitions included
     - 475.45 mW
     - 536.97 mW
     - 537.32 mW
   * - top's own clock power / leakage
     - 0.543 / 0.262 mW
     - 0.613 / 0.262 mW
     - 0.665 / 0.267 mW
   * - cell area, partition / top
     - 3,835.0 / 2,003.8 um\ :sup:`2`
     -
     - 3,865.4 / 1,999.6 um\ :sup:`2`
   * - hold cells, partition / top (``make hold-classes``)
     - 1,259 / 684
     -
     - 1,331 / 487
   * - SLVT share, partition / block
     - 2.36% / 2.04%
     -
     - 4.25% / 3.89%
   * - ``core_clk`` latency at the top, SS / FF
     - 418.2 / 252.5 ps
     -
     - 483.3 / 286.5 ps
   * - clock skew / port skew at the top (sign-off)
     -
     -
     - 33.1 / 21.3 ps
   * - worst clock slew, partition / top, at SS
     - 63.5 / 66.2 ps
     -
     - 69.1 / 61.3 ps

At the partition the closure added 0.10 mW to the scaled 130.08 mW: 0.13 mW more clock power, for the RVT
tree levels of a tree 28 ps longer at SS, and 0.005 mW more leakage, for 4.25% SLVT where 2.36% served at
941 ps, against a little less in the logic. The
partition's hold cells rose by 72, the top's fell by 197, since its tree now balances the partitions at both
corners.

The review
----------

Run review-1.4. One reviewer with no part in the fast grade worked on copies of v11's layouts with the
requirements and the specification: every ``cfg_clk`` crossing at SS and FF in both modes, in the top alone
and flat; the constraints' exceptions (there are none); each boundary budget on both sides and the top's part
of each path; the flat means at both corners; the trunk, the ``xbr_ready`` buffers and the clock slews at
every pin. The flat means (-0.5 to +1.6 ps at SS, -0.6 to +2.0 ps at FF) and the budgets' arithmetic were
confirmed. Seven findings became rows DR-54 to DR-60 of the design review: two of medium weight, the
``cfg_clk`` chain's move between corners (DR-54, accepted: a trim by threshold voltage, v12, cost hold) and the
hold cells at 130 link pins that take up to 124 ps of the top's part of the path (DR-55, open: moving them, v14,
changed nothing, since they stood at the pins), and five of low weight.

One copy of each script
-----------------------

Run refactor-1.3.1. The clock tree, repair margin and route stage settings that both levels repeated stand
once in ``flow/common/settings.tcl``; one procedure sizes a partition's delay chain for both releases' trims;
the final extraction, constraints and report of both route stages are two procedures; the dead guards of
release 1.3.1's hold repair and the unused pin slew of its offsets are gone; and the flat timing and partition
means checks link the flat hierarchy through one procedure that reads the parasitics before the constraints,
as the sign-off does (DR-53). On the layouts of releases 1.2 and 1.3.1 the flat classes moved by up to 8.3 and
11.7 ps with the new order, the worst setup at SS and hold at FF by 0.1 ps at most, and no verdict changed.

Releases 1.1, 1.2 with the ECO, and 1.3.1 were then built in an empty folder from d19f07a (14 min at 4 threads)
and compared with the clean builds of fa47e2a (run signoff-1.2 of release 1.3.1) and of 12abc51 (run
release-1.3.1): 132 files, of which 114 byte for byte (every final netlist, DEF, SPEF, LEF and Liberty view, the
tree views, chain lists and insertion files), 12 GDS equal with their dates set to zero
(``scripts/gds_digest.py``), and 6 manifests that differ only in the commit, time and GDS checksum lines. For
example:

.. code-block:: text

   build/layout/ipp_port/final.v          7593ef76...  same
   build/layout/shiyan_ipp/final.def      bab9e156...  same
   build/layout/ipp_port/final.gds        aab955b4...  same (dates zeroed)
   build/r13/layout/ipp_port/final.def    be48e0d4...  same
   build/r13/layout/shiyan_ipp/final.v    4d49c04e...  same

The pair of the two levels' route stages stays in the duplicates list for the repairs on the global routes and
after extraction, which the floorplan check's failing case edits in place; they were left.

Sign-off
--------

Run record-1.4, in the build of the release layouts (v11, commit 57d83bd's scripts): ``ipp_port_1g2`` with
``--record --only`` the checks that give the recorded figures, then ``--record --only power`` once the
workload ran at 833.33 ps; ``shiyan_ipp_1g2`` likewise; then a whole run of ``ipp_port_1g2``, and the top's
power again with ``--record --only power``, since the top counts each partition's power from the partition's
whole run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 163 s
   PASS  power        3 of 3 items passed, 468 s
   figures: ... cell_area_um2=3865.4 ... power_mw=130.19 period_ns=0.83333 setup_slack_ns=0.025309 hold_slack_ns=0.006762
   PASS  ir           2 of 2 items passed: 0.45157 % (at most 0.5), 3.16 mV at u_input_buffer.g_bank[1].g_lane[0].u_ram.u_ram
   PASS  mutants      2 of 2 items passed: 28 of 30 caught, 17 of 20 caught
   PASS  record       22 of 22 items passed
   SIGNOFF PASS ipp_port_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   shiyan_ipp_1g2 (--only):
   PASS  slack        36 of 36 items passed, 161 s
   PASS  clocks       13 of 13 items passed: clock_latency 0.4867 ns, clock_skew 0.0331 ns, port_skew 0.0213 ns
   figures: ... cell_area_um2=1999.6 ... period_ns=0.83333 setup_slack_ns=0.032916 hold_slack_ns=0.007481

Run release-1.4 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 07d43d1, empty ``build/`` and
``HOME``, 115 minutes) built the layouts byte for byte as those of record-1.4 (final DEF, netlist and SPEF of both levels
compared) and ran every own check and its failing case (26 PASS). From its logs:

.. code-block:: text

   PASS  ir           0.45157 % (at most 0.5), 3.16 mV at u_input_buffer.g_bank[1].g_lane[0].u_ram.u_ram
   PASS  mutants      28 of 30 caught; 17 of 20 caught
   PASS  coverage     347 of 347 lines, 129 of 129 branches
   PASS  power        130.2 mW on the run test=workload +period_ns=0.83333, mode func, corner TT
   PASS  record       22 of 22 items passed
   SIGNOFF PASS ipp_port_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2.0223 % (at most 2.5), 14.2 mV at u_port0
   PASS  mutants      27 of 30 caught; 19 of 20 caught
   PASS  levels       build/signoff/ipp_port_1g2/report.json says PASS
   PASS  goals        8 of 8 items passed: 400 (at least 399.8), 307.2 (at least 307.19), 307.2 (at least 307.19),
                      9 (at most 10), 150 (at least 100), 100 (at least 100), die area
   FAIL  record       21 of 22 items passed
         fail listed: 3 figures are not in runs/signoff.csv (--record writes them): grade_data_gbps,
         grade_lookup_mlps, grade_one_vl_gbps
   SIGNOFF FAIL shiyan_ipp_1g2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna,
         rebuilt, faults
   FAIL make signoff: shiyan_ipp_1g2

The top's ``--record`` runs had named the checks that give the figures of release 1.3.1's record, and the fast
grade's limits add three figures that the goals check computes from the bench's rates. They were missing from
``runs/signoff.csv``, and the release run's record check failed on them alone. A ``--record --only
bench,goals`` run of the top on the same layouts wrote them after the release run. Release 1.4 is not signed
off until a release run passes on the commit that holds them; that run was not made before the six-hour mark.

What failed or went unchecked
-----------------------------

* The flow's estimate of a partition's offset lost 5 to 8 ps against the flat hierarchy with a delay chain at
  the partition's clock root (v9, v10): the insertion is read behind a BUFx16f, and a small first cell at the
  pin is slower behind the top's own driver. The release layouts have no such chain, and ``make
  partition-means`` reads the flat hierarchy itself.
* The top's clock latency grew to 483.3 ps at SS (418.2 in 1.3.1) and ``cfg_clk``'s chain to 20 buffers (14):
  the partitions' RVT levels add 28 ps of insertion at SS, and the trunk's trim took RVT flavours. Its clock
  power is 0.665 mW against 0.613 mW for 1.3.1's scaled by the clock.
* ``cfg_clk`` moves 19.4 ps against ``core_clk`` between corners (DR-54) and the top's hold cells at 130 link
  pins take up to 124 ps of the top's share at SS (DR-55); both are covered by the sign-off and flat timing,
  neither is mended.
* The class script's grouping by register name (``scripts/path_classes.tcl``) is an aid for this record, not a
  check; a path whose names match no class is listed as ``other``.
* The trials were judged by the flow's own figures (the ``final:`` lines of each layout) and the project's
  partition means check; no trial was judged by a power estimate. Power figures come from the sign-off runs.
* The ``--record`` runs of the two levels ran one after the other in one build, each with ``--only`` the checks
  that give the recorded figures, and the top's power again once the partition had a whole run, since the top
  counts each partition's power from that run's report.
