ECO: counter clear
==================

The counter clear of release 1.2 was made as an ECO on the routed databases of release 1.1
(``build/layout/LEVEL/final.odb``), the partition first. ``make eco-port eco-handoff-port eco-top
eco-handoff-top`` ran the stages of ``flow/eco/`` at commit 5e5e2ca (patch, place, repair, route, finish, in
about a minute a level), and the sign-off runs ipp_port_eco.layout and shiyan_ipp_eco.layout judged the result
with every check that needs no testbench (lock, design, bench, coverage, mutants, power and drop came later in
the record and release runs). Both passed all twenty of them. Later commits changed no input of the ECO
stages, and the release run rebuilt the same netlists.

Patch
-----

At the partition the patch is made by hand. 287 pins of buffered ``rst_n`` copies feed the 256 counter
registers and the 8 counter clock gates, and no gate rewired serves anything else (the patch stage stops if
one does). Copies that feed only counters are fed again whole at their first buffer (141 pins); on copies that
also feed other logic the counters' pins move (146 pins). Eleven gates make the new reset, one for each copy
used, since one central gate put the AND behind the deep reset tree and missed setup by 72 ps on estimated
wires. The new register ``u_lookup.u_update.counter_clear`` and its 5-cell decode are copied from the
reference netlist. It sits on ``clknet_leaf_80_core_clk``, 6.4 um from the leaf's nearest register, and joins
chain 5 between ``u_lookup.u_update.pending`` and ``u_counters.g_counter[2].value[30]``.

At the top, ``scripts/eco_cones.py`` simulated every end point of the frozen and the new synthesized netlist
on 262,144 random vectors and listed 24 that differ: the new ``clear_wait`` and ``clear_active``, ``aw_full``,
``w_full``, ``axi_bvalid``, ``b_error``, ``read_request``, ``ar_full``, ``axi_rvalid`` and ``r_error`` of the
AXI4-Lite slave, the enables of ``u_aw_gate``, ``u_w_gate`` and ``u_rdata_gate``, the outputs
``axi_awready`` and ``axi_wready``, and the nine bits of the chain driver's ``upd_addr``. Their cones, 146
cells, were copied and the old gates left without loads were removed. Both new registers are on
``clknet_leaf_8_cfg_clk`` and on the ``cfg_clk`` chain 35.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - target
     - top
     - target
   * - cells added
     - 21: 1 register, 14 gates, 5 buffers, 1 hold cell
     - 60
     - 213: 2 registers, 89 gates, 55 buffers and inverters, 67 hold cells
     - 220
   * - cells removed
     - 0
     - 20
     - 86: 31 gates, 15 buffers, 40 hold cells, each named in the frozen table
     - 120
   * - cells resized
     - 0
     - 20
     - 0
     - 30
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 50
     - 400
     - 409
     - 800

The frozen check's lines, from the two runs::

    ipp_port_eco    frozen  ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes;
                            placement: 0 changes
    shiyan_ipp_eco  frozen  ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes;
                            placement: 0 changes; listed: 0 frozen.except names that match no change
                            note: placement: frozen.except allows 86 changes

Timing
------

Repair touched only new cells: every start cell and net was held while the partition's new cells were
buffered and sized, and hold was repaired with delay cells. The estimated wires of the place stage read about
70 ps worse than extraction (-35.0 ps setup at SS after place, +37.0 ps after routing), so the stages were
judged after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after the ECO
     - run
   * - partition setup at SS
     - +42.1 ps
     - +36.2 ps (``upd_in_addr[3]`` to ``counter_clear``)
     - ipp_port, ipp_port_eco.layout
   * - partition hold at FF
     - +11.9 ps
     - +11.9 ps
     - same
   * - top setup at SS
     - +49.6 ps
     - +39.4 ps (``u_axi.read_request`` to ``u_chain.upd_addr[4]``)
     - shiyan_ipp, shiyan_ipp_eco.layout
   * - top hold at FF
     - +13.8 ps
     - +10.6 ps
     - same
   * - flat setup at SS, func
     - +41.4 ps
     - +21.3 ps
     - flat-timing-eco on the ECO's layouts
   * - flat hold at FF
     - +12.2 ps
     - +11.6 ps
     - same
   * - clock slew at the new registers, SS
     - (none)
     - 23.8 ps partition, 24.1 ps top, against 75 ps
     - ECO place stage logs

The hold cells added: 1 at the partition and 67 at the top, in chains ahead of the chain driver's nine
``upd_addr`` registers, of the AXI4-Lite slave's changed registers and of the port buffers of the two ready
outputs. The top's old cones took 40 hold cells with
them, so the top holds 27 more than in release 1.1.

Picture
-------

.. image:: eco-counter-clear/ipp_port_eco.png
   :alt: the partition's ECO region: new cells and the wires of the nets they touch

``make eco-picture`` draws the partition's region around its 21 new cells from the ECO's final DEF, with only
the wires of the 42 nets they touch and without straps, fill and routing obstructions.

Release run
-----------

Run release-1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 97fdad0 in a project
folder, with an empty ``build/`` and an empty ``HOME``. It took 126 minutes and ended ``make signoff: no
sign-off run failed and every own check passed``. Its ECO netlists equal those of the runs above. The record
that it compares with was written first by ``--record`` runs of the ECO configurations (run record-1.2: the
partition whole, then the top by groups, its power after the partition's pass). A first release run at
fedee72 stopped at the top's power grid stage, whose check of the bump sites reads ``signoff/shiyan_ipp.toml``
after they had moved to the shared part of the configuration; they moved back in 37d4697.

.. list-table::
   :header-rows: 1

   * - configuration or check
     - verdict
     - figures
   * - ``ipp_port``, ``shiyan_ipp``
     - SIGNOFF PASS (release), 29 and 30 checks
     - as release 1.1
   * - ``ipp_port_eco``
     - SIGNOFF PASS (release), 30 checks
     - setup +36.2 ps, hold +11.9 ps, IR 0.42% (2.9 mV), 115.5 mW, coverage 100% and 100%, mutants 28 of
       30 and 17 of 20, record 20 of 20
   * - ``shiyan_ipp_eco``
     - SIGNOFF PASS (release), 31 checks
     - setup +39.4 ps, hold +10.6 ps, IR 1.79% (12.6 mV) at 476.7 mW, coverage 99.1% and 98.5%, mutants 27
       of 30 and 19 of 20, levels, 13 goals, record 22 of 22
   * - own checks of release 1.1, with failing cases
     - PASS, 20 targets
     - as release 1.1
   * - own checks of the ECO
     - PASS, 10 targets
     - flat setup +21.3 ps at SS and hold +11.6 ps at FF; 7,026 and 2,444 clock pins within 75 ps; SLVT
       2.87% and 3.13%; chains as listed (36 at the top, 26,124 flops); abstracts with nothing above M6 and
       the 2,592 reserved M7 tracks open; 32 counters across bit 29 and above; model check 37 and 12
       functional arcs flagged at the partition and the top

Not done or not checked
-----------------------

* The patch stage's check that the rewired reset gates serve only counters was never seen to fail on a bad
  input, and the router's pin-access trap (DRT-1231) never fired, so its handling is untested.
* The place and repair stages time on estimated wires; only the route stage's extracted figures and the
  sign-off count.
* The model check's 12 flagged functional arcs at the top (none in 1.1) have not been read.
* The top's copied reset logic reads ``cfg_rst_n`` and ``test_mode`` at their ports, as the new netlist
  does, so ``test_mode`` gains loads beside its input buffer. The crossings and electrical checks pass on it.
