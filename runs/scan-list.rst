Scan chain list
===============

Until this run the scan shift simulation took only each chain's clock and length from the place log and traced
the order from the netlist, so two flops that traded places in one chain kept the shift correct and went
unseen. The stitching step now writes ``scan_chains.txt`` beside the placed checkpoint (format in the
Shiyan-IPP integration notes, section Scan), and the chain trace compares every chain with it, flop by flop,
before the shift.

The place stage of each level was run at commit 371bb88 in a folder of its own, from copies of the current
``3_scan.odb`` of each level, with the router on 4 threads as ``make place-port`` and ``make place-top`` run
it. The top read the partition's placed abstract and slow view. The partition took 6.4 s and the top 7.4 s,
and a second run 8.7 s and 5.9 s. The partition's placed netlist came out identical to the one in
``build/layout``. The top's differs in a few repair buffers, with the same chains.

.. list-table::
   :header-rows: 1

   * - netlist
     - list
     - result
   * - partition, placed
     - partition
     - pass: 8 chains, 6,029 flops in the listed order, shift passes
   * - top over the partition, placed
     - top and partition
     - pass: 36 chains, 25,853 flops, shift passes
   * - partition and top, routed (``build/layout``)
     - lists of this run
     - pass: 8 and 36 chains
   * - partition, flops 200 and 400 of chain 5 traded
     - partition
     - fail on chain 5 alone, positions 200 and 400; the shift alone passes
   * - partition, flop 99 of chain 3 cut out
     - partition
     - fail on chain 3 alone, from position 99 on; the shift fails on chain 3
   * - top over the traded partition
     - top and partition
     - fail on chains 5, 13, 21 and 29
   * - top, flops 100 and 300 of chain 33 traded
     - top and partition
     - fail on chain 33 alone

The traded pair shows as::

    chain 5: 753 flops listed on core_clk, 753 traced back to scan_in[5], 36 inverters, 2 DIFFER
    chain 5 position 200: the netlist has u_input_buffer.end_flags[1]$_DFFE_PP_, the list u_vl_queues.g_vl[0].g_code[13].code[0]$_DFF_P_
    chain 5 position 400: the netlist has u_vl_queues.g_vl[0].g_code[13].code[0]$_DFF_P_, the list u_input_buffer.end_flags[1]$_DFFE_PP_
    SCAN LIST FAIL: 1 of 8 chains differ from build/scanlist/ipp_port/scan_chains.txt

``make scan-shift-fails`` repeats the first two failing cases on every run. The shared layout folders hold no
list yet, so the scan shift targets stop on the missing file until the place stage of both levels runs again.
