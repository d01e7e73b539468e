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
of each layout stage and of each timing view, a line that names every script, setting or constraint of the
layout stages that has changed since the layout was built, and the sha256 of each delivered file in the
format of ``sha256sum``. The sums are checked with ``sed '1,/^$/d' manifest.txt | sha256sum -c``, run in the
folder.

The constraints refer each port budget to the mean clock arrival at the level's registers with the procedure
``at_mean_arrival``, which they take from the SDC helper of the sign-off installation (``sdc.tcl``). A chip flow
that times the block flat must source that file, or replace each port delay by the model's arcs.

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

The layouts of commit 711d592 (partition) and fcb8025 (top) hold the cells below (run route-closure).
Utilization is the area of the cells and macros against the core, so the top's figure counts its four
partitions and two SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells of the level, without fillers
     - cell area
     - SRAMs
     - utilization
   * - ``ipp_port``
     - 28,311
     - 4,134.3 um2
     - 18
     - 54.1%
   * - ``shiyan_ipp``
     - 19,261
     - 2,192.8 um2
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
corner. The worst clock pin of the layouts of 711d592 and fcb8025 reaches 56.7 ps in the partition and 56.4 ps
in the top, at SS (run own-checks-closure).

The insertion delays below are those of the timing models, from the pin to the earliest and the latest
register or SRAM clock pin, for a rising edge with no slew at the pin and without derates. The models are those
of the layouts of commit 711d592 (partition) and fcb8025 (top).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``shiyan_ipp`` ``core_clk``
     - 411.0 to 500.2 ps
     - 317.8 to 381.9 ps
     - 262.8 to 315.3 ps
   * - ``shiyan_ipp`` ``cfg_clk``
     - 401.5 to 431.7 ps
     - 285.5 to 304.8 ps
     - 218.4 to 232.5 ps
   * - ``ipp_port`` ``core_clk``
     - 183.5 to 263.2 ps
     - 141.3 to 197.8 ps
     - 117.2 to 162.2 ps

Each partition's clock pin is fed through a short chain of delay buffers, which the top's tree trims cell by
cell until the partition's registers' mean arrival is within 5 ps of the mean at the top's own registers. In
the top of fcb8025 the four partitions sit -0.7 to +0.7 ps from the top's mean of 474.9 ps at SS, so the
block's ``core_clk`` insertion includes that of the partitions. ``cfg_clk`` is delayed at its root so that its
registers are clocked about when the ``core_clk`` registers are, once its source latency is added (479.9 ps
against 474.9 ps at SS, with the middle of the window).

Timing models
-------------

Each model is written from the routed netlist and its parasitics at one corner, in mode ``func``, with the
functional constraints less their driving cells. Its arcs count from the clock edge at the level's own clock
pin. The chip's timing must apply these rules:

* The setup and hold arcs of the inputs contain the derates of the paths inside (5% on cells and wires, 10% on
  the SRAMs), because timing derates no check arc.
* The clock-to-output arcs and the insertion delays contain no derate. The chip's own 5% derate applies to them
  as to any cell delay.
* No arc contains clock uncertainty or the ``cfg_clk`` source latency. Both come from the chip's constraints.
* There is no model of mode ``shift``. Shift is timed on the netlist and parasitics with the shift
  constraints.

``make model-check`` compares every port arc of each model with the same path timed on the routed netlist and
its parasitics by the open timer, one corner a session, the partition first since the top's model rests on its
views. The timing session gives the ports delays of zero against the ideal clock edge and removes the clock
uncertainty and source latency. It derives the setup and hold of each input, with the derates, from its worst
slacks, and the clock-to-output times of each output and the insertion delays without them. The comparison is
for no slew at the inputs and clock pins and the constraints' 5 fF load at the outputs. A difference is flagged
when it exceeds both 2 ps and 1% of the arc. The tables below come from the layouts of commit 711d592
(partition) and fcb8025 (top), whose views the hand-off holds. The target writes the same tables for any
later layout into ``build/route/checks/model_check/LEVEL.rst``, and every arc into ``LEVEL.csv`` beside them.

.. list-table:: ``ipp_port``, worst difference of model and layout (partition layout of commit 711d592)
   :header-rows: 1

   * - arc
     - arcs a corner, rise and fall
     - slow
     - typical
     - fast
   * - setup
     - 1652
     - +0.83 ps, ``upd_in_addr[3]`` rise
     - +0.51 ps, ``upd_in_addr[4]`` fall
     - +0.75 ps, ``upd_in_addr[4]`` fall
   * - hold
     - 1652
     - +0.61 ps, ``sts_in_data[0]`` fall
     - +5.21 ps, ``upd_in_valid`` rise
     - +3.73 ps, ``upd_in_valid`` rise
   * - clock to output max
     - 1656
     - +0.90 ps, ``scan_out[7]`` fall
     - +0.48 ps, ``upd_out_data[75]`` fall
     - +0.56 ps, ``upd_out_data[385]`` rise
   * - clock to output min
     - 1656
     - -0.73 ps, ``xbr_data[153]`` rise
     - -0.42 ps, ``xbr_data[51]`` rise
     - -0.28 ps, ``scan_out[3]`` rise
   * - insertion max
     - 2
     - +0.07 ps, ``core_clk`` rise
     - +0.06 ps, ``core_clk`` fall
     - +0.06 ps, ``core_clk`` rise
   * - insertion min
     - 2
     - -0.02 ps, ``core_clk`` fall
     - +0.02 ps, ``core_clk`` rise
     - +0.02 ps, ``core_clk`` fall

