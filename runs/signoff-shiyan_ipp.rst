Sign-off of the top
===================

The top's first whole sign-off ran on the layout rebuilt at 05:01 with the new power grid (committed after the
run as 633c491, which gives the same power grid database) and the bump sites as feed points, with ``signoff run
signoff/shiyan_ipp.toml -j 4 --record`` at commit c5a9b85. The partition's second run, which passed on the same
GDS, stood under ``build/signoff/ipp_port``. The run took 40 min 51 s, and its largest process held 7.6 GB::

    SIGNOFF FAIL shiyan_ipp (not signed off): 27 passed; failed: rtl, structure; not applicable: frozen,
    antenna, rebuilt, faults, record

Timing, the layout, the drop, DRC and LVS, the benches on RTL and both netlists, coverage, mutants, the levels
check and the five goals of the sustained run all passed.

Failing items
-------------

``rtl: registers``::

    fail registers: 36 of 1738 registers' next states differ from the RTL: u_axi.ar_full, u_axi.axi_rdata[0],
    u_axi.axi_rdata[10], u_axi.axi_rdata[11], u_axi.axi_rdata[12] and 31 more
    note: 6 registers of the RTL have no partner: u_engine.node[510], u_engine.node[509], u_engine.node[508],
    u_engine.node[507], u_axi.counter_ready and 1 more

The top's netlist was synthesized at 01:48, before commit 142eae9 registered the counter acknowledge on the
``cfg_clk`` side. Every differing register is on the AXI read path behind ``u_axi.counter_ready``, which the
netlist lacks. The layout was rebuilt for the grid from that netlist, so the top has to be synthesized and
laid out again. The equivalence of the routed netlist with the synthesized one passed.

``structure: constant_output`` and ``structure: unread_input``::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output":
    axi_bresp[0], axi_rresp[0]
    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0],
    axi_araddr[1], axi_awaddr[0], axi_awaddr[1]

Both follow the interface specification (AXI4-Lite slave): the slave answers only OKAY or SLVERR, so bit 0 of
each response is 0, and it ignores bits 1 and 0 of an address. Commit dd96db2 lists them under ``[[allow]]``
with that reason, and ``--only structure`` on the same netlist then passed, so only the ``rtl`` row stays in
``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +34.2, ``xbr0_ready`` into ``u_port0``
     - +156.6
     - +220.3
   * - hold, func (ps)
     - +39.8
     - +23.0
     - +12.6, ``u_axi.key_high[14]`` to ``u_axi.key_low[11]`` on the scan path
   * - setup, shift (ps)
     - +3,444, ``cfg_rst_n`` to ``axi_arready``
     - +3,623
     - +3,721
   * - hold, shift (ps)
     - +39.8
     - +23.0
     - +12.6
   * - clock latency, ``core_clk`` and ``cfg_clk`` registers' mean (ps)
     - 453.7, 457.4
     - 346.0, 331.1
     - 285.4, 258.6
   * - port register skew, ``core_clk`` and ``cfg_clk`` (ps)
     - 5.9, 4.0
     - 5.1, 3.1
     - 5.8, 3.2

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock skew, clock slew at TT
     - 72.4 ps, 32.0 ps (at most 60)
   * - power at TT, workload run
     - 478.7 mW, 464 mW of it in the four partitions at 116 mW each
   * - static drop, fed at 70 VDD and 56 VSS bump sites
     - 1.68% on VDD (11.8 mV in ``u_port1``), 1.80% on VSS (12.6 mV in ``u_port0``), at most 2.5%
   * - utilization, cells and macros over the core
     - 80.2% of 101,677 um2, the four partitions counted as macros; 13,738 placed cells
   * - cells of both levels
     - 76,347
   * - routing, DRC, LVS
     - no router marker, no short or open, nothing above M7 but supply, 0 DRC violations beyond the stock rules,
       LVS passes
   * - coverage
     - 98.8% of 919 lines, 97.8% of 416 branches
   * - mutants
     - 28 of 30 caught (93%), 19 of 20 in control logic (95%)
   * - sustained run
     - 354.17 M lookups/s, 272 Gb/s, at most 9 cycles of latency, 510 inserts, full capacity

Own checks of the final layouts
-------------------------------

