First synthesis of both levels
==============================

Both levels were synthesized with ``make synth`` at K = 7, the partition alone and the top with ``ipp_port``
as a black box, on the slow corner (SS, 0.63 V, 100 C) with the RVT, LVT and SLVT cells and the release's
memories. Registers keep their names and polarity. Each run took under 5 seconds on 4 threads. The
figures below are from RTL commit 735c8d3.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - SRAMs
     - cell area
     - SLVT share
     - estimated slack
     - plan
   * - ``ipp_port``
     - 17,054
     - 6,029
     - 18 (8 ``fakeram7_128x64``, 2 ``fakeram7_256x32``, 8 ``fakeregfile_128x64``)
     - 2,970 um2 of cells, 8,612 um2 with the SRAMs
     - 4.4%
     - +3 ps
     - 26,000 cells, 18 SRAMs
   * - ``shiyan_ipp`` own logic
     - 8,174
     - 1,738
     - 2 (``fakeram7_256x256``, ``fakeram_256x64``)
     - 1,129 um2 of cells, 4,569 um2 with the SRAMs
     - 1.3%
     - +0.1 ps
     - 14,000 cells, 2 SRAMs

The cell counts leave out the SRAMs and, at the top, the four partitions. Both levels come in well under the
plan's estimates, before the layout adds port buffers, hold buffers at the macro inputs, the clock tree and
repair. The partition has 215 instantiated clock gates and the top 20, all kept. Each level also meets the
specification's SLVT bar of 28% of cells by a wide margin at this stage.

The estimated slack is synthesis's own figure, with an estimate of wires, clock tree and port buffers. It
meets 941 ps at both levels with almost nothing to spare, because synthesis trades all spare time for area.

Worst paths
-----------

The partition's three worst paths are a 32-bit counter's increment, the level-1 compare behind the node
bank, and the VCRC into the egress register:

.. code-block:: text

   Path from u_counters.g_counter[5].value[1]$_SDFF_PP0_/QN to u_counters.g_counter[5].value[31]$_SDFF_PP0_/D:
     starts at 9.163, arrives at 892.591, is needed at 895.303, slack 2.712
   Path from u_lookup.u_bank.lane[4].u_ram.u_ram/rd_out[2] to u_lookup.leaf_slot[5]$_DFF_P_/D:
     starts at 0.000, arrives at 882.727, is needed at 886.462, slack 3.735
      239.800    1.7345     7.562     2  fakeram7_128x64 (u_lookup.u_bank.lane[4].u_ram.u_ram)
      ...15 cells...
      882.727    1.4456    21.495     0  OR3x1_ASAP7_75t_L (_26677_)

The compare path is the one that the specification names as the main risk. The macro's read data arrives at
240 ps (the typical view with a 10% derate), which leaves 643 ps for the seven-way compare and the child
select. The figure rests on a typical-only SRAM model and is an estimate.

The top's worst paths run from the update engine's node builder into the write data of the master node store,
and from its key compare into the root gap register:

.. code-block:: text

   Path from u_engine.build_gap[2]$_DFF_P_/QN to u_node_store.u_ram/wd_in[202]:
     starts at 22.024, arrives at 858.843, is needed at 858.981, slack 0.138
      124.460   17.2781   100.402    14  DFFHQNx2_ASAP7_75t_SL (u_engine.build_gap[2]$_DFF_P_)
      214.950   88.6305   164.113   117  INVx6_ASAP7_75t_SL (_11434_)
      361.330   54.3109   277.862    67  AND2x2_ASAP7_75t_SL (_11441_)
      ...
   Path from u_engine.key[6]$_DFF_P_/QN to u_engine.gap_root[0]$_DFFE_PP_/D:
     starts at 11.939, arrives at 897.375, is needed at 897.554, slack 0.179

The first one spends 240 ps on two nets of 117 and 67 loads, which the layout will buffer, and ends at a
macro pin whose setup time comes from the typical-only view.

A timing report of the written netlist with ideal clocks and wire loads by fan-out gives -546 ps on the
partition (from ``u_ingress.in_step`` to the input buffer's ``end_flags``). That path runs through 31 nets
that feed up to 256 register pins each, whose buffer trees synthesis leaves to placement (note FLOW-045), and
an ``INVx1`` then drives 46 fF with a 529 ps slew. The layout's repair builds those trees, so this figure is
not the design's.

Checks on the netlists
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - equivalence with the RTL, ``scan_en`` held at 0, scan outputs removed
     - ``ipp_port``
     - equivalent, 5 s; a copy with one AND gate made an OR is not equivalent
   * - the same job on the netlist after scan swap, stitching and global placement (20,432 cells, 6,029
       scan flops)
     - ``ipp_port``
     - equivalent, 14 s
   * - early sign-off on the synthesized netlist
     - ``ipp_port``
     - PARTIAL: lock, sdc (20 items), constrained (19), exceptions (3) pass; no taps on a netlist
   * - early sign-off on the synthesized netlist
     - ``shiyan_ipp``
     - PARTIAL: lock, sdc (21), constrained (12), exceptions (3) pass

The partition's early run on its placed DEF also passes, placement (taps) included. The top's early run
notes that the partition has no Liberty yet, so paths into and out of it were not judged, and that the 32
partition scan outputs have no driver before stitching.

Not checked
-----------

* Hold, which synthesis does not time.
* The top against a timing view of the partition. It used a black box.
* The SLVT share after layout, which the limit of 28% applies to.
