First placement of the partition
================================

The partition was floorplanned, given its power grid, swapped to scan flops, placed and timed with
``make place-port abstract-port`` at layout commit 4fdeaf4, on the netlist of ``make synth-port`` at K = 7.
The four stages took 17 seconds on 4 threads, and the three timing views another 10.

Outline
-------

The outline was sized from this synthesis. The netlist has 17,072 cells and 2,970 um2 of cell area. Placement
adds 440 um2 for the scan twins of the 6,029 flip-flops, 120 um2 for the port buffers, and the taps, tie
buffers and repairs, which bring the placed cells to 3,786 um2. With the 5,839 um2 of the 18 SRAMs, a core
of 18,428 um2 holds them at 52.2%. The 8,800 um2 left free hold the clock tree and about five hold buffers for
each of the 1,308 macro inputs (some 480 um2).

The width follows the columns of the data flow, west to east:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - contents
   * - margin
     - 1.08
     - pins
   * - input buffer, lanes 0 and 1
     - 8.36
     - four ``fakeregfile_128x64``, mirrored, pins east
   * - side channel
     - 10.80
     - buffer write and read logic, hold buffers
   * - node bank, lanes 0 to 3
     - 16.72
     - four ``fakeram7_128x64``, mirrored, pins east; the west result-table half above
   * - central channel
     - 26.30
     - root, level-1 and leaf compares, tree pipeline, update port
   * - node bank, lanes 4 to 6 and control
     - 16.72
     - four ``fakeram7_128x64``, pins west; the east result-table half above
   * - side channel
     - 10.80
     - as the west one
   * - input buffer, lanes 2 and 3
     - 8.36
     - four ``fakeregfile_128x64``, pins west
   * - margin
     - 1.08
     - pins

That gives 100.224 um, a multiple of 1.728 um so that every copy meets the top's tracks. The height of
190.08 um (a multiple of 8.64 um) then gives the core its area. The buffer columns take 137.0 um of it, an
8.64 um ingress band lies below them along the link pins, and the 42.3 um egress band above them holds the VL
queues, the egress and the VCRC. Each beat bit is written into one column only, since lanes 0 and 1 of both
banks stand west and lanes 2 and 3 east.

Pins and grid
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - contents
   * - south
     - 263
     - M5
     - ``lnk_data`` 64 to 127 west, 0 to 63 and the controls and ``crd_*`` in the middle, 128 to 255 east
   * - north
     - 280
     - M5
     - ``xbr_data`` 0 to 127 west and 128 to 255 east; clock, reset, scan and crossbar controls in the middle
   * - east
     - 557
     - M6
     - ``upd_in_*``, ``sts_out_*``; each lane's 64 data bits at the height of its node-bank row
   * - west
     - 557
     - M6
     - ``upd_out_*``, ``sts_in_*`` at the heights of their east partners

The grid has M1 and M2 rails, M5 straps of 0.12 um every 2.7 um and M6 straps of 0.288 um every 5.4 um, and
the M6 straps are the supply pins. Pins keep two tracks clear of the straps on their layer.

A trial static drop on this layout, at the typical corner with an input activity of 0.2 and the memories'
own Liberty power (77 mW against the 27 mW that the specification gives for 18 SRAMs), read 1.72% worst and
0.04% on average. The worst rows hold the VCRC logic. With M5 straps every 5.4 um the same trial on an
equal placement had read 3.71%, which led to the 2.7 um pitch. Both figures are estimates, not sign-off's
drop, which takes the workload's activity.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed (taps and port buffers included)
     - 24,092
   * - utilization (cells, taps and SRAMs over the core)
     - 52.2%
   * - worst setup slack, slow corner, ideal clocks
     - +50.9 ps
   * - TNS
     - 0
   * - worst hold slack, ideal clocks
     - -0.6 ps
   * - SLVT share
     - 7.2%
   * - trial global route overflow
     - 0
   * - scan chains
     - 8, of 753 or 754 flops

Timing includes the scan flops, the 215 clock gates and the derates of the constraints (5% on cells and nets,
10% on the SRAMs, whose views are typical only). The groups with the least slack:

.. code-block:: text

   endpoint group                                slack_ps   ends  worst path
   u_lookup.u_update.sts_out_data                    50.9     32  upd_in_op[1] -> u_lookup.u_update.sts_out_data[30]$_DFF_P_/D
   u_egress.skid_count                               58.5      2  xbr_ready -> u_egress.skid_count[1]$_SDFF_PP0_/D
   u_egress.u_vcrc.word_crc                          77.9    120  u_input_buffer.g_bank[0].g_lane[2].u_ram.u_ram/rdata_out[14] -> u_egress.u_vcrc.word_crc_q[77]$_DFF_P_/D
   u_egress.xbr_data                                 80.9    114  u_egress.u_vcrc.state_words_q[2]$_DFF_P_/QN -> u_egress.xbr_data[162]$_DFF_P_/D
   u_input_buffer.end_flags                          81.2    256  u_ingress.in_step$_SDFFE_PP0P_/QN -> u_input_buffer.end_flags[21]$_DFFE_PP_/D

The worst path starts at the update-chain pins, which the constraints give 477 ps of the period, and decodes
the operation and counter number through six gates into the status answer. The specification asks for the
answer one cycle after the read arrives, so the path is as the RTL must have it. The node-bank reads into the
leaf slot keep 92 ps after the 240 ps access of the macro.

The trial global route's tightest spot is at the pins of node-bank lane 0 in the central channel, where 2.3% of
the die asks for more than detailed routing can fill; no layer overflows.

The floorplan check passed all seven of its items on this layout, and failed as it must on a routing layer of
M7, a count of seven chains and a node-bank macro turned to face west. The sign-off command's early run on the
placed DEF passed its lock, tap, constraint and exception checks (``SIGNOFF PARTIAL``, 28,818 endpoints timed).

Not checked here
----------------

Clock tree, hold repair, routing, extraction and the drop with the workload's activity come in later
stages. The hold figure is at ideal clocks, and the SRAM figures rest on their typical-only views, so both are
estimates.
