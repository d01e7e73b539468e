Synthesis at K = 5, 6 and 7
===========================

Keys per node, K (``ipp_pkg::KEYS``), may be set from 5 to 7. To see which value brings the partition nearest
the plan's 26,000 cells and the top's own logic nearest 14,000, both levels were synthesized three times with
the package copied into the build folder and only ``KEYS`` changed there. The committed package keeps K = 7.
Constraints, libraries and settings were those of ``make synth``.

.. list-table::
   :header-rows: 1

   * - K
     - endpoints
     - ``ipp_port`` cells
     - registers
     - SRAMs
     - area with SRAMs
     - SLVT
     - top's own cells
     - top registers
   * - 5
     - 215
     - 16,612
     - 5,887
     - 16
     - 7,842 um2
     - 7.1%
     - 6,919
     - 1,610
   * - 6
     - 342
     - 16,822
     - 5,958
     - 17
     - 8,221 um2
     - 6.7%
     - 7,331
     - 1,674
   * - 7
     - 511
     - 17,054
     - 6,029
     - 18
     - 8,612 um2
     - 4.4%
     - 8,174
     - 1,738

Cell counts leave out the SRAMs and, at the top, the four partitions. The top keeps its 2 SRAMs at every K.
In the partition, the node-bank macros of the key lanes K to 6 hold nothing that is read, so synthesis
removes them: 16 SRAMs at K = 5 and 17 at K = 6. Every run met 941 ps by synthesis's estimate, with 0 to
11 ps to spare. The runs used RTL commit 735c8d3.

K moves the partition by only 440 cells, because the node words and the chain keep their 512-bit width at
every K and only the comparators and the root's keys shrink. The top moves by 1,260 cells, most of them in
the update engine's node builder, which works key by key. The input buffer, VL queues and
egress, which K does not touch, hold most of the cells. K = 7 comes nearest both estimates, at 66% of the
partition's and 58% of the top's, and also gives the largest table, so K stays at 7. The gap to the estimates
is logic the plan counted and the layout adds: port buffers, hold buffers at the macro inputs, the clock tree
and repair.
