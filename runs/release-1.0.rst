Release 1.0
===========

Run release-1.0 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 515efb4 with an empty
``build/`` and an empty ``HOME``. It synthesizes both levels, lays them out to GDS with their hand-off
views, signs off the partition and then the top with the release bars (nothing may be open, and the main
figures must lie within 2% of ``runs/signoff.csv``), and runs every own check with its failing cases. The
record it compares with was written at 515efb4 by runs of the sign-off command with ``--record`` on the same
layouts, built from the same inputs in the working checkout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
     - main figures
   * - ``ipp_port``
     - SIGNOFF PASS (release)
     - 29 checks pass; setup +60.6 ps at SS, hold +12.1 ps at FF; IR 0.448% VDD and 0.424% VSS against 0.5%;
       power 115.4 mW at TT over the workload window; coverage 100% of lines and branches; mutants 27 of 30 and
       17 of 20; 17,120 cells after synthesis, 53.8% routed utilization; die 19,051 um2
   * - ``shiyan_ipp``
     - SIGNOFF PASS (release)
     - 30 checks pass, levels among them (the partition's run says PASS); setup +60.0 ps at SS, hold +14.3 ps at
       FF; IR 1.67% VDD and 1.79% VSS against 2.5% at 476.6 mW with the four partitions at 115.44 mW each;
       coverage 99.3% of lines and 98.1% of branches; mutants 27 of 30 and 19 of 20; 11,270 cells of its own
       after synthesis; die 103,196 um2; the eight goals pass, ``bench_one_vl_gbps`` 272 among them
   * - flat timing, six runs
     - PASS
     - setup +35.2 ps at SS func, hold +12.4 ps at FF; shift passes at every corner
   * - clock slew, 12 runs a level
     - FAIL at the partition, SS, both modes
     - 18 of 7,039 partition clock pins over 75 ps, worst 87.1 ps at ``clkbuf_3_2__f_core_clk/A``, and the
       memory taps' inputs (``clock_tap_1/A`` 86.1 ps); TT and FF pass, and the top passes everywhere
   * - SLVT share
     - PASS (run after the make, see below)
     - 2.56% partition, 2.93% block
   * - M7 tracks
     - PASS (run after the make, see below)
     - 4,099 signal shapes on M7, none within 0.048 um of a reserved track
   * - failing cases of the four checks above
     - PASS
     - each refused its wrong input (400 ps clock, 20 ps slew limit, all-SLVT netlist, shifted tracks)
   * - scan chain list and shift, four-state reset, each with failing cases
     - PASS
     - 8 and 36 chains as listed; the broken chain and the lost resets refused
   * - floorplan, with failing cases
     - PASS
     - partition 52.3% placed, channels 7.776 um, 8 chains of 753 or 754 flops; top chains 600, 600, 600, 202
   * - abstracts, with failing cases
     - PASS
     - partition nothing above M6; top 2,592 reserved M7 tracks open; a bloated abstract, a moved pin, a pin on
       another layer and a missing ground pin refused

``make signoff`` therefore ended with ``FAIL make signoff: route-checks``. The clock slew failure stopped the
route-checks target before its SLVT and M7 parts, so those two ran afterwards on the same build with ``make
slvt-share m7-tracks``, which rebuilt nothing. The run took 105 minutes.

The failing clock pins are the inputs of the partition tree's third-level buffers and of the memory clock
taps. Since 711d592 each tap stands at its memory's pin and is fed from the net of a leaf or of the level
above it, so those nets now carry long wires to the taps, and the tree builder, which saw the taps only after
it had built the tree, did not buffer them. The flow's own final report lists the same pins, and the stage did
not stop on it. The layout of 711d592 happened to stay at 56.7 ps; the synthesis from the current constraints
moved the taps' drivers. The fix belongs in the clock tree stage (a tap midway on its wire, or a repair of the
clock nets after the taps are attached, and a stage stop on any clock pin over the limit), followed by the
partition's and the top's layout and sign-off again.

Runs before it
--------------

Two earlier runs decided how this one was made. A rehearsal of the partition's whole sign-off in the working
checkout (the partition laid out at 711d592, 27 minutes) passed every check but record, whose figures the layout and
bench changes had moved (``bench_inserts: 150, recorded as 510``, ``power_mw: 108.1, recorded as 116.05``), so
the record was written first, by runs of their own with ``--record`` (record-1.0). A first clean ``make
signoff SIGNOFF_FLAGS=--record`` at 920fb3c failed the partition's equivalence
(``fail outputs: 1 of 820 outputs differ from the synthesised netlist: xbr_data[206]``) and was stopped: the
stitching along the tree's leaves had moved the path from a chain's last flop to its scan output, and that path
shared the inverter that drives ``xbr_data[206]``. Commit 7b619cd keeps each chain's last flop last.

Lines from the reports
----------------------

::

  ipp_port (release-1.0):
  SIGNOFF PASS ipp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ir: drop/VDD 0.448 % (at most 0.5), 3.14 mV at clock_tap_13; drop/VSS 0.42357 % (at most 0.5)
  slack: setup/func/SS 0.060633 ns; hold/func/FF 0.012133 ns
  mutants: all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20 caught
  record: 22 of 22 items passed

  shiyan_ipp (release-1.0):
  SIGNOFF PASS shiyan_ipp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  levels: ipp_port build/signoff/ipp_port/report.json says PASS
  ir: drop/VDD 1.6744 % (at most 2.5), 11.7 mV at u_port1; drop/VSS 1.7931 % (at most 2.5), 12.6 mV at u_port0
  power: total 476.6 mW on the run test=workload, mode func, corner TT
  slack: setup/func/SS 0.060025 ns, scan_in[6] to u_port0/scan_in[6]; hold/func/FF 0.014347 ns
  mutants: all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
  record: 22 of 22 items passed

  own checks:
  PASS flat-timing flat func slow: setup 35.2 ps, hold 29.8 ps
  PASS flat-timing flat func fast: setup 225.5 ps, hold 12.4 ps
  FAIL clock-slew ipp_port func slow: 18 of 7039 clock pins over the limit: clkbuf_3_2__f_core_clk/A 87.1 ps
  PASS clock-slew shiyan_ipp func slow: 2478 clock pins within the limit
  PASS slvt-share ipp_port: 611 SLVT of 23848 cells, 2.56%, limit 28%
  PASS m7-tracks final.def: 4099 signal and 432909 supply and pin shapes on M7, none within 0.048 um of a track
  FAIL make signoff: route-checks

Not checked
-----------

* The SRAMs have typical views only, so every path through an SRAM, and power and drop, are estimates. The
  SRAMs in the GDS are their LEF abstracts, since the kit has no layout for them, and the kit has no LVS deck
  and no antenna rules.
* The floorplan check reads the placed DEFs; its wiring items see no routed wire there. Routed wiring is judged
  by the sign-off's routing and drc checks and by the M7 track check.
* The design review's bench cases DR-23 (each rotation kind under lookups of the keys that it moves, a core
  reset inside a rotation) and DR-24 (the 255-message insert under back-to-back counter reads) are not yet in
  the testbench. The longest insert is bounded on every STATUS read of every run (at most 2,552 cycles seen).
* Four mutants of the partition and three of the block survive, each explained from the reachable states
  in the specification, section Verification.
