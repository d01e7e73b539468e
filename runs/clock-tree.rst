Clock trees within the clock-path limit
=======================================

Release 1.0 (run release-1.0, commit 515efb4) missed the 75 ps clock-path limit at the partition at SS, on 18
of 7,039 clock pins in both modes:

.. code-block:: text

   ipp_port func slow: core_clk worst clock slew 87.1 ps at clkbuf_3_2__f_core_clk/A, limit 75 ps
   FAIL clock-slew ipp_port func slow: 18 of 7039 clock pins over the limit: clkbuf_3_2__f_core_clk/A 87.1 ps
   on core_clk; clkbuf_3_3__f_core_clk/A 86.8 ps on core_clk; clkbuf_3_4__f_core_clk/A 85.9 ps ...

Cause
-----

The flow set the memories' clock pins aside while the tree was built, then fed each from a tap buffer at the
memory's pin, hung on the net that feeds the nearest leaf buffer, and moved a tap one level up the tree
whenever its memory came more than 10 ps after the registers' mean. The feed wires were never part of the
tree. On the release layout nine taps (BUFx12, the largest input of the list) and their wires had moved onto
``clknet_leaf_11_core_clk``, a 14-pin net of 111.5 um driven by one BUFx6f. Its slew reached 83.2 ps at the
driver and 87.1 ps at the far third-level buffers. The clock tree stage had printed the violations in its
slew report and gone on.

Fix
---

Commits bc01333, ad11c20 and a09049e. The memories' clock pins stay on the clock net as sinks at both
levels, and the tree builder drives and balances them like register clock pins. Taps placed at the memory
pins before the tree and balanced as sinks were tried on the release placement (run clock-taps-trial, script
``runs/clock-taps-trial/trial.tcl``), and not kept:

.. list-table::
   :header-rows: 1

   * - partition tree, after placement (run clock-taps-trial)
     - latency at SS
     - skew
     - tree buffers
     - memories from the registers' mean
   * - memories as sinks
     - 221.9 to 248.2 ps
     - 26.3 ps
     - 270
     - -3.9 to +16.6 ps
   * - taps at the memory pins as sinks
     - 265.7 to 281.2 ps
     - 15.5 ps
     - 411
     - +0.1 to +11.7 ps

The clock tree stage now stops on any clock pin over the limit at SS in either mode with placement
parasitics, and the route stage does the same with extracted parasitics. ``make clock-stop-fails`` runs
both stops on the partition's saved databases against a 50 ps limit:

.. code-block:: text

   5_cts: worst clock slew 66.2 ps at clkbuf_leaf_12_core_clk/A in slow, limit 50 ps
   Error: clock_stop.tcl, 15 5_cts: 2398 clock pins over the clock-path limit: ...
   6_2_route: worst clock slew 64.0 ps at clkbuf_leaf_55_core_clk/A in slow, limit 50 ps
   Error: clock_stop.tcl, 15 6_2_route: 2376 clock pins over the clock-path limit: ...
   PASS: the clock tree and route stages' clock slew stops refused a 50 ps clock-path limit

The balancing of the taps had also set the flag that makes mean arrivals refer to the built tree, on the
side. Without the taps, the top's first layout read every partition 495 ps late in its partition-pin
buffering and trim, and the routed top missed setup by 34.2 ps (flow figure). The flag is now set right
after the tree is built (a09049e). The same commit range stitches the top's own chains again along the
tree's leaf nets (2cf3858), as the partition's are, which cut the top's hops between leaf nets from 951 to
144.

Before and after
----------------

