Release 1.1
===========

Run release-1.1 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 233786e, in a project
folder so that the lock was compared, with an empty ``build/`` and an empty ``HOME``. It synthesized both
levels, laid them out to GDS with their hand-off views, signed off the partition and then the top with the
release bars (nothing may be open, and the main figures must lie within 2% of ``runs/signoff.csv``), and ran
every own check with its failing case. The record it compares with was written by ``--record`` runs of both
levels (run record-1.1) on the layouts of run clock-tree, whose netlists equal this run's at both levels.
The run took 104 minutes and ended with ``make signoff: no sign-off run failed and every own check passed``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
     - main figures
   * - ``ipp_port``
     - SIGNOFF PASS (release)
     - 29 checks pass; setup +42.1 ps at SS, hold +11.9 ps at FF; IR 0.400% VDD and 0.417% VSS against 0.5%;
       power 115.5 mW at TT over the workload window; coverage 100% of lines and branches; mutants 27 of 30 and
       17 of 20; 17,120 cells after synthesis, 54.05% routed utilization; die 19,051 um2
   * - ``shiyan_ipp``
     - SIGNOFF PASS (release)
     - 30 checks pass, levels among them (the partition's run says PASS); setup +49.6 ps at SS, hold +13.8 ps
       at FF; IR 1.68% VDD and 1.79% VSS against 2.5% at 476.6 mW; coverage 99.3% of lines and 98.5% of
       branches; mutants 27 of 30 and 19 of 20; 11,270 cells of its own after synthesis; die 103,196 um2; the
       eight goals pass
   * - clock slew stops of the layout stages, failing case
     - PASS
     - both stops refused a 50 ps limit on the partition's saved databases
   * - flat timing, six runs, and its failing case
     - PASS
     - setup +41.4 ps at SS func, hold +12.2 ps at FF; shift passes at every corner
   * - clock slew, 12 runs a level, and its failing case
     - PASS
     - 7,025 partition and 2,442 top clock pins within 75 ps at every corner and mode; worst 64.0 ps
       (partition) and 62.9 ps (top) at SS
   * - SLVT share, and its failing case
     - PASS
     - 2.86% partition, 3.13% block
   * - M7 tracks, and its failing case
     - PASS
     - 4,317 signal shapes on M7, none within 0.048 um of a reserved track
   * - scan chain list and shift, four-state reset, each with failing cases
     - PASS
     - 8 and 36 chains as listed; the broken chain and the lost resets refused
   * - floorplan, with failing cases
     - PASS
     - partition 52.3% placed, channels 7.776 um, routing layers from the settings and stage scripts; 8 chains
       of 753 or 754 flops; top chains 600, 600, 600, 202
   * - abstracts, with failing cases
     - PASS
     - partition nothing above M6; top 2,592 reserved M7 tracks open
   * - counter wrap, with failing cases
     - PASS
     - all 32 counters carried into bit 29 or above; bit 29 of counter 3 stuck at 0, and counters left without
       the load, refused

Lines from the reports
----------------------

::

  ipp_port (release-1.1):
  SIGNOFF PASS ipp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir: drop/VDD 0.40043 % (at most 0.5); drop/VSS 0.41729 % (at most 0.5), 2.92 mV at clkbuf_leaf_48_core_clk
  slack: setup/func/SS 0.042073 ns, xbr_ready to u_egress.xbr_abort$_SDFFE_PP1P_/D
  mutants: all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20 caught
  record: bench_inserts 150, recorded as 150 (within 3); ... 22 of 22 items passed

  shiyan_ipp (release-1.1):
  SIGNOFF PASS shiyan_ipp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  levels: ipp_port build/signoff/ipp_port/report.json says PASS
  ir: drop/VDD 1.675 % (at most 2.5), 11.7 mV at u_port1; drop/VSS 1.7936 % (at most 2.5), 12.6 mV at u_port0
  power: total 476.6 mW on the run test=workload, mode func, corner TT
  slack: setup/func/SS 0.049589 ns, u_engine.node_low[239]$_DFF_P_/QN to u_engine.gap_root[1]$_DFFE_PP_/D
  mutants: all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught

  own checks:
  PASS: the clock tree and route stages' clock slew stops refused a 50 ps clock-path limit
  PASS flat-timing flat func slow: setup 41.4 ps, hold 30.3 ps
  PASS flat-timing flat func fast: setup 223.9 ps, hold 12.2 ps
  PASS clock-slew ipp_port func slow: 7025 clock pins within the limit
  PASS slvt-share shiyan_ipp: 3571 SLVT of 114140 cells, 3.13%, limit 28%
  PASS m7-tracks final.def: 4317 signal and 432909 supply and pin shapes on M7, none within 0.048 um of a track
  make signoff: no sign-off run failed and every own check passed

Not checked
-----------

* The SRAMs have typical views only, so every path through an SRAM, and power and drop, are estimates. The
  SRAMs in the GDS are their LEF abstracts, since the kit has no layout for them, and the kit has no LVS deck
  and no antenna rules.
* The sign-off's testbench may not reach inside the design, so the partition's mutant at bit 29 of counter 3
  survives its draw. The own counter-wrap check, which loads the counters by a backdoor, catches it (row
  counter-wrap in ``signoff/pending``, reason starting with ``tool:``).
* Five more mutants of the partition (2, 4, 8, 91 and 105) and four of the block (10, 15, 27 and 107) survive,
  each explained from the reachable states in the specification, section Verification.
* ``make bench-cases-fail`` (7 cases, 22 minutes) and ``make model-cases-fail`` (12 cases, 33 minutes) are not
  part of ``make signoff``. Both passed in the working checkout at 233786e's testbench and RTL.
* The transition of ``scan_en`` between the modes is timed by no constraint at either level, and the top's
  sign-off reads the partition's functional views in shift mode too (the two agree within 0.5 ps).
