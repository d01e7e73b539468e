Place of the cfg_clk delay chain
================================

The slowest clock edge of the first routed top was 114 ps at SS, on the input of ``cfg_clk``'s root buffer.
The delay chain that brings ``cfg_clk`` level with ``core_clk`` was inserted after the port, and the tool
placed all its buffers at the east edge, so the last BUFx2 of the chain drove the 110 um of wire down to the
root buffer at (465.5, 125.8)::

    cfg_clk: cfg_clk_delay3147 BUFx2_ASAP7_75t_R (495.9,204.7)
    cfg_clk_delay3132: clkbuf_0_cfg_clk BUFx16f_ASAP7_75t_L (465.5,125.8)

The chain now stands beside the root buffer, in the clock tree stage and in the trim after routing, so the
port's driver takes the long wire as it did before the chain. Both levels were rebuilt with ``make route
handoff`` at commit 7597c53. The partition came out identical, since nothing of its flow changed.

.. list-table::
   :header-rows: 1

   * - figure at the top
     - chain at the port
     - chain at the root
   * - worst clock slew at SS
     - 114.3 ps, ``clkbuf_0_cfg_clk/A``
     - 63.8 ps, ``u_chain.u_header_gate.u_icg/CLK``
   * - setup at SS, hold at FF
     - +37.4 ps, +14.3 ps
     - +42.2 ps, +14.4 ps
   * - ``cfg_clk`` and ``core_clk`` registers' mean at SS
     - 452.9 ps, 445.2 ps
     - 439.1 ps, 445.3 ps
   * - partitions' registers against the top's
     - +8.2 to +11.7 ps
     - +9.0 to +11.9 ps
   * - cells
     - 16,211
     - 16,435

Flat timing, the SLVT share and the M7 check passed again, as in the first routed layouts. The worst clock
pin slew of the partition stays at 78 ps at SS on a register file's ``rclk``, where a memory tap moved up the
tree drives 73 um of wire. Two remedies were tried on the same placement and not kept: a tap halfway
between its driver and its memory, and a BUFx16f for every tap moved up. Each raised the slew at the taps'
inputs to 110 ps, and the second also moved the partition's port registers to +33 ps of their mean.

Sign-off of the rebuilt top again passed every check of the timing, layout and decks groups but the static
drop, with setup +40.7 ps and hold +13.8 ps. The drop is the same fault as before and does not depend on
the load: the partitions' power was not counted in this run (14.5 mW in all), and VDD still read 42.9%::

    fail drop/VDD: 42.923 % (at most 2.5), 300 mV at output1276 (6.831, 206.01)

In its voltage map all 84,451 VDD pins below 0.6 V lie in the north strip, from x = 0 to about 370 um, and
none elsewhere, so the strip's rails are fed from its east end alone. The strip holds the crossbar port
buffers and the clock trunk.