.. list-table:: ``ipp_port``, arcs that differ by more than 2 ps and 1%
   :header-rows: 1

   * - corner
     - port
     - arc
     - model
     - layout
     - difference
   * - typical
     - ``upd_in_valid`` rise
     - hold
     - 93.73 ps
     - 88.52 ps
     - +5.21 ps
   * - fast
     - ``upd_in_valid`` rise
     - hold
     - 84.97 ps
     - 81.24 ps
     - +3.73 ps

.. list-table:: ``shiyan_ipp``, worst difference of model and layout (top layout of commit fcb8025)
   :header-rows: 1

   * - arc
     - arcs a corner, rise and fall
     - slow
     - typical
     - fast
   * - setup
     - 2278
     - +0.43 ps, ``axi_awvalid`` fall
     - +0.16 ps, ``scan_in[14]`` fall
     - +0.18 ps, ``scan_in[32]`` fall
   * - hold
     - 2278
     - +0.90 ps, ``axi_awvalid`` rise
     - +0.63 ps, ``axi_awvalid`` rise
     - +0.40 ps, ``axi_awvalid`` rise
   * - clock to output max
     - 2254
     - +1.46 ps, ``xbr2_data[114]`` fall
     - +0.79 ps, ``xbr3_data[98]`` fall
     - +0.73 ps, ``xbr2_data[23]`` fall
   * - clock to output min
     - 2254
     - -0.91 ps, ``scan_out[19]`` rise
     - -0.65 ps, ``scan_out[12]`` rise
     - -0.54 ps, ``scan_out[13]`` fall
   * - insertion max
     - 4
     - +0.03 ps, ``cfg_clk`` rise
     - +0.02 ps, ``cfg_clk`` fall
     - -0.01 ps, ``cfg_clk`` rise
   * - insertion min
     - 4
     - +0.02 ps, ``cfg_clk`` rise
     - -0.04 ps, ``core_clk`` fall
     - -0.02 ps, ``core_clk`` fall

.. list-table:: ``shiyan_ipp``, arcs that differ by more than 2 ps and 1%
   :header-rows: 1

   * - corner
     - port
     - arc
     - model
     - layout
     - difference
   * - none
     -
     -
     -
     -
     -

Of 19,860 partition arcs and 27,216 block arcs over the three corners, two are flagged, both the hold of
``upd_in_valid`` rise in the partition, at TT and FF, where the model asks more of the chip than the open timer
finds. Timed on the same netlist and parasitics, the router's own timer, which writes the models, gives the
model's figures (93.73 ps and 84.97 ps), so the difference lies between the two timers and not in the model.
As on the earlier layouts, the timers differ on the AND-OR cell ``AO33x2`` of that path, which takes 24.5 ps in
the router's timer against 29.4 ps in the open timer at TT, and 17.3 ps against 20.8 ps at FF, with the hold
derate. The other arcs agree within 1.5 ps.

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

The currents come from the power of the sustained workload run at TT, as sign-off of each level measured it
on the layouts of 3b241f2 (partition) and 0552993 (top). Power and drop have not been measured again on the
layouts of 711d592 and fcb8025, whose partition has fewer hold cells and whose top carries the larger update
engine.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - current per rail
     - source
   * - each ``ipp_port``
     - 116.0 mW, 104 mW of it in its 18 SRAMs
     - 0.166 A
     - run ``signoff-ipp_port-2``, commit 3b241f2
   * - ``shiyan_ipp``
     - 478.8 mW
     - 0.684 A, about 9.8 mA a ``VDD`` site and 12.2 mA a ``VSS`` site
     - run ``signoff-shiyan_ipp-2``, commit 0552993

Of the static drop limit of 3% per rail (21 mV), 2.5% (17.5 mV) is the block's, from the bumps to the
partitions' M6 supply pins, and 0.5% (3.5 mV) the partition's, from those pins to its cells. The block dropped
1.68% on ``VDD`` and 1.80% on ``VSS`` (run record "Power grid of the top", commit 633c491, and 1.80% in run
``signoff-shiyan_ipp-2``), and the partition 0.40% (run ``signoff-ipp_port-2``).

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

The lengths are those of the lists of the layouts of 711d592 (partition) and fcb8025 (top). The longest chain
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
* The timing models cover mode ``func``. Shift is timed only on the netlists.
* The constraints need the sign-off installation's SDC helper, as given under Delivered views.
