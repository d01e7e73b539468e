First routed layouts of both levels
===================================

The partition placed at layout commit 4fdeaf4, from the netlist of ``make synth-port``, was taken through
``make route-port handoff-port`` at commit 00299c5, and the top placed at the same commit through
``make route-top handoff-top``. Each stage ran on 4 threads in under two minutes: about five minutes for the
partition and four for the top, views included. ``make route-checks route-checks-fail`` then ran the own
checks, and sign-off ran on both levels with ``--only timing,layout,decks``. The partition passed every
check of those groups. The top passed all but the static drop.

Partition
---------

The tree from ``core_clk`` has 247 buffers in six levels and was built with 230.8 to 247.4 ps of latency and
16.6 ps of skew at SS. The 26 memory clock pins were hung on it afterwards, from -33.9 to +8.4 ps of the
registers' mean. Hold repair added 4,660 buffers after the tree, 900 on global routes and 742 in the round on
extracted wires: 6,302 in all, against the plan's estimate of about 5,200. Global routing ended without
overflow after six extra rounds, and detailed routing without a marker.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold, worst scene (ps)
     - cells
     - cell area (um2)
   * - placement
     - +50.9, ideal clocks
     - -0.6
     - 24,092
     - 3,786
   * - clock tree
     - +4.4
     - +9.7
     - 29,328
     - 4,251
   * - global route, repaired
     - +9.6
     - +10.2
     - 30,216
     - 4,343
   * - detailed route, repaired
     - +18.6
     - +10.1
     - 30,958
     - 4,404

Sign-off passed every check of the three groups::

    figures: die_area_um2=19051 core_area_um2=18428 cell_area_um2=4296.4 wire_length_um=2.8148e+05
    power_mw=116.06 period_ns=0.94118 setup_slack_ns=0.01647 hold_slack_ns=0.009663

Its other figures are 220 ps of clock latency and 33 ps of skew at SS, 21 ps of port skew, 42 ps of clock
slew at TT, 55.6% utilization and 0.40% of static drop against the partition's share of 0.5%.

Top
---

The tree ran the trunk in the north strip, as planned: six buffers from the east port to each partition's
pin, every one of them in the strip (y from 199 to 206 um). The tree builder balanced the partitions' pins by
their timing view's longest clock tree path, and the delay chain put ``cfg_clk`` 2 ps after ``core_clk``.
Before repair the clock tree stage missed setup by 13.2 ps on ``u_axi.read_request`` into the chain driver,
a ``cfg_clk`` to ``core_clk`` crossing, which the repairs closed. On extracted wires the chain was one buffer
too long and was trimmed::

    clock: cfg_clk chain changed by -1 buffers, registers' mean 452.9 ps against 445.2 ps for core_clk
    final: partitions' registers spread over 3.5 ps, top registers' mean 445.2 ps at the slow corner

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold, worst scene (ps)
     - cells
     - partitions' registers against the top's
   * - clock tree
     - -13.2
     - +10.0
     - 15,279
     - -7.0 to -3.7 ps (estimate)
   * - global route, repaired
     - +25.8
     - +11.2
     - 16,177
     - 
   * - detailed route, repaired
     - +37.4
     - +14.3
     - 16,211
     - +8.2 to +11.7 ps

Global routing ended without overflow, with 2,592 reserved M7 tracks obstructed, and detailed routing
without a marker.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - on the wrong input
   * - flat timing, both modes at SS, TT and FF
     - met: functional setup +36.3 ps and hold +25.3 ps at SS, hold +10.1 ps at FF; shift hold +12.9 ps at FF
     - fails at -822.7 ps with a 400 ps ``core_clk``
   * - SLVT share
     - 2.72% of 27,280 cells in the partition, 2.66% of 122,807 in the block
     - fails at 100% on a netlist of SLVT cells
   * - reserved M7 tracks
     - 3,633 signal shapes, none within 48 nm of a reserved track
     - fails with 1,891 shapes when the reserved tracks are moved one track over
   * - clock slew
     - N/A in every mode and corner: the SDC sets no slew limit on clock paths
     - fails on 7,001 of 7,031 clock pins with a 20 ps limit added

Sign-off of the top
-------------------

All checks of the three groups passed but the static drop, with setup +42.2 ps, hold +13.9 ps, 457 ps of
clock latency and 34.9 ps of clock slew at TT::

    FAIL  ir           0 of 2 items passed, 479 s
            fail drop/VDD: 39.273 % (at most 2.5), 275 mV at output1443 (4.401, 206.01)
            fail drop/VSS: 28.758 % (at most 2.5), 201 mV at input92 (4.239, 6.48)
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 20 pin shapes on M9

The block draws 479 mW, 464 mW of it in the four partitions, and the worst points lie at the west end of the
north and south strips, farthest from the M9 pins. The grid and the feed points are the power grid's, which
this run did not change; the failure stands for that work.

Unchecked
---------

Equivalence of the routed netlists, the testbench on them and the levels check were not run. The power and IR
drop figures rest on typical-only SRAM views and are estimates.