``make route-checks route-checks-fail verify check-floorplan check-floorplan-fails VERIFY_STAGE=final`` ran on
the same layouts of both levels, beside the sign-off run, with the synthesized netlists held as they were
(``make -o``), since a newer RTL would otherwise have started synthesis and the layout again. Every target
passed: 10.5 min for the route checks, 3 min for their failing inputs, and under half a minute for each of the
others.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - on the wrong input
   * - flat timing, both modes at SS, TT and FF
     - functional setup +29.1 ps and hold +25.3 ps at SS, hold +10.1 ps at FF; shift hold +12.9 ps at FF
     - fails at -843.7 ps with a 400 ps ``core_clk``
   * - SLVT share
     - 2.72% of 27,280 cells in the partition, 2.64% of 122,858 in the block
     - fails at 100%
   * - reserved M7 tracks
     - 3,835 signal shapes, none within 48 nm of a reserved track
     - fails with 2,123 shapes when the reserved tracks move one track over
   * - clock slew
     - N/A in every mode and corner, since the constraints set no slew limit on clock paths
     - fails on 7,001 of 7,031 clock pins with a 20 ps limit added
   * - scan shift
     - 8 chains in the partition and 36 in the block shift through
     - fails on chain 3 alone with one flop cut out
   * - four-state reset, synthesized and final netlists
     - every control output known within 16 cycles of reset, at both levels and both ``cfg_clk`` phases
     - names ``crd_valid`` and ``axi_bvalid`` as unknown when their reset is lost
   * - floorplan, partition (placed)
     - 52.2% utilization against 52% within 2 points, 18 macros, pin sides, chain heights, M2 to M6, 8 chains
     - refuses M7 as top layer, 7 chains and a flipped macro
   * - floorplan, top (placed)
     - channels of 7.8 um (at most 12), pin sides, M2 to M7, the M7 tracks and M7 use, no signal on M8 or M9,
       4 chains
     - 

Not checked
-----------

The memories have typical-only timing views and power only as ``power.macro_mw`` states, so paths through
them, power and drop are estimates. The partitions are timed by their Liberty views at this level and are
traced only to their pins in LVS. The DRC deck ran on 210 of the die's 1050 windows. ASAP7 has no LVS deck,
so no device was extracted. Crossings were not searched in shift mode. The own checks and the sign-off run
judged a top whose netlist predates commit 142eae9.

Second run
----------

The top was synthesized again from the frozen RTL (8,185 cells) and laid out again with ``make synth-top
route-top handoff-top``; the flow took about two minutes from floorplan to views. The whole sign-off then ran
with ``signoff run signoff/shiyan_ipp.toml -j 4 --record`` at commit 0552993 in 37 minutes::

    SIGNOFF PASS shiyan_ipp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (c5a9b85)
     - second run (0552993)
   * - verdict
     - FAIL on rtl and structure
     - PASS
   * - setup slack, func SS / shift SS
     - +34.2 ps / +3.44 ns
     - +16.3 ps / +3.52 ns
   * - hold slack, FF, both modes
     - +12.6 ps
     - +11.4 ps
   * - clock latency, skew, port skew, clock slew at TT
     - 457 ps, 72 ps
     - 472 ps, 80 ps, 62 ps, 33.6 ps
   * - power, static drop
     - 478.7 mW, 1.68% VDD and 1.80% VSS
     - 478.8 mW, 1.80% (12.6 mV)
   * - coverage, mutants (all, control)
     - 98.8% and 97.8%, 93.3% and 95%
     - 98.8% and 97.8%, 93.3% and 95%
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The own checks ran again on these layouts. Flat timing of the whole hierarchy fails at the slow corner in the
functional mode, at -23.0 ps from ``xbr0_ready`` to ``u_port0/u_egress.skid_count[1]`` (+126.7 ps at TT,
+204.5 ps at FF, and every shift-mode corner passes)::

    FAIL flat-timing flat func slow: setup -23.0 ps, hold 25.3 ps

The flat run counts the port's 470 ps from the mean clock arrival over every register of the block, which the
partitions' gated branches raise to 547 ps, 70 ps after the capture register's own clock, and the top's port
buffer and a hold buffer take 59 ps before the partition pin. The top's sign-off, with the partition's timing
view, and the partition's own sign-off, with its 525 ps share, both meet the path, so the budgets of the two
levels do not add up to the flat case. The miss stands in ``signoff/pending``. The other own checks pass: SLVT
2.72% in the partition and 2.73% in the block, no signal on a reserved M7 track, scan shift through 8 and 36
chains, every control output known after reset at both levels, the floorplan targets (utilization 52.2%,
channels 7.776 um), and each check's failing input. The clock slew check has nothing to judge, because the
constraints set no slew limit on clock paths.
