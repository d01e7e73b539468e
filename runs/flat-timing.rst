Flat timing of the hierarchy
============================

The flat timing check links both levels' final netlists with each level's parasitics and reads the block's
constraints. At commit 0552993 it missed setup by 23.0 ps at SS in functional mode, from ``xbr0_ready`` to
``u_port0/u_egress.skid_count[1]``, while the top's own sign-off (with the partition's timing views) met the
same path by 16.3 ps and the partition's own sign-off met its share.

Cause
-----

Late clock arrival at the registers at SS, from the flat run on the 0552993 layouts:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean
     - range
   * - top
     - 1,538
     - 509.2 ps
     - 486.2 to 518.6 ps
   * - ``u_port0`` to ``u_port3``
     - 6,047 each
     - 543.2 to 547.3 ps
     - 494.4 to 573.3 ps

The partitions' registers sat about 35 ps after the top's. The block's budgets count from the mean arrival
over all registers, which the 24,188 partition registers dominate, while the top's sign-off counts them from
the top's registers, about 35 ps earlier. The top's tree had put two 40 ps delay buffers before each
partition pin, because it balanced partitions only while they were early: at the tree stage they stood +14 to
+18 ps after the top's mean, with buffer steps of 20 to 45 ps, and routing added another 10 ps. The same 35 ps
made the top's hold repair put a 35 ps buffer on each ``xbrN_ready`` ahead of the partition pin. In the failing
path the launch reference was a partition register at 547 ps (late), the port buffer and the hold buffer took
59 ps, and the capture register's early arrival was 477 ps.

A second term separates the flat case from the partition's own sign-off for every port: a port delay refers
to a register's clock pin, so the 270 ps of trunk in the top that the reference register and the capture
register share get no reconvergence credit, and the 5% derate on both paths costs about 27 ps that the
partition alone never sees.

Fix
---

* The top's tree trims each partition's delay chain, cell by cell from a list of ten buffers, until the
  partition's registers' mean is within 5 ps of the top's registers' mean; at the tree stage it may add
  buffers, and on extracted wires in the route stage it only resizes them, so that every wire stays (commit
  03b3056).
* The partition budgets are derived again as the block's plus 60 ps: port buffer and wire 25 ps, trunk
  derate 30 ps, trim 5 ps (specification, section Boundary budgets; commit f274bc4).
* The flat check reports every boundary class and each level's clock arrivals, and in shift mode leaves
  ``scan_en`` free, since with it held the timer passes no edge through a clock gate (commit b8b4aec).

Results
-------

A trial top routed at 03b3056 on the old partition already gave +22.1 ps at SS (partitions -0.8 to 0.0 ps from
the top's mean). The figures below are from both levels laid out again at fcb8025 (run own-checks-closure),
with the partition of 711d592 and the top with the rotation engine of 55ed6b4. The partitions' registers
sit -0.7 to +0.7 ps from the top's mean, and ``xbrN_ready`` has no hold buffer.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold FF
     - worst class at SS
   * - own-checks-final-2 (0552993)
     - -23.0 ps
     - +10.1 ps
     - crossbar ready
   * - own-checks-closure (fcb8025)
     - +25.2 ps
     - +11.6 ps
     - crossbar ready

All six flat runs (func and shift at SS, TT and FF) pass. The per-class figures of each run are in the logs
``build/route/checks/flat_MODE_CORNER.log`` (lines ``class``), summarised here from the SS and FF runs:

.. list-table::
   :header-rows: 1

   * - class
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - link
     - 117.1 / 116.0 ps
     - 262.7 / 70.0 ps
     - 345.7 / 38.7 ps
     - 6534.0 / 138.1 ps
     - 6764.9 / 53.6 ps
   * - credit
     - 200.8 / 206.7 ps
     - 294.1 / 142.1 ps
     - 340.1 / 104.3 ps
     - 6700.5 / 184.6 ps
     - 6837.5 / 89.4 ps
   * - crossbar-data
     - 140.8 / 162.6 ps
     - 227.1 / 113.0 ps
     - 268.2 / 84.1 ps
     - 6734.5 / 140.5 ps
     - 6859.7 / 69.1 ps
   * - crossbar-ready
     - 25.2 / 84.4 ps
     - 149.9 / 53.8 ps
     - 221.3 / 33.2 ps
     - 6536.2 / 106.5 ps
     - 6734.4 / 48.1 ps
   * - chain-hops
     - 255.1 / 164.4 ps
     - 460.2 / 104.2 ps
     - 572.3 / 66.7 ps
     - 9313.9 / 164.4 ps
     - 9631.2 / 66.7 ps
   * - reset
     - 116.7 / 221.5 ps
     - 364.1 / 142.9 ps
     - 491.7 / 97.3 ps
     - 9175.5 / 221.5 ps
     - 9550.5 / 97.3 ps
   * - reset-pins
     - 148.1 / 99.3 ps
     - 245.0 / 52.4 ps
     - 306.8 / 23.3 ps
     - 3440.2 / 103.0 ps
     - 3725.7 / 38.3 ps
   * - scan
     - 29.9 / 182.5 ps
     - 202.8 / 112.7 ps
     - 295.8 / 68.8 ps
     - 6370.9 / 204.6 ps
     - 6639.0 / 83.7 ps
   * - axi
     - 304.3 / 125.9 ps
     - 490.2 / 57.5 ps
     - 590.5 / 21.5 ps
     - 6373.6 / 265.2 ps
     - 6652.0 / 166.7 ps

Each entry is the worst setup / hold slack of paths in the class. The classes are: link (from ``lnk*``),
credit (to ``crd*``), crossbar data (to ``xbr*`` outputs), crossbar ready (from ``xbr*_ready``), chain hops
(through the partitions' ``upd_in`` and ``sts_in`` pins), reset (through the partitions' ``rst_n``), reset pins
(from ``core_rst_n`` and ``cfg_rst_n``), scan (through the partitions' ``scan_in``) and AXI (from ``axi_*``).
