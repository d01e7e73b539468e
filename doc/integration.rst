Shiyan-IPP integration notes
============================

Shiyan-IPP is delivered as a hard macro, ``shiyan_ipp``, that serves four router ports. It contains four
copies of the hardened port partition ``ipp_port`` and the top's logic, and the chip places ten copies of it.
The ports and registers are specified in the Shiyan-IPP interface, and the design in the Shiyan-IPP
specification. This document is the reference for placing, connecting, timing and powering the block.

Delivered views
---------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``, and ``make signoff`` builds
them on its way. Each level's folder holds the files below and a ``manifest.txt``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner and mode
   * - ``LEVEL.gds``
     - routed layout, with the partitions merged into the block and the cells' layouts into each level
     - all
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins, described under Outline and pins
     - all
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the routed layout with its extracted parasitics, one corner a file
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), mode ``func``
   * - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_fast.lib``
     - timing model as above, written with the shift constraints, described under Timing models
     - SS and FF, mode ``shift``
   * - ``LEVEL.v``
     - routed gate-level netlist with the scan chains stitched, without tap and filler cells
     - all
   * - ``LEVEL.spef``
     - extracted parasitics of the routed layout, one file that serves every corner on this kit
     - all
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes, in ps and fF
     - ``func`` and ``shift``
   * - ``LEVEL.scan_chains.txt``
     - the scan chain list, described under Scan
     - ``shift``

The manifest gives the commit of the checkout with any files changed in it, the time and first line of the log
of each layout stage and of each timing view, the mode, corner and constraints file of each timing view, a line
that names every script, setting or constraint of the layout stages that has changed since the layout was
built, and the sha256 of each delivered file in the format of ``sha256sum``. The sums are checked with ``sed '1,/^$/d' manifest.txt | sha256sum -c``, run in the
folder.

The constraints refer each port budget to the mean clock arrival at the level's registers with the procedure
``at_mean_arrival``, which they take from the SDC procedures of the sign-off installation (``sdc.tcl``). A chip flow
that times the block flat must source that file, or replace each port delay by the model's arcs.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the counter clear (Shiyan-IPP interface, section Counter clears) by an ECO on the routed
layouts of release 1.1. ``make eco-handoff-port eco-handoff-top`` (and ``make signoff``) write its views into
``build/eco/handoff/LEVEL/``, with the same files and manifest as above. For the chip team:

* The pins, pin order, outline and abstract of both levels are those of release 1.1. The ECO's frozen check
  finds no change of ports, pins, pin order, outline or the placement of any cell kept, and the abstract check
  passes on the ECO'd views, so a floorplan built on the 1.1 abstract takes the 1.2 views unchanged.
* The register map gains ``COUNTER_CLEAR`` at 0x018. Software that never writes it sees release 1.1, except
  that a write to 0x018 is answered OKAY instead of SLVERR.
* The timing views, netlist, SPEF and GDS are new, and the chip must be timed again with the 1.2 views. At SS,
  the arcs that moved by more than 2 ps in some table entry are those of pins whose paths reach the changed
  logic. In the partition these are the hold checks of ``upd_in_addr`` (up to 145 ps, through the new
  decode), ``rst_n`` (38 ps), ``upd_in_valid``, ``upd_in_op``, ``sts_in_data`` and ``xbr_ready``, and the
  clock-to-output of ``upd_out_data`` (23 ps). At the top they are the AXI4-Lite pins, most of all the
  clock-to-output of ``axi_awready`` and ``axi_wready`` (up to 101 ps) and the hold of ``axi_wvalid`` (74 ps),
  with the resets, ``scan_in``, ``scan_out`` and the ``xbrN_ready`` holds by less. The model check compares the
  1.2 views with the routed netlists as it does for 1.1.
* The partition's chain 5 gains one register (754 flops), and the top's ``cfg_clk`` chain 35 gains two (204
  flops). The chain lists in the hand-off give the new order.

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2's function laid out anew for power and area (Shiyan-IPP specification, section
Release 1.3). ``make r13-handoff-port r13-handoff-top`` (and ``make signoff``) write its views into
``build/r13/handoff/LEVEL/``, with the same files and manifest as above. Its constraints read release 1.2's and
change a few lines; the hand-off gives each mode's constraints as one file, with the lines of both (written by
``scripts/inline_sdc.py``). For the chip team:

* The pins, pin order, outlines and the M7 track rule are those of releases 1.1 and 1.2. The abstract check
  passes on release 1.3's views, and the floorplan check on its placed levels, so a floorplan built on the 1.1
  abstract takes the 1.3 views unchanged.
* The block's own port budgets are the specification's, with their early side at 0 ps, as before: the chip is
  asked for no new early budget.
* ``cfg_clk``'s window is modelled on the crossings. The block's constraints give ``cfg_clk`` no source
  latency, a hold uncertainty of 88 ps from ``core_clk`` to ``cfg_clk`` and a setup uncertainty of 108 ps
  from ``cfg_clk`` to ``core_clk``. The chip's clock controller must still bring ``cfg_clk`` to its pin 0 to 80
  ps after ``core_clk`` reaches its own, as before. A chip flow that times the block from its views applies the
  window on its own clocks; the views' ``cfg_clk`` arcs count from the pin.
* The partition's early budgets changed (specification, Release 1.3, Early budgets): a derivative that places
  ``ipp_port`` must give its link inputs at least -6 ps, its chain inputs +8 ps and its ``scan_in`` 0 ps, and
  may take its outputs at 0 ps (``crd``, ``xbr``) and -10 ps (``upd_out``, ``sts_out``, ``scan_out``).
