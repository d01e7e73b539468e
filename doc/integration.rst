Shiyan-IPP integration notes
============================

Shiyan-IPP is delivered as a hard macro, ``shiyan_ipp``, that serves four router ports. It contains four
copies of the hardened port partition ``ipp_port`` and the top's logic, and the chip places ten copies
of it. The ports and registers are specified in the Shiyan-IPP interface, and the design in the Shiyan-IPP
specification. This document lists what the chip must provide and what it receives.

Delivered views
---------------

Views are delivered for the block and for the partition.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed layout, with the partitions and SRAMs merged into the block
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model at the slow (SS, 0.63 V, 100 C), fast (FF) and typical corners, each written alone
   * - netlist
     - routed gate-level Verilog with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed layout
   * - SDC
     - constraints for the modes ``func`` and ``shift``, in ps and fF

The SRAMs of the kit have a typical timing view only. They are timed at each corner with a 10% derate, so
the timing of paths through them is an estimate.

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

The block is timed with ``cfg_clk`` anywhere in the 0 to 80 ps window, at both ends, and has no synchronizers
between the two clocks. The chip's clock controller must keep the skew between the two pins inside that
window at all corners. In ``shift`` both pins carry the scan clock at up to 100 MHz.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized inside the block. Their
release is still timed, so the chip's reset controller should release ``core_rst_n`` from a register on
``core_clk`` within 470 ps and ``cfg_rst_n`` from a register on ``cfg_clk`` within 940 ps. The minimum lengths
are 8 ``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``. Either may be
asserted alone at any time. A reset of the cfg domain alone ends each AXI4-Lite transfer in flight without a
response, so the AXI4-Lite master must be reset with it. What each reset does is given in the Shiyan-IPP
interface, section Clocks and resets.

AXI4-Lite
---------

The slave runs on ``cfg_clk`` with 940 ps of input and output delay for the outside logic. It takes one write
and one read at a time. An insert can be refused before the table holds its full 511 endpoints when keys
arrive in random order, because the tree is never rebalanced. Software that needs the full capacity should
load the endpoints in ascending or descending order. A refused insert sets bit 1 of ``STATUS`` and changes
nothing.

Physical
--------

The outline is a rectangle of about 2.4:1, about 530 x 225 um (estimate until RTL freeze). The link pins of
each port are on the south edge and its crossbar pins on the north edge, each over its partition
(``u_port0`` at the west end). The AXI4-Lite, clock, reset and scan pins are on the east edge.

The block routes signals on M1 to M7, and M8 and M9 carry its power grid. Every third M7 track is left empty
over the whole outline for the chip's crossbar buses, which may cross the block on those tracks. The block
must be placed so that its M7 tracks fall on the chip's M7 grid, which means an x offset that is a multiple
of 0.192 um relative to the chip's reserved-track pattern.

The supplies are ``VDD`` and ``VSS``. The block's grid expects to be fed at the chip's bump sites over it, on
the M9 straps under each bump, at a pitch of 50 um or less. Of the static IR limit of 3% per rail, 2.5% is
allowed from the bumps to the partitions' M6 supply pins and 0.5% from those pins to the cells.

Power
-----

The figures are at the typical corner and full rate. They are estimates until the workload run of the routed
netlist measures them.

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - each ``ipp_port``, SRAMs
     - 27 mW (18 SRAMs at 1.5 mW)
   * - each ``ipp_port``, logic and clock
     - about 30 mW (estimate)
   * - top of its own, SRAMs, logic and clock
     - about 16 mW (estimate)
   * - ``shiyan_ipp``
     - about 245 mW, 0.35 A at 0.7 V (estimate)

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

In ``shift`` the scan inputs and outputs are timed with 3.0 ns of input and output delay against the scan
clock. The longest chain has about 750 flops, which is 7.5 us of shift at 100 MHz.

Chain list
~~~~~~~~~~

The place stage of each level writes ``scan_chains.txt`` beside its placed checkpoint. It lists every chain
from its scan input through its flops in shift order to its scan output, one entry per line, each line starting
with the chain number.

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
Placement repair and the clock tree may add buffers and inverters to a chain but never reorder it, so the list
holds for the placed and the routed netlist. The scan shift simulation traces every chain of a netlist back
from its scan output and fails where a flop, the length or the scan input differs from the list.