Before is run release-1.0 (515efb4). After is run clock-tree at commit 5e96760: both levels laid out from
the same netlists, the own checks by ``make`` in the listed order, and a whole sign-off run of each level
(``SIGNOFF PASS ipp_port: 29 passed``, ``SIGNOFF PASS shiyan_ipp: 30 passed``; the testbench was that of
5e96760, before cases 23 to 29). Worst clock slew is from the clock slew check, by corner and
mode; skew and insertion delay are the sign-off command's figures at SS; hold cells are those named by hold
repair in the final netlist (``make hold-classes``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``ipp_port`` before
     - ``ipp_port`` after
     - ``shiyan_ipp`` before
     - ``shiyan_ipp`` after
   * - worst clock slew, func SS / TT / FF (ps)
     - 87.1 / 65.1 / 59.2
     - 64.0 / 54.7 / 54.0
     - 59.4 / 53.5 / 50.8
     - 62.9 / 54.7 / 51.6
   * - worst clock slew, shift SS / TT / FF (ps)
     - 87.1 / 65.1 / 59.2
     - 64.0 / 54.7 / 54.0
     - 59.4 / 53.5 / 50.8
     - 62.9 / 54.7 / 51.6
   * - ``cfg_clk`` worst slew SS / TT / FF (ps)
     -
     -
     - 42.9 / 29.7 / 22.9
     - 44.1 / 30.5 / 23.5
   * - clock skew (ps)
     - 56.6
     - 25.6
     - 69.6
     - 77.9
   * - insertion delay of ``core_clk`` at SS / TT / FF (ps)
     - 225.0 / 167.2 / 135.5
     - 214.0 / 159.0 / 129.0
     - 486.2 / 365.4 / 296.8
     - 467.2 / 352.8 / 287.8
   * - hold cells
     - 2,910
     - 3,630
     - 2,026
     - 1,556
   * - setup at SS / hold at FF (ps)
     - +60.6 / +12.1
     - +42.1 / +11.9
     - +60.0 / +14.3
     - +49.6 / +13.8

Hold cells by the path that they delay:

.. list-table::
   :header-rows: 1

   * - class
     - ``ipp_port`` before
     - ``ipp_port`` after
     - ``shiyan_ipp`` before
     - ``shiyan_ipp`` after
   * - from a block input
     - 1,753
     - 2,168
     - 293
     - 282
   * - to a block output
     - 173
     - 20
     - 861
     - 677
   * - scan hop
     - 177
     - 145
     - 196
     - 29
   * - memory input
     - 653
     - 1,105
     - 51
     - 26
   * - out of a partition or memory
     -
     -
     - 14
     - 15
   * - register to register
     - 154
     - 192
     - 611
     - 527

The top's scan hops need 29 hold cells instead of 196 now that its chains follow the leaf nets. The top's
skew rose from 69.6 to 77.9 ps, which its hold (+13.8 ps) and setup (+49.6 ps) absorb. The
partition gained 720 hold cells. In release 1.0 its memories were clocked early by the tap moves, up to 70
ps before the registers after routing (``u_input_buffer.g_bank[0].g_lane[2]``, 154.7 ps against a mean of
about 225 ps at SS), which held the memories' 50 ps hold requirement for nothing and cost setup on their
inputs. Balanced with the registers, the memory inputs take 1,105 hold cells and the partition's routed
cells rise from 27,526 to 28,190 (54.05% utilization).

The partition's worst setup path at SS is now ``xbr_ready`` into ``u_egress.xbr_abort`` (+42.1 ps, against
+60.6 ps on a register path before). Its capture register is clocked at 191.3 ps, 42.9 ps before the
register that the port delay refers to (``u_lookup.u_update.upd_out_data[314]``, behind the chain's clock
gate, 234.2 ps), and the path carries three delay cells for the port's early budget of -25 ps.

Pictures
--------

``runs/clock-taps-trial/ipp_port_clock_1.0.png`` shows the partition's clock nets on the release layout and
``doc/ipp_port_clock.png`` on the new one, both drawn by ``scripts/layout_picture.tcl`` with only the clock
nets' wires.

Not checked here
----------------

The tap trial ran to the tree only, not to routing. Skew on purpose (the tree builder's ``-useful_skew``),
which might clock the memories early again where it pays, was not tried.
