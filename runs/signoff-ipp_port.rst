Sign-off of the partition
=========================

The partition was signed off whole twice on the layout routed at commit 7597c53 and its hand-off views. The
first run, ``signoff run signoff/ipp_port.toml -j 4 --record`` at commit 47827ad, took 22 min 39 s, and its
largest process held 4.7 GB. Its main figures went into ``runs/signoff.csv``::

    SIGNOFF FAIL ipp_port (not signed off): 25 passed; failed: gatesim, structure; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

Timing, the layout, DRC and LVS, power and drop, the bench, coverage and mutants all passed. Both failures
lie outside the partition's netlist and layout.

Failing items
-------------

``structure: unread_input``::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

``test_mode`` is a pin of the partition in the plan's pin list, so that the partition's boundary matches the
block's scan ports, but nothing inside reads it: the partition's reset arrives already multiplexed from the
top's reset bypass, and its clock gates take ``scan_en``. The configuration needs an ``[[allow]]`` entry
that gives this reason, or the pin must go.

``gatesim``, all 24 runs (12 on the synthesized and 12 on the routed netlist)::

    fail final/test=workload: fails from seed2, seed3, ones: %Error: ipp_update_engine.sv:782: Assertion
    failed in shiyan_ipp_tb.dut.u_engine: 'assert' failed.

Every run from seed 2, seed 3 and all ones stops at 0 ns on an invariant of the top's update engine (the
bounds on ``next_leaf`` and ``next_level1``), which stays RTL here around the partition's netlist. The
core reset synchronizer is two plain flops, so from a random start ``core_sync_n`` can read 1 for the first
two ``core_clk`` edges, and the assertion's ``disable iff (!rst_n)`` then lets it judge the engine's
registers at their random values. From seed 1 all 24 runs reach ``BENCH PASS`` on both netlists, with the
workload at 354.17 M lookups/s, 272 Gb/s and at most 9 cycles of latency. The fault is in the top's RTL and
fails the top's gate simulation in the same way.

Second run
----------

Two commits answered the failures: 1790380 judges the RTL assertions only after a first reset, and 3b241f2
lists ``test_mode`` under ``[[allow]]`` with its reason. A second whole run with ``--record``, at commit
3b241f2 on the same layout and views, took 21 min 24 s and passed::

    SIGNOFF PASS ipp_port

    PASS  gatesim: synth/test=workload | passes from seed1, seed2, seed3, ones
    PASS  structure: unread_input | 0 unlisted unread inputs

.. list-table::
   :header-rows: 1

   * - item
     - first run, 47827ad
     - second run, 3b241f2
   * - gate simulation, 24 runs from 4 starts each
     - 24 runs stop at 0 ns from seeds 2 and 3 and all ones
     - all pass
   * - unread inputs
     - ``test_mode``, not listed
     - ``test_mode``, listed
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 338 and 125, all reached
     - 342 and 127, all reached

Timing, the layout and the decks read the same in both runs, and the figures recorded in
``runs/signoff.csv`` did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +16.5, ``xbr_ready`` to ``u_egress.skid_count[1]``
     - +133.6
     - +192.9
   * - hold, func (ps)
     - +24.9
     - +16.2
     - +9.7, between two rewrite registers of VL 3 on the scan path
   * - setup, shift (ps)
     - +6,364
     - +6,545
     - +6,640
   * - hold, shift (ps)
     - +24.9
     - +16.2
     - +9.7
   * - clock latency, registers' mean (ps)
     - 219.8
     - 163.8
     - 133.4
   * - port register skew (ps)
     - 20.8 (at most 47.1)
     - 17.8
     - 15.8

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock skew, clock slew at TT
     - 33.0 ps, 42.2 ps (at most 60)
   * - power at TT, workload run
     - 116.0 mW, 104.0 mW of it in the 18 memories
   * - static drop
     - 0.40% on VDD and VSS (2.8 mV, at most 0.5%)
   * - utilization, cells and macros over the core
     - 55.6% of 18,428 um2, 27,280 placed cells
   * - routing, DRC, LVS
     - no router marker, no short or open, 0 DRC violations beyond the stock rules, LVS passes
   * - coverage
     - 100% of 338 lines and 125 branches
   * - mutants
     - 27 of 30 caught (90%), 16 of 20 in control logic (80%)

Not checked
-----------

The memories have typical-only timing views and power only as ``power.macro_mw`` states, so paths through
them, power and drop are estimates. The DRC deck ran on 44 of the die's 220 windows. ASAP7 has no LVS deck,
so the GDS was traced to the cells' pins and no device was extracted. Crossings were not searched in shift
mode. In the RTL comparison 600 of 20,753 points, in the egress skid register, rest on 20,000 random
cycles (602 in the first run).
