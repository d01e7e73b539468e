First scan shift and four-state runs
====================================

The scan shift simulation and the four-state reset simulation were run for the first time on the current RTL.
The make targets read ``build/synth`` and ``build/layout``, which did not hold current netlists at the time,
so the same targets were pointed at other copies: netlists of both levels synthesized with the project's
synthesis script into a scratch folder, the placed netlists of both levels from a run of the layout scripts
through placement, and the routed partition made from that placement. The top was not yet routed.

Both simulations run zero-delay from an all-X start with the kit's cell models and the macros' models. Each
run takes about a second.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - scan shift, partition
     - placed, routed
     - pass: 8 chains of 753 or 754 flops, 73 or 74 bits each at ``scan_out`` after exactly the chain's length
   * - scan shift, top
     - placed, over the placed partition
     - pass: 36 chains, chains 0 to 31 of 753 or 754 flops through the partitions, chains 32 to 35 of 510, 510,
       511 and 201 flops (the last one on ``cfg_clk``)
   * - four-state, partition
     - synthesized, placed, routed
     - fail: ``upd_out_op`` unknown in every one of the 16 cycles after reset
   * - four-state, top, both ``cfg_clk`` phases
     - synthesized, placed, and placed over the routed partition
     - pass

Every chain traced back from ``scan_out`` to its own ``scan_in`` through exactly the number of flops that the
stitching recorded. Repair had put pairs of inverters into some chains (up to 50 in partition chain 4), which
the simulation follows.

Open fault
----------

.. code-block:: text

   cycle 0 after reset: upd_out_op is unknown (xx)
   ...
   FOUR STATE FAIL: 16 unknown outputs in 16 cycles after reset

The update chain's output register in the update port loads ``upd_out_op`` with the address and data, on the
gated chain clock, and has no reset. Only ``upd_out_valid`` is reset. The check counts ``upd_out_op`` as a
control output, so the partition fails until either that register is reset (two flops) or the specification
states that ``upd_out_op`` is qualified by ``upd_out_valid`` and the bench moves it to the data outputs. The
top passes because ``upd_out_op`` of ``u_port0`` leaves no top port.

Failing cases
-------------

Both checks were seen to fail on damaged copies of the netlists, and the make targets ``scan-shift-fails`` and
``four-state-fails`` repeat this on every run.

A copy of the partition in which flop 100 of chain 3 takes its scan input from flop 98, so that flop 99 drops
out of the chain, fails on chain 3 alone:

.. code-block:: text

   chain 3: cycle 753 shows 1, bit 0 of the pattern is 0
   chain 3: 754 flops, 73 bits checked, 61 wrong
   SCAN SHIFT FAIL: 1 of 8 chains

Copies in which the register behind ``crd_valid`` (partition) or ``axi_bvalid`` (top) is fed from its own
output, so that it keeps its unknown start, fail and name that output:

.. code-block:: text

   cycle 0 after reset: crd_valid is unknown (x)
   FOUR STATE FAIL: 32 unknown outputs in 16 cycles after reset

As a probe of the bench, the top was also run with both resets held shorter than the specification's minimum.
It passed from 4 ``core_clk`` cycles on. With 1, 2 and 3 cycles the AXI4-Lite response outputs stayed unknown
(``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rresp``).

Not checked
-----------

* The top's routed netlist, which does not exist yet.
* The order of the flops within a chain. The stitching records only each chain's clock and length, so the
  order is traced from the netlist. A segment moved within one chain keeps the shift correct and is not seen.
* The scan outputs in functional mode, which show the last flop of each chain and may be unreset data.
