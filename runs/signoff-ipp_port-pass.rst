Partition sign-off after the assertion fix
==========================================

The whole sign-off of the partition ran again with ``signoff run signoff/ipp_port.toml -j 4 --record`` at
commit 3b241f2, on the same layout and views as the first run (the RTL change of commit 1790380 touches
assertions only, and the netlist is unchanged). It took 21 minutes::

    SIGNOFF PASS ipp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first run's two failures are gone. Gate simulation passed all 24 runs from three random starts and from
all ones, now that the RTL assertions wait for a first reset, and the structure check accepts the unread
``test_mode`` pin, which the configuration lists with its reason.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +16.5 / +133.6 / +192.9 ps
   * - hold slack, func, SS / TT / FF
     - +24.9 / +16.2 / +9.7 ps
   * - setup and hold slack, shift, worst
     - +6,364 ps, +9.7 ps
   * - clock latency at SS, skew, port skew, clock slew at TT
     - 219.8 ps, 33.0 ps, 20.8 ps, 42.2 ps
   * - placed cells, utilization
     - 27,280, 55.6% of the 18,428 um2 core
   * - power on the workload at TT, in the 18 SRAMs
     - 116.0 mW, 104.0 mW
   * - static drop
     - 0.40% (2.8 mV) against the partition's 0.5%
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control logic
     - 90%, 85% (bars 26 of 30 and 14 of 20)
   * - DRC, LVS, router markers
     - 0 beyond the stock rules, pass, 0

The SRAM views are typical only, so paths through them, power and drop are estimates. The DRC deck ran on 44
of the die's 220 windows, as the command draws them.