* The timing views, netlist, SPEF and GDS are new, and the chip must be timed again with the 1.3 views. Against
  the views of release 1.2, at the first entry of each table (``scripts/view_diff.py``):

  .. list-table::
     :header-rows: 1

     * - level and corner
       - arcs that moved by more than 5 ps
       - largest moves
     * - ``ipp_port``, SS
       - hold 1,648 of 1,652, setup 1,636, clock to output 1,535
       - hold up to +143.1 ps (``lnk_data``, where the partition no longer pads), setup down to -167.4 ps,
         clock to output from -37.1 to +162.3 ps (``upd_out_data``, held longer for the chain hop's
         budget), insertion max +22.8 ps and min -26.7 ps (the memories' taps)
     * - ``ipp_port``, FF
       - hold 1,650, setup 1,640, clock to output 1,423
       - hold up to +62.8 ps, clock to output -19.7 to +61.5 ps, insertion +10.5 and -12.9 ps
     * - ``shiyan_ipp``, SS
       - hold 2,273 of 2,278, setup 2,269, clock to output 2,053 of 2,254
       - ``cfg_clk`` insertion +81.5 ps (the longer delay chain at its root), ``core_clk`` insertion +38.1 ps;
         AXI4-Lite outputs' clock to output -87 to -195 ps and the inputs' setup down to -311.7 ps, since
         the window no longer counts inside ``cfg_clk``; ``xbr`` and ``crd`` outputs up to +82.8 ps
     * - ``shiyan_ipp``, FF
       - hold 2,275, setup 2,266, clock to output 2,084
       - ``cfg_clk`` insertion +59.6 ps, ``core_clk`` +21.4 ps, AXI4-Lite outputs -20 to -66 ps

* Power at TT over the workload's steady window (sign-off runs of record-1.3, against release 1.2): the
  partition 115.26 mW (115.48), of which the memories 104.04, sequential 3.79, combinational 5.17 and clock
  2.26 mW, leakage 2.33 mW (2.32 of it the memories'); the block 475.82 mW (476.66) with the four partitions,
  of which the top's own cells draw clock 0.63, sequential 0.43 and combinational 2.17 mW. The drop is 0.45%
  at the partition and 1.79% at the block, as before.
* The scan chains hold the same flops as before, in a new order: the partition's eight chains are stitched
  anew at placement and along its tree's leaf nets, 753 or 754 flops each, and the top's chains keep their
  lengths. The chain lists in the hand-off give the order.


Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 is release 1.3 with its clock structures mended (Shiyan-IPP specification, section Release 1.3.1).
``make r13-handoff-port r13-handoff-top`` write its views into ``build/r13/handoff/LEVEL/``, in place of release
1.3's, with the same files and manifest. What release 1.3 says above holds, with these changes:

* Pins, pin order, outlines, the M7 track rule, the constraints and the port budgets, early ones included, are
  release 1.3's. Only the layouts and views are new.
* ``cfg_clk`` and ``core_clk``: the chip must bring ``cfg_clk`` to its pin 0 to 80 ps after ``core_clk`` reaches
  its own, with each rising edge of ``cfg_clk`` on every second rising edge of ``core_clk``, as for every
  release. Inside the block, sign-off reads the two clocks' latency as 418.2 and 412.7 ps at SS and 252.5 and
  233.3 ps at FF; the crossings keep about 10 ps of hold at FF each way against that relation.
* Clock insertion is shorter. Against release 1.3 the top's view moved ``core_clk``'s insertion by -76.6 to
  -89.8 ps at SS and -44.3 to -48.5 ps at FF, and ``cfg_clk``'s with it; the partition's by -9.9 to -13.1 ps at
  SS and -6.7 to -7.5 ps at FF. A chip tree that balances the block against its neighbours must be built again
  from the 1.3.1 views.
* The arcs that moved by more than 5 ps, at the first entry of each table (``scripts/view_diff.py``):

  .. list-table::
     :header-rows: 1

     * - level and corner
       - against release 1.3
       - against release 1.2
     * - ``ipp_port``, SS
       - clock to output 1,367 of 1,656 (-80.4 to +101.8 ps, ``upd_out_data``), hold 1,182 of 1,652 (-31.2 to
         +35.6 ps), setup 1,005 (-46.0 to +29.7 ps)
       - clock to output 1,585 (-38.0 to +172.7 ps), hold 1,648 (-1.2 to +152.2 ps), setup 1,645 (-182.7 to
         +11.5 ps), insertion max +12.6 ps and min -38.6 ps (the memories' taps)
     * - ``ipp_port``, FF
       - clock to output 970 (-36.1 to +28.5 ps), hold 680 (-18.9 to +11.8 ps), setup 597
       - clock to output 1,361 (-25.2 to +63.2 ps), hold 1,644 (+2.7 to +61.7 ps), setup 1,632
     * - ``shiyan_ipp``, SS
       - clock to output 2,242 of 2,254 (-130.6 to +17.6 ps), hold 2,269 of 2,278 (-235.0 to +2.0 ps), setup
         2,224 (-24.2 to +244.0 ps), all following the shorter insertion
       - clock to output 2,132 (-277.6 to +102.7 ps, the AXI4-Lite outputs since release 1.3's window), hold
         2,141, setup 2,248
     * - ``shiyan_ipp``, FF
       - clock to output 2,253 (-82.6 to -4.5 ps), hold 2,278 (-89.4 to -14.6 ps), setup 2,270
       - clock to output 2,137 (-112.5 to +37.5 ps), hold 1,601, setup 2,123

* Power at TT over the workload's steady window (run record-1.3.1): the partition 115.18 mW, of which clock 2.13
  mW (2.26 in 1.3) and leakage 2.33 mW; the top's own clock cells 0.543 mW (0.627 in 1.3). The partition's
  drop is 0.40%.

Release 1.4, the fast speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is the block's fast speed grade, for chips that run the router at 1.2 GHz (Shiyan-IPP
specification, section Fast speed grade). ``make fast-handoff-port fast-handoff-top`` (and ``make signoff``)
write its views into ``build/fast/handoff/LEVEL/``, with the same files and manifest as above. The standard
grade's views of release 1.3.1 stay as they are, and a chip takes one grade or the other in the same slot.
What is said above holds, with these differences:

* Outline, pins, pin order, supply pins, the M7 track rule and the routing layers are release 1.3.1's, so the
  abstract (LEF) of either grade fits the same placement and routing.
* Clocks at the pins: ``core_clk`` 833.33 ps (1.2 GHz) and ``cfg_clk`` 1,666.66 ps (600 MHz), divided by two
  from ``core_clk`` in the chip. The chip must bring ``cfg_clk`` to its pin 0 to 80 ps after ``core_clk``
  reaches its own, with each rising edge of ``cfg_clk`` on every second rising edge of ``core_clk``, as for the
  standard grade; the block's constraints hold 28 ps of setup and 8 ps of hold uncertainty, and the window on
  the crossings. The scan clock stays at 100 MHz. Inside the block, sign-off reads the clocks' latency as
  483.3 ps (``core_clk``) and 486.7 ps (``cfg_clk``) at SS, and 286.5 and 269.5 ps at FF
  (run record-1.4; 418.2, 412.7, 252.5 and 233.3 ps at the standard grade), and the crossings keep about 10 ps
  of hold at FF each way.
* Port budgets, counted from the mean clock arrival at the block's registers, on ``core_clk`` unless named:

  .. list-table::
     :header-rows: 1

     * - port
       - input or output delay at the fast grade
       - at the standard grade
     * - ``lnk*`` in
       - 333 ps
       - 376 ps
     * - ``crd*`` out
       - 375 ps
       - 423 ps
     * - ``xbr*_ready`` in
       - 417 ps
       - 470 ps
     * - ``xbr*`` out
       - 458 ps
       - 517 ps
     * - ``axi_*`` in and out, on ``cfg_clk``
       - 833 ps
       - 940 ps
     * - ``core_rst_n`` in
       - 417 ps
       - 470 ps
     * - ``cfg_rst_n`` in, on ``cfg_clk``
       - 833 ps
       - 940 ps
     * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out, mode ``func``
       - 266 ps
       - 300 ps

  The early side of every budget is 0 ps, as before; the shift mode's budgets are unchanged (3.0 ns).
* The timing views are the fast grade's own: every arc differs from the standard grade's, since the netlists
  are synthesized and laid out anew. A chip tree that balances the block against its neighbours must be built
  from the fast grade's views.
* Power at TT over the workload's steady window at 1.2 GHz (run record-1.4): the block 537.32 mW with its four
  partitions, each 130.19 mW, of which clock 2.53 mW and leakage 2.34 mW; the top's own cells draw clock
  0.665 mW and leakage 0.267 mW. The macro powers of the fast grade's limits are the standard grade's scaled
  with the clock (1.7 mW for each SRAM of the partition, 4.52 mW for the node store and 1.7 mW for the result
  store). The partition's static drop is 0.45% (3.2 mV) at these powers.
* Each port looks up 400 M headers/s and carries 307.2 Gb/s at 1.2 GHz, with a lookup latency of 9 cycles
  (7.5 ns).

Release 1.5
~~~~~~~~~~~

Release 1.5 mends the port's egress (Shiyan-IPP interface, sections Crossbar egress and Credit return) and
comes at both speed grades, each in the slot of the grade before it: ``make r15-handoff-port r15-handoff-top``
write the standard grade's views into ``build/r15/handoff/LEVEL/``, and ``make fast-handoff-port
fast-handoff-top`` the fast grade's into ``build/fast/handoff/LEVEL/`` (both run by ``make signoff``). The
outline, pins, pin order, supply pins, M7 rule, routing layers, clocks and port budgets of each grade are those
of releases 1.3.1 and 1.4. The netlists are synthesized and laid out anew, so every arc of the timing views
differs from the release before, and a chip tree must be built from release 1.5's views. A chip that kept a
release before 1.5 carries the two defects that the run record "Release 1.5" describes.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - south
     - north
     - east
     - west
   * - ``shiyan_ipp``
     - 497.664 x 207.36 um
     - 1,052 pins on M5: ``lnkN`` and ``crdN`` of each port, over its partition
     - 1,040 pins on M5: ``xbrN`` of each port, over its partition
     - 184 pins on M4: AXI4-Lite, clocks, resets, scan and ``test_mode``
     - none
   * - ``ipp_port``
     - 100.224 x 190.08 um
     - 263 pins on M5: ``lnk`` and ``crd``
     - 279 pins on M5: ``xbr``, ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 557 pins on M6: ``upd_in``, ``sts_out``
     - 557 pins on M6: ``upd_out``, ``sts_in``

``u_port0`` is the west partition. The block's ``core_clk`` pin is on the east edge at y = 205.260 um, and its
``cfg_clk`` pin at y = 204.876 um.

The layouts of run release-1.1 (commit 233786e) hold the cells below. The count takes every standard cell of
the level's final layout except the fillers, so it includes the tap cells (3,678 in the partition and 2,524 in
the top). Utilization is the area of the cells and macros against the core, so the top's figure counts its four
partitions and two SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells of the level, without fillers
     - cell area
     - SRAMs
     - utilization
   * - ``ipp_port``
     - 28,190
     - 4,122.0 um2
     - 18
     - 54.1%
   * - ``shiyan_ipp``
     - 18,616
     - 2,141.8 um2
     - 2
     - 80.5%

The block routes signals on M1 to M7, and M8 and M9 carry its power grid. The chip's crossbar buses cross the
block on M7, on the reserved tracks at x = 0.144 + 0.192 k um from the block's west edge (2,592 tracks, k = 0 to
2,591). No shape of the block comes within 0.048 um of a reserved track centre, which is half the M7 width plus
the M7 spacing, so a minimum-width wire on each track is legal over the whole outline. With the block in
orientation N the chip's reserved pattern must therefore fall at 0.144 um modulo 0.192 um from the block's
origin. Mirrored about the y axis (FN), the block's reserved tracks lie at 0.048 um modulo 0.192 um.

The block's abstract closes M1 to M6 over the whole outline. M7, M8 and M9 are written as routed: M7 carries the
block's own signal wires on the other two tracks in three and the power grid's landings at minimum width, M8
the grid's straps as obstructions, and M9 the supply pins. The partition's abstract closes M1 to M6 and leaves
M7 and above free, since the block routes its M7 and its grid's via stacks over the partitions.

``make check-abstract`` holds each abstract to its routed DEF. It fails where a shape on M7 comes within 0.048 um
of a reserved track, where a partition has a shape above M6 or the block closes M8 or M9 over the outline,
where a pin's side, layer or shapes differ from the DEF, and where a supply net of the DEF has no supply pin or
a drawn supply pin shape is missing from it. ``make check-abstract-fails`` runs it on four wrong abstracts, one
written with every layer in use closed (``-bloat_occupied_layers``, the writer's former setting), one with
``xbr0_ready`` mirrored to the south edge, one with ``lnk0_data[0]`` on M3 and one without ``VSS``. It must
fail on each, on that item.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement
   * - ``core_clk``
     - 1.0625 GHz
     - the lane rate of 53.125 Gb/s divided by 50
   * - ``cfg_clk``
     - 531.25 MHz
     - divided by two from ``core_clk``, each rising edge 0 to 80 ps after a rising edge of ``core_clk`` at the
       block's pins

``core_clk`` enters on the east edge and runs west along the north strip to the clock pin in the middle of each
partition's north edge. ``cfg_clk`` clocks only the AXI4-Lite slave and its registers at the east end. The block
is timed with ``cfg_clk`` anywhere in its 0 to 80 ps window, at both ends, and has no synchronizers between the
two clocks, so the chip's clock controller must keep the skew between the two pins inside that window at all
corners. In ``shift`` both pins carry the scan clock at up to 100 MHz.

The constraints of both levels limit the transition on every clock path to 75 ps, in both modes and at every
corner. In the clock slew check of run release-1.1 (commit 233786e) the worst clock pin reaches 64.0 ps in the
partition and 62.9 ps in the top, at SS in both modes.

The insertion delays below are those of the timing models, from the pin to the earliest and the latest
register or SRAM clock pin, for a rising edge with no slew at the pin and without derates. The models are those
of run release-1.1 (commit 233786e).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``shiyan_ipp`` ``core_clk``
     - 418.9 to 477.8 ps
     - 317.9 to 363.9 ps
     - 258.6 to 298.8 ps
   * - ``shiyan_ipp`` ``cfg_clk``
     - 387.8 to 414.3 ps
     - 272.9 to 290.7 ps
     - 206.7 to 220.1 ps
   * - ``ipp_port`` ``core_clk``
     - 185.2 to 230.8 ps
     - 138.8 to 174.9 ps
     - 112.3 to 144.2 ps

Each partition's clock pin is fed through a short chain of delay buffers, which the top's clock tree stage
trims cell by cell until the partition's registers' mean arrival is within 5 ps of the mean at the top's own
registers. After routing the chain is only resized, because its wires are kept, and the cell steps are then
too coarse to hold that window everywhere. In the top of run release-1.1 the partitions sit +8.2 ps
(``u_port0`` and ``u_port1``), +1.2 ps (``u_port2``) and +1.3 ps (``u_port3``) from the top's mean of 463.7 ps
at SS, so the block's ``core_clk`` insertion includes that of the partitions. ``cfg_clk`` is delayed at its root
so that its registers are clocked about when the ``core_clk`` registers are, once its source latency is added
(469.1 ps against 463.7 ps at SS, with the middle of the window).

Timing models
-------------

Each model is written from the routed netlist and its parasitics at one corner, with the constraints of its
mode less their driving cells. The functional models cover SS, TT and FF, and the shift models SS and FF. The
top's models read the partition's model of the same mode and corner. Arcs count from the clock edge at the
level's own clock pin, and each arc is related to the pin whose tree clocks its register. The chip's timing must
apply these rules:

* The setup and hold arcs of the inputs contain the derates of the paths inside (5% on cells and wires, 10% on
  the SRAMs), because timing derates no check arc.
* The clock-to-output arcs and the insertion delays contain no derate. The chip's own 5% derate applies to them
  as to any cell delay.
* No arc contains clock uncertainty or the ``cfg_clk`` source latency. Both come from the chip's constraints.

Shift models
~~~~~~~~~~~~

In ``shift`` the scan clock enters on ``core_clk`` and, in the top, also on ``cfg_clk``. The chip must define its
scan clock on both pins of the top, because chain 35 and the AXI4-Lite registers are related to ``cfg_clk`` and
every other register to ``core_clk``. The shift models carry:

* the setup and hold of each ``scan_in[N]`` at the first flop of chain N;
* the clock-to-output times, late and early, from the last flop of chain N to ``scan_out[N]``;
* the insertion delay of each clock pin, latest and earliest, with its minimum period and pulse width;
* the same arcs as the functional model on every other port, since the held scan enable does not remove a scan
  flop's data input from the model. Only the top's ``core_rst_n`` and ``cfg_rst_n`` differ, because
  ``test_mode`` takes them around their synchronizers straight to the registers. ``cfg_rst_n`` then also has
  combinational arcs to ``axi_awready``, ``axi_wready`` and ``axi_arready``.

The partition's shift models agree with its functional models within 0.5 ps on every arc. The figures below are
read from the shift models of run release-1.1 (commit 233786e) for no slew at the pins and 5 fF at the outputs.

.. list-table::
   :header-rows: 1

   * - level and corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` clock to output
     - insertion, ``core_clk``
     - insertion, ``cfg_clk``
   * - ``ipp_port`` SS
     - 1.8 to 70.5 ps
     - 28.2 to 77.3 ps
     - 350.3 to 423.6 ps
     - 185.2 to 230.8 ps
     -
   * - ``ipp_port`` FF
     - -18.5 to 4.2 ps
     - 45.6 to 61.6 ps
     - 193.3 to 227.0 ps
     - 112.3 to 144.2 ps
     -
   * - ``shiyan_ipp`` SS
     - -231.9 to 42.0 ps
     - 109.7 to 338.3 ps
     - 579.6 to 884.7 ps
     - 418.9 to 477.8 ps
     - 387.8 to 414.3 ps
   * - ``shiyan_ipp`` FF
     - -161.0 to 3.1 ps
     - 86.9 to 224.8 ps
     - 337.6 to 520.2 ps
     - 258.6 to 298.8 ps
     - 206.7 to 220.1 ps

The shift models do not carry these:

* ``scan_en`` and ``test_mode``. Both are held at 1 in ``shift`` and at 0 in ``func``, so no model has an arc
  for them, only their pin capacitance. Their change between the modes is timed by neither set of constraints,
  and the chip must time it on the netlist and parasitics, to the scan flops and to the clock gates, whose
  test enable is ``scan_en``.
* Capture. The block has no constrained capture mode, so capture at the scan clock is not modelled.
* Register-to-register shift inside a level and the chain hops between partitions. Sign-off of each level and
  the flat timing check time them on the netlists in ``shift``.

Model check
~~~~~~~~~~~

``make model-check`` compares every port arc of each model with the same path timed on the routed netlist and
its parasitics by the open timer, one corner a session, the partition first since the top's models rest on its
views. The timing session gives the ports delays of zero against the ideal clock edge and removes the clock
uncertainty and source latency. It derives the setup and hold of each input, with the derates, from its worst
slacks, and the clock-to-output times of each output and the insertion delays of each clock pin without them.
The comparison is for no slew at the inputs and clock pins and the constraints' 5 fF load at the outputs, so
every setup, hold and insertion figure of a model is the first entry of its table. Paths from an input
straight to an output are left out, so the 12 combinational arcs of the top's shift models are not compared.
Ports that the mode's constraints hold by case analysis (``scan_en`` and ``test_mode``) have no arcs in the
models and are not compared on the netlist side either. In ``shift`` the session leaves ``scan_en`` free,
because the open timer passes no clock edge through a clock gate whose test enable is held at 1.

A model fails when one of its arcs is optimistic against the netlist by more than the larger of 3 ps and 1%
of the netlist's figure. Optimistic means:

.. list-table::
   :header-rows: 1

   * - arc
     - optimistic when the model's figure is
   * - setup, hold
     - smaller than the netlist's
   * - clock to output, latest (max)
     - smaller than the netlist's
   * - clock to output, earliest (min)
     - larger than the netlist's
   * - insertion delay, max and min
     - different either way, since the chip balances its clock against it

The chip's timer reads each table between its index points. Each interior index point up to 40 ps of slew
and 24 fF of load, dropped in turn and read across from its neighbours, is missed by at most 2.72 ps and
0.60% of a delay on the views of release 1.1 and by 2.71 ps and 0.60% on those of 1.2. This bounds the
reading error at slews up to the 75 ps clock-path limit and loads up to 24 fF. A difference below it cannot
be told from the table's own reading, so the tolerance is set just above it. The check prints this
bound for every view. Pessimistic arcs beyond the same tolerance are listed and do not fail, because the
chip then times the block more strictly than the netlist needs.

A missing view or constraints file, a table whose size does not match its template, a timing group of an
unknown type, an arc in the netlist without one in the model or the reverse, and a timing session that stops
are failures too. Each level, mode and corner ends with a line ``PASS`` or ``FAIL model-check LEVEL MODE
CORNER``, followed by its optimistic arcs, its one-sided arcs and its pessimistic arcs. The target checks
every view before it exits, and exits non-zero when one has failed. It writes the full tables into
``build/route/checks/model_check/LEVEL.rst`` and ``LEVEL_shift.rst``, with every arc and its reading in a
``.csv`` file beside them.

``make model-check-fails`` copies the partition's slow functional view to
``build/route/checks/model_check_cases/``, changes one arc at a time and runs the check at SS on it. One
timing session serves every case.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - the check must
   * - ``smaller_setup``
     - setup of ``lnk_valid`` 20 ps smaller
     - fail and name ``lnk_valid`` setup as optimistic
   * - ``later_early_output``
     - earliest clock to output of ``crd_valid`` 20 ps later
     - fail and name it as optimistic
   * - ``longer_insertion``
     - ``core_clk`` insertion max 20 ps longer
     - fail and name it as optimistic
   * - ``no_hold``
     - hold arc of ``lnk_valid`` removed
     - fail and name it as only in the netlist
   * - ``short_table``
     - last entry of every row of the ``lnk_valid`` setup tables removed
     - fail on the unread tables
   * - ``no_view``
     - no view file
     - fail on the missing view
   * - ``larger_setup``
     - setup of ``lnk_valid`` 20 ps larger
     - pass and list it as pessimistic
   * - ``earlier_early_output``
     - earliest clock to output of ``crd_valid`` 20 ps earlier
     - pass and list it as pessimistic

Results
^^^^^^^

Both releases pass. The views of release 1.1 are those of the frozen levels, the views of release 1.2 those
of the ECO, each against its own final netlists and parasitics (views byte for byte those of run
release-1.2, commit 97fdad0). No arc of either release is optimistic by more than the tolerance. The most
optimistic arc of release 1.1 is the shift hold of ``core_rst_n`` (falling) at SS, 1.89 ps under the
netlist's 316.40 ps, and that of 1.2 the shift setup of ``cfg_rst_n`` (rising) at SS, 1.82 ps under the
netlist's 460.52 ps.

.. list-table::
   :header-rows: 1

   * - level and mode
     - arcs at each corner
     - 1.1: pessimistic at SS, TT, FF
     - 1.2: pessimistic at SS, TT, FF
     - optimistic beyond the tolerance
     - largest table reading error
   * - ``ipp_port`` ``func``
     - 6,620
     - 14, 9, 8
     - 15, 9, 8
     - none
     - 2.12 ps (SS)
   * - ``ipp_port`` ``shift``
     - 6,620
     - 14, -, 8
     - 15, -, 8
     - none
     - 2.12 ps (SS)
   * - ``shiyan_ipp`` ``func``
     - 9,072
     - 0, 0, 0
     - 4, 4, 2
     - none
     - 2.72 ps (SS)
   * - ``shiyan_ipp`` ``shift``
     - 9,072
     - 1, -, 1
     - 5, -, 3
     - none
     - 2.72 ps (SS)

The partition's listed arcs are the same in both releases: the hold of ``sts_in_data`` bits 2, 4, 5, 7 and 8
at every corner and their rising setup at SS, and the hold of ``upd_in_valid`` and ``xbr_ready``. Release
1.2 adds the rising setup of ``upd_in_addr[4]`` at SS (129.51 ps against 124.14 ps). Its path runs through
``eco_clear_9``, an ``AO33x2`` of the ECO's decode for ``counter_clear``.

Arcs of the ECO'd top that differ by more than 2 ps and 1%
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2's top showed 12 functional and 10 shift arcs beyond the former flag of 2 ps and 1%. Every one of
them is pessimistic. Each is the first entry of its table (zero slew at the clock pin and at the data pin),
and the edge is that of the data at the pin. The figures are the same in both modes, because a setup or
hold figure does not depend on the clock period.

Timed on the same netlist and parasitics with the same constraints, the router's timer, which writes the
views, gives exactly the view's figure for each arc, and the open timer the netlist's. The two differ at one
cell of each path, an AND-OR cell with two of its inputs on one net:

* ``eco_69`` (``AO33x2``) on ``axi_rready`` to ``u_axi.axi_rvalid``, whose ``A1`` and ``B1`` both take
  ``eco_net_68``. It belongs to the AXI4-Lite cone that the ECO copied from the new synthesized netlist,
  behind 4 of the ECO's hold cells. In release 1.1 the same path ran through an ``AO221x1`` and an
  inverter (``_23033_`` and ``_23034_``), and its arcs matched within 0.11 ps.
* ``_21963_`` (``AO32x1``) on ``core_rst_n`` to ``u_engine.endpoints[7]`` in ``shift``, whose ``B1`` and
  ``B2`` both take ``net2675``. It is frozen logic, and the arc was already listed in release 1.1 (+13.03 ps
  at SS, +8.26 ps at FF).

The input slew and the load of the cell are the same in both timers (within 1 ps and 0.01 fF), so the
difference lies in the timing arc that each timer applies. The kit gives these cells one arc for each state
of the other inputs, and with two inputs on one net some of those states cannot occur. On every path above,
the router's timer gives the cell the shorter delay on the early paths and the longer one on the late paths,
so the views ask more of the chip than the netlist needs.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - pin and arc
     - view
     - netlist
     - difference
     - reading
     - cell delay, router's timer against open timer
   * - ``func``, ``shift``
     - SS
     - ``axi_rready`` hold, fall
     - 129.58 ps
     - 111.88 ps
     - +17.70 ps
     - pessimistic, listed
     - ``eco_69`` 28.86 against 44.78 ps
   * - ``func``, ``shift``
     - SS
     - ``axi_rready`` hold, rise
     - 92.03 ps
     - 84.96 ps
     - +7.07 ps
     - pessimistic, listed
     - ``eco_69`` 35.23 against 41.92 ps
   * - ``func``, ``shift``
     - SS
     - ``axi_rready`` setup, fall
     - 39.24 ps
     - 34.19 ps
     - +5.05 ps
     - pessimistic, listed
     - ``eco_69`` 65.59 against 60.62 ps
   * - ``func``, ``shift``
     - SS
     - ``axi_rready`` setup, rise
     - 88.06 ps
     - 82.15 ps
     - +5.91 ps
     - pessimistic, listed
     - ``eco_69`` 76.25 against 70.79 ps
   * - ``func``
     - TT
     - ``axi_rready`` hold, fall
     - 102.83 ps
     - 90.52 ps
     - +12.31 ps
     - pessimistic, listed
     - ``eco_69`` 18.61 against 29.83 ps
   * - ``func``
     - TT
     - ``axi_rready`` hold, rise
     - 86.23 ps
     - 81.58 ps
     - +4.65 ps
     - pessimistic, listed
     - ``eco_69`` 22.83 against 27.24 ps
   * - ``func``
     - TT
     - ``axi_rready`` setup, fall
     - 8.35 ps
     - 4.79 ps
     - +3.56 ps
     - pessimistic, listed
     - ``eco_69`` 43.76 against 40.36 ps
   * - ``func``
     - TT
     - ``axi_rready`` setup, rise
     - 34.59 ps
     - 30.93 ps
     - +3.66 ps
     - pessimistic, listed
     - ``eco_69`` 49.77 against 46.32 ps
   * - ``func``, ``shift``
     - FF
     - ``axi_rready`` hold, fall
     - 87.20 ps
     - 77.92 ps
     - +9.28 ps
     - pessimistic, listed
     - ``eco_69`` 12.76 against 21.27 ps
   * - ``func``, ``shift``
     - FF
     - ``axi_rready`` hold, rise
     - 76.11 ps
     - 72.88 ps
     - +3.23 ps
     - pessimistic, listed
     - ``eco_69`` 16.01 against 19.09 ps
   * - ``func``, ``shift``
     - FF
     - ``axi_rready`` setup, fall
     - -3.17 ps
     - -5.71 ps
     - +2.54 ps
     - pessimistic, within the tolerance
     - ``eco_69`` 31.73 against 29.26 ps
   * - ``func``, ``shift``
     - FF
     - ``axi_rready`` setup, rise
     - 9.12 ps
     - 6.49 ps
     - +2.63 ps
     - pessimistic, within the tolerance
     - ``eco_69`` 35.40 against 32.87 ps
   * - ``shift``
     - SS
     - ``core_rst_n`` setup, fall
     - 318.21 ps
     - 305.40 ps
     - +12.81 ps
     - pessimistic, listed
     - ``_21963_`` 119.24 against 107.01 ps
   * - ``shift``
     - FF
     - ``core_rst_n`` setup, fall
     - 120.34 ps
     - 112.17 ps
     - +8.17 ps
     - pessimistic, listed
     - ``_21963_`` 59.78 against 51.68 ps

The 12 functional arcs are the 12 ``axi_rready`` rows. The 10 shift arcs are the 8 ``axi_rready`` rows at SS
and FF and the 2 ``core_rst_n`` rows. The difference of the whole arc is larger than that of the cell where
the cell's output slew differs as well, because the next cell of the path then differs too.

Port budgets
------------

The block's port budgets are those of the Shiyan-IPP specification, section Boundary budgets. They count from
the mean clock arrival at the block's registers, and the early side of every budget is 0.

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - budget
     - clock
   * - ``lnkN_*`` in
     - ``func``
     - 376 ps input delay
     - ``core_clk``
   * - ``crdN_*`` out
     - ``func``
     - 423 ps output delay
     - ``core_clk``
   * - ``xbrN_ready`` in
     - ``func``
     - 470 ps input delay
     - ``core_clk``
   * - ``xbrN_valid``, ``xbrN_data``, ``xbrN_last``, ``xbrN_abort`` out
     - ``func``
     - 517 ps output delay
     - ``core_clk``
   * - ``axi_*`` in and out
     - ``func``
     - 940 ps input and output delay
     - ``cfg_clk``
   * - ``core_rst_n`` in
     - ``func``
     - 470 ps input delay
     - ``core_clk``
   * - ``cfg_rst_n`` in
     - ``func``
     - 940 ps input delay
     - ``cfg_clk``
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``func``
     - 300 ps input and output delay
     - ``core_clk``
   * - all
     - ``shift``
     - 3.0 ns input and output delay
     - scan clock

Each partition is timed alone against budgets that count from the mean clock arrival at its own registers.
Those of the link and crossbar pins are the block's plus 60 ps, which cover the top's port buffer and wire,
the derate on the top's clock trunk and the 5 ps to which the partitions' registers are trimmed (same section
of the specification). The partition's constraints and timing models use these budgets, and a derivative that
places ``ipp_port`` must meet them at its pins.

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - late
     - early
   * - ``lnk_*`` in
     - ``func``
     - 436 ps
     - -25 ps
   * - ``crd_*`` out
     - ``func``
     - 483 ps
     - -25 ps
   * - ``xbr_ready`` in
     - ``func``
     - 530 ps
     - -25 ps
   * - ``xbr_valid``, ``xbr_data``, ``xbr_last``, ``xbr_abort`` out
     - ``func``
     - 577 ps
     - -25 ps
   * - ``upd_in_*``, ``sts_in_*`` in
     - ``func`` and ``shift``
     - 477 ps
     - 0
   * - ``upd_out_*``, ``sts_out_*`` out
     - ``func`` and ``shift``
     - 477 ps
     - -30 ps
   * - ``rst_n`` in
     - ``func``
     - 300 ps
     - 0
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - ``func``
     - 300 ps
     - 0
   * - all other pins
     - ``shift``
     - 3,055 ps
     - -25 ps

All partition budgets are on ``core_clk``, or on the scan clock in ``shift``. Each chain hop runs from a
register in one partition to a register in the next, and leaves each side 436 ps of the period.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized inside the block. Their
release is still timed, so the chip's reset controller must release ``core_rst_n`` from a register on
``core_clk`` and ``cfg_rst_n`` from a register on ``cfg_clk``, within the budgets above. ``core_rst_n`` must be
held low for at least 8 ``core_clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. Either may be
asserted alone at any time. A reset of the cfg domain alone ends each AXI4-Lite transfer in flight without a
response, so the AXI4-Lite master must be reset with it. In ``test_mode`` both resets come straight from the
pins, around their synchronizers. What each reset does is given in the Shiyan-IPP interface, section Clocks and
resets.

Link layer
----------

The link layer must observe these rules on each port:

* The link MTU is at most 1024 bytes. A packet with a 1024-byte payload is 35 beats and takes 18 of the 32
  credits that a VL region advertises. A 2048-byte MTU cannot be carried.
* The link sends only the data VLs 0 to 3, and only on credits it holds. A packet is started only when the
  link holds all of its ``ceil(bytes / 64)`` credits. Beats sent beyond the credits overrun the region, and
  that VL's data is then undefined until the next core reset.
* While ``crdN_init`` is 1 the link holds no credits and must not send. Beats that arrive then are
  discarded. When ``crdN_init`` falls the link holds 32 credits on each of VLs 0 to 3.
* ``lnkN_first`` must mark the first beat of every packet. After a reset the port discards beats until it sees
  one, so a packet cut by the reset is never taken for a new one.
* To keep one VL at the full 272 Gb/s with 1024-byte payloads, the link must be able to use a returned credit
  within 12 cycles of ``crdN_valid``.

The link may leave ``lnkN_valid`` at 0 in any cycle, inside a packet too.

Crossbar
--------

The crossbar must accept these behaviours:

* ``xbrN_abort`` asks the crossbar to discard the packet that it has open from that port. It is 1 with
  ``xbrN_valid`` at 0 in each cycle of the port's internal reset, for a packet that the reset cut off. It is
  also 1 with ``xbrN_valid`` and ``xbrN_last`` on the last beat of a packet whose length disagrees with its
  PktLen.
* Packets are sent cut-through. If the link pauses inside a packet, ``xbrN_valid`` falls inside that packet
  until the missing beat arrives.
* ``xbrN_valid`` does not wait for ``xbrN_ready``, and the beat is held until it is taken.

The first beat of a packet leaves 13 cycles after it arrived, when the crossbar is ready and nothing waits
ahead of it.

AXI4-Lite
---------

The slave runs on ``cfg_clk`` with 940 ps of input and output delay for the outside logic. It takes one write
and one read at a time. Inserts rotate keys between neighbouring nodes before a node splits, so an insert is
refused only when the table holds all 511 endpoints, in whatever order the keys arrive. An insert that rotates
keys can keep ``STATUS`` busy for up to 4,000 ``core_clk`` cycles (3.8 us). A refused insert sets bit 1 of
``STATUS`` and changes nothing.

Power
-----

The supplies are ``VDD`` and ``VSS``, at 0.7 V at TT. The block's supply pins are its M9 straps, 2 um wide and
running the height of the core (y = 1.071 to 206.289 um), with ``VDD`` centred at x = 2.34 + 6 k um (83 straps)
and ``VSS`` at x = 5.34 + 6 k um (82 straps). Below them lie M8 straps over every M6 strap pair of the rows and
partitions, and the partitions' own supply pins are their 35 M6 strap pairs at a 5.4 um pitch.

The grid is fed at the chip's bump sites over the block, on the M9 strap under each site. The drop figures
hold for these sites and no fewer.

.. list-table::
   :header-rows: 1

   * - net
     - sites
     - x
     - y
   * - ``VDD``
     - 70
     - 14.34 + 36 k um, k = 0 to 13
     - 12, 60, 108, 156 and 204 um
   * - ``VSS``
     - 56
     - 17.34 + 36 k um, k = 0 to 13
     - 36, 84, 132 and 180 um

The figures below come from run release-1.1 (commit 233786e). Power is that of the sustained workload at TT over
its steady window, as sign-off of each level measured it, and the top counts each partition at the partition's
own figure. Each current is the power divided by 0.7 V. The SRAM share is taken from the run's power report.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - current per rail
     - static drop, ``VDD``
     - static drop, ``VSS``
     - drop limit
   * - each ``ipp_port``
     - 115.5 mW, 104.1 mW of it in its 18 SRAMs
     - 0.165 A
     - 0.400% (2.80 mV)
     - 0.417% (2.92 mV)
     - 0.5%
   * - ``shiyan_ipp``
     - 476.6 mW
     - 0.681 A, about 9.7 mA a ``VDD`` site and 12.2 mA a ``VSS`` site
     - 1.675% (11.7 mV)
     - 1.794% (12.6 mV)
     - 2.5%
   * - block and partition together
     -
     -
     - 2.08%
     - 2.21%
     - 3%

Of the static drop limit of 3% per rail (21 mV), 2.5% (17.5 mV) is the block's, from the bumps to the
partitions' M6 supply pins, and 0.5% (3.5 mV) the partition's, from those pins to its cells, because the drops
of the two levels add.

Scan
----

Scan is full, with 36 chains. Chains 0 to 31 run through ``u_port0`` to ``u_port3``, eight chains each, and
chains 32 to 35 through the top. All flops are on chains except the first stages of the reset
synchronizers. Clock gates are enabled by ``scan_en``, and ``test_mode`` takes both resets around their
synchronizers.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``cfg_clk``
   * - ``shift``
     - 1
     - 1
     - scan clock on both pins, 100 MHz

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 31, chains 0 to 7 of ``u_port0`` to ``u_port3``
     - 753 or 754 each, 6,029 a partition
     - ``core_clk``
   * - 32, 33, 34
     - 600 each
     - ``core_clk``
   * - 35
     - 202
     - ``cfg_clk``

The lengths are those of the lists of run release-1.1 (commit 233786e). The longest chain
shifts in 7.54 us at 100 MHz. In ``shift`` the scan inputs and outputs are timed with 3.0 ns of input and
output delay against the scan clock.

Chain list
~~~~~~~~~~

The place stage of each level writes ``scan_chains.txt`` beside its placed checkpoint, and the hand-off
delivers it as ``LEVEL.scan_chains.txt``. It lists every chain from its scan input through its flops in shift
order to its scan output, one entry per line, each line starting with the chain number.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``N clock CLOCK``
     - the clock pin that shifts chain N
   * - ``N in scan_in[N]``
     - the scan input, ahead of the first flop
   * - ``N P FLOP``
     - the flop at position P, counted from 0 at the scan input
   * - ``N partition INSTANCE K``
     - top only: the chain runs through chain K of that ``ipp_port`` instance, whose flops the partition's
       list gives
   * - ``N out scan_out[N]``
     - the scan output, after the last flop

Flop names are the netlist's instance names without the Verilog escape, so
``u_counters.g_counter[0].value[0]$_SDFF_PP0_`` stands for ``\u_counters.g_counter[0].value[0]$_SDFF_PP0_``.
The partition's clock tree stage stitches each chain again, with the same flops and ends, in the order of the
tree's leaf nets, and writes the list anew. The top's chains keep the order by location given at placement.
Later repair adds delay cells and buffers to a chain but never reorders it, so the delivered list holds for
the routed netlist. The scan shift simulation traces every chain of a netlist
back from its scan output and fails where a flop, the length or the scan input differs from the list.

Placing the partition in a derivative
-------------------------------------

A derivative with another number of ports places ``ipp_port`` by the rules that the block follows.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - reason
   * - orientation
     - R0 (N) for every copy
     - link pins south, crossbar pins north, the update chain in on the east edge and out on the west edge
   * - origin of copy k, counted from the west
     - x = 1.728 + 108 k um, y = 8.64 um
     - widths are multiples of 1.728 um and heights of 8.64 um, so every copy shares the top's tracks and rows
   * - pitch
     - 108 um
     - a multiple of the M5 track pitch and of the 2.7 um M5 and 5.4 um M6 strap pitches
   * - channel between copies
     - 7.776 um, at most 12 um
     - the chain hop budget allows 10 ps of channel wire, and channels hold no rows
   * - update chain
     - from the top's east end into the east edge of the east copy, then from each west edge to the east edge
       of the next copy west. The west copy's ``upd_out`` is left open.
     - each hop is register to register, straight across a channel, at the same heights on both edges
   * - status chain
     - the reverse order, from the west copy's ``sts_in`` (tied to 0) to the east copy's ``sts_out`` at the top
     - as above
   * - scan chains
     - chains 8 k to 8 k + 7 of the top are chains 0 to 7 of copy k
     - the chain list names each copy's chains by instance
   * - layers over the copies
     - the top may use M7 and above, the partition nothing above M6
     - the partition's abstract leaves M7 free for the top's wires and via stacks

The pitch of 108 um is not a multiple of the reserved M7 pattern of 0.192 um, which does not matter because
the partition has no shape on M7. Its M6 straps are its supply pins, and the top lands a via stack on them on
every third M7 track over each copy.

Estimates and limits
--------------------

* The kit's SRAMs have a typical timing view only. Every corner times them with that view and a 10% derate, so
  the model arcs and the timing of paths through them are estimates, as are their power and the drop that it
  causes. The partition's 104 mW of SRAM power comes from the kit's Liberty, which gives more than the
  specification's 1.5 mW a macro, so it is likely pessimistic.
* The kit has no layout of the SRAMs. In the GDS each SRAM is the cell that its LEF abstract gives, with pins
  and obstructions only, and the memory's own layout must be merged at the chip.
* ASAP7 has no LVS deck, so sign-off extracted no device, and the top's LVS traces the partitions only to
  their pins.
* The timing models of mode ``shift`` time neither ``scan_en`` nor capture, as given under Timing models.
* The constraints need the sign-off installation's SDC procedures, as given under Delivered views.
