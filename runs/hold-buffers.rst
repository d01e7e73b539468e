Hold buffers of the partition
=============================

Hold repair had added 6,297 cells to the routed partition (run signoff-ipp_port-2 at 3b241f2), a fifth of its
30,958 cells, and the routed utilization was 55.6% against the 52% at which the floorplan places it. Every
one of these cells was classified on that layout at FF in functional mode, by the worst hold path through it.
The figures without the cells come from the clock tree checkpoint with all 4,660 of its hold cells taken out
and the paths timed again with placement parasitics.

.. list-table::
   :header-rows: 1

   * - class
     - cells (routed)
     - endpoints
     - failing without them (tree stage)
     - worst and median slack without them
     - launch and capture clock, median at FF
   * - port paths (``upd_in``, ``lnk``, ``xbr_ready``)
     - 3,177
     - 833
     - 784
     - -42.7 and -19.4 ps
     - reference 126.9 ps, register 145 to 149 ps
   * - scan shift hops (QN to SI)
     - 1,616
     - 1,390
     - 137
     - -14.3 and +5.9 ps
     - 125.7 and 153.8 ps
   * - memory inputs (50 ps hold)
     - 1,479
     - 761
     - 323
     - -30.1 and -2.2 ps
     - 131.4 and 164.7 ps
   * - register to register
     - 25
     - 25
     - 0
     - none under 10 ps
     - 121.9 and 160.6 ps

Every cell is needed in both modes: the scan flop's view checks hold on SI unconditionally, so functional
mode times the shift hops as shift mode does, and without hold cells both modes fail on the same 2,092
endpoints but two.

Causes, in the flow:

* The chains were stitched by location after the first global placement, before the tree existed. 3,661 of
  the 6,021 hops joined flops on different leaf nets of the tree, and 1,388 of the 1,389 hops that got hold
  cells were such hops (median skew 24 ps, against a QN to SI wire of under 0.5 ps).
* Hold was repaired with BUFx2 and BUFx4 cells (15.6 ps each at FF, about 28 ps at SS), since the kit's delay
  cells were barred with every other ``*xp*`` cell.
* The memories' clock taps were balanced at the slow corner within 10 ps of the registers' mean, which left
  the memories clocked 31.7 ps (median) after the flops that launch their data at FF.

The port paths follow from the budgets (an early input budget of -25 ps on ``lnk``, 0 ps on the chain
inputs, against the partition's registers that sit 15 to 20 ps late at FF once derated) and were left as
derived in the specification, section Boundary budgets.

Fix (commits 5d885f3 and 711d592): once the tree stands, the chains are stitched again along its leaf nets,
each chain keeping its flops and ends (3,726 hops between leaf nets fall to 645); hold is repaired with the
kit's delay cells HB1xp67 to HB4xp67, with the port buffers held so that no port buffer becomes a delay cell;
each memory clock tap stands at the memory's pin. Trials of a lower hold margin and of hold repair per mode
gained nothing and were not kept.

.. list-table::
   :header-rows: 1

   * - routed partition
     - hold cells
     - cells
     - utilization
     - setup at SS
     - hold at FF
   * - before (3b241f2)
     - 6,297
     - 30,958
     - 55.6%
     - +16.5 ps
     - +9.7 ps
   * - after (711d592)
     - 3,667
     - 28,311
     - 54.1%
     - +30.2 ps
     - +11.1 ps

Setup and hold after the fix are the sign-off command's slack check on the routed partition (``--only
slack,electrical``), which passed with the electrical check. The placed utilization stays at 52.2%, so the
routed 54.1% is the tree, the port buffers and the hold cells that the port budgets still need. The chain
list and the shift simulation pass on the routed netlist with the chains stitched again. The top's own
chains are still stitched by location.
