First placement of the top
==========================

The top was floorplanned, given its power grid, swapped to scan flops, placed and timed with
``make place-top`` at layout commit 4fdeaf4, on the netlist of ``make synth-top`` at K = 7. The four
partitions stand in as the abstract and slow-corner view written from the placed partition (see the record of
the partition's first placement), with ideal clocks. The four stages took 9 seconds on 4 threads.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - size or place (um)
   * - die
     - 497.664 x 207.36 (103,195 um2, 2.40:1)
   * - core
     - 1.08 inside the die
   * - partitions ``u_port0`` to ``u_port3``
     - 100.224 x 190.08 each, R0, at x = 1.728 + 108 k, y = 8.64
   * - channels between partitions
     - 7.776
   * - south and north strips of rows
     - 26 rows each (7.02), below and above the partitions
   * - top region
     - x from 433.728 to the core's east edge, 62.9 wide
   * - ``fakeram7_256x256`` (master nodes)
     - at the east edge from y = 8.64, pins west
   * - ``fakeram_256x64`` (master results)
     - at the east edge above it, pins west

The partitions repeat every 108 um, a multiple of the M5 track pitch and of both strap pitches, so the strips'
straps miss every partition's south and north pins, and the M8 straps fall on every partition's M6 supply
pins. The halo of 3.888 um, half a channel, cuts every row out of the channels, so no cell can stand in a
row too short for a tap. The die is 2.4 times as wide as high with the top region at 62.9 um, which leaves
that region at about a third full.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - contents
   * - south
     - 1,052
     - ``lnkN_*`` and ``crdN_*``, each straight below the partition pin it feeds, on M5
   * - north
     - 1,040
     - ``xbrN_*``, each straight above its partition pin, on M5
   * - east
     - 184
     - AXI4-Lite, scan, test, resets and the clocks (at the north end, next to the strip that carries the trunk),
       on M4 above the stores
   * - west
     - 0
     -

Every port has a buffer, placed in the strips for the link and crossbar ports. The update chain crosses each
channel straight from one partition's west pins to the next one's east pins.

Grid
----

The top's rows have M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um in the partitions'
phase. M8 straps of 1 um lie over every second M6 pair, power over a power strap and ground over the next
pair's ground strap, 10.8 um apart for each net, across the whole die. M9 straps of 1.6 um run every 24 um,
and the supply pins are on M9. The 95 bump sites (55 power, 40 ground) stand on every second M9 strap of their
net, 48 um apart along it, so each rail is fed at a pitch of 48 um; ``build/layout/shiyan_ipp/bumps.toml``
lists them as sign-off's feed points.

M7 carries no strap. M6 joins M8 through single via stacks whose M7 landings are 0.032 um wide and 0.070 um
long, just over the layer's least area, in columns every 1.92 um on one fixed free track; 8,529 stacks join the
partitions' pins and the top's own M6 straps. The M7 tracks at x = 0.144 + 0.192 k um are left out of the
track grid, so one track in three stays empty over the whole outline.

The power grid generator was tried first for these stacks. Without a minimum-width M7 it split the connection
into single cuts of the 0.288 um cut class, which lie across M7 and cover several tracks. With a minimum-width
M7 it made one stack for each overlap, 178 in all, too few for the partitions' current. The stacks are
therefore added by the script, and the generator's own are removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells placed (taps and port buffers included)
     - 13,668
   * - worst setup slack, slow corner, ideal clocks
     - +9.3 ps
   * - TNS
     - 0
   * - worst hold slack, ideal clocks
     - -59.3 ps
   * - SLVT share of the top's cells
     - 1.3%
   * - trial global route overflow, M2 to M7
     - 0; M7 used 1.1%
   * - top scan chains
     - 4: three on ``core_clk`` of 511 and 512 flops, one on ``cfg_clk`` of 201

.. code-block:: text

   endpoint group                                slack_ps   ends  worst path
   scan_out                                           9.3     33  u_port0/scan_out[7] -> scan_out[7]
   u_engine.gap_root                                 61.5      3  u_engine.node_high[46]$_DFF_P_/QN -> u_engine.gap_root[0]$_DFFE_PP_/D
   u_engine.search_gap                               70.2      3  u_engine.node_high[46]$_DFF_P_/QN -> u_engine.search_gap[0]$_DFFE_PP_/D
   u_port0                                           84.0     16  xbr0_ready -> u_port0/xbr_ready

The worst path runs from ``u_port0``'s last scan flop along the north strip to the scan output at the east edge,
about 430 um, against the 300 ps output delay that the functional constraints give the idle scan outputs. It is
buffered eight times and keeps 9 ps. The engine's gap compare behind the master node word keeps 62 ps. The
hold misses are port paths at ideal clocks, which the clock tree and hold repair take up.

The floorplan check passed all nine of its items on this layout.

Not checked here
----------------

The partitions' timing is that of their placed views with ideal clocks, so paths through them are estimates
until the routed views replace them. The drop at the bump sites, routing and the clock tree come in later
stages.
