First clock trees and routes
============================

The partition's first synthesis (RTL commit 735c8d3, 17,054 cells) was placed by the layout flow and then
taken through clock tree synthesis, routing and finishing to GDS at layout commit 2dba810. The top was
placed from its first netlist with the routed partition's abstract and taken the same way. Each stage ran on
4 threads in under two minutes, and a whole level in about five. Sign-off ran on the partition with
``--only slack,clocks,electrical,routing,drc,lvs`` and, on the first GDS, ``placement,grid,macros,sdc``.

Memory clocks
-------------

The memories' clock pins are taken off the net before the tree is built and each is then given a buffer of
its own beside the nearest leaf driver. With the buffer fed from the leaf's own input, the memories came
45 to 60 ps after the registers' mean (227 ps at the slow corner), because the buffer drives up to 35 um of
wire to the pin. The flow now moves a tap up one level while it arrives over 10 ps late, and puts it beside
the driver that feeds it, so that its input wire stays short::

    clock: u_input_buffer.g_bank\[0\].g_lane\[2\].u_ram.u_ram/rclk 33.2 ps after the mean, its tap moves ...
    clock: u_input_buffer.g_bank\[0\].g_lane\[2\].u_ram.u_ram/rclk at -4.0 ps from the registers' mean ...

All 26 memory clock pins then lie between -31 and +6 ps of the mean, which suits both the address paths
(hold) and the compare stages (setup). Hold buffers after the tree fell from 4,748 to 3,853. A tap moved up
drives a longer wire, and on BUFx8 its memory pin saw 77 ps of slew at SS. The taps are now BUFx12, with half
the input load of BUFx12f and more drive than BUFx8: the worst clock pin slew fell to 62 ps at SS and 55 ps at TT, and setup
rose from +17.4 to +57.1 ps.

Shift mode and slew
-------------------

The first sign-off failed hold in shift mode at every corner, worst -21 ps at FF on ``scan_in[7]`` into the
first flop of its chain, and slew on ten ``rebuffer`` inputs (357 ps against 320 ps at SS)::

    fail hold/shift/FF: -0.021043 ns (at least 0), scan_in[7] to u_egress.xbr_data[211]$_DFF_P_/SI
    fail slew/func/SS: 10 pins over; worst rebuffer1957/A 0.3571 ns (at most 0.32)

The layout stages timed the functional mode alone, where ``scan_en`` is held at 0 and no scan path is seen.
They now load both modes' constraints as scenes at the slow and fast corners and repair them together.
``repair_design`` also runs again on the extracted wires, in the repair round after detailed routing.

GDS
---

The first GDS placed every cell of a flipped row a row low and had no vias, so sign-off's drc and lvs found
566,732 wires and 275,954 cells missing from their places. The reader took the LEF paths relative to the DEF's
folder and found none, with warnings only. The stream script now passes absolute paths and stops on a missing
input. drc and lvs then passed.

Top clocks
----------

The tree builder balances a partition's clock pin by the longest clock tree path in its timing view, and
first left the partitions' registers 33 to 47 ps ahead of the top's. A buffer at a partition's pin is now
added while that brings it closer. ``cfg_clk`` came out 330 ps ahead of ``core_clk``, whose tree waits for the
partitions, so its root gets a chain of delay buffers. Estimates read the long trunk slower than extraction
does, so after routing ``cfg_clk`` was 54 ps late and failed setup on the crossings by a hair. The chain is
now trimmed on extracted wires in the repair round::

    clock: cfg_clk chain changed by -3 buffers, registers' mean 443.3 ps against 452.0 ps for core_clk

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, first route
     - partition, now
     - top, first route
     - top, now
   * - setup at SS (ps)
     - +41.9
     - +17.4 (sign-off +25.9)
     - +0.3
     - +26.1
   * - hold, worst scene (ps)
     - +8.2, shift mode not timed (sign-off -21.0)
     - +8.8 (sign-off +8.9)
     - -1.7
     - +11.3
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells, cell area
     - 29,402, 4,268 um2
     - 30,341, 4,344 um2
     - 16,273, 1,814 um2
     - 16,300, 1,808 um2
   * - clock latency and skew at SS
     - 
     - 209 ps, 25.7 ps (sign-off)
     - 
     - 452 ps at the top's registers
   * - port registers against the mean
     - -9.4 to +22.5 ps
     - -8.8 to +16.3 ps
     - 
     - -3.7 to +10.0 ps

The cell counts include the 3,678 tap cells of the partition. The SLVT share is 2.4% in the partition and 2.5%
at the top. The top's M7 check found 3,804 signal shapes and none within 48 nm of a reserved track. Flat
timing of the block (116,723 instances) met in both modes at SS and FF: setup +18.1 ps and hold +8.9 ps in the
functional mode.

Open points
-----------

After routing the partitions' registers lie 23 to 28 ps after the top's, against -10 to +14 ps in the
estimates at the tree, so the paths from the top into ``u_port3`` keep about 25 ps of skew. The spread between
the four partitions is 4.8 ps. The SDC sets no slew limit on clock paths, so the clock slew check printed N/A.
The partition's sign-off figures are from the BUFx8 taps, before the last change. Power, IR drop,
equivalence and the testbench checks were not run on these layouts, and neither was sign-off on the top. SRAM
figures rest on typical-only views and are estimates.
