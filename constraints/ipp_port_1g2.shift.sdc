# Shift mode of the fast speed grade: the scan clock stays at 100 MHz, so release 1.3.1's constraints hold.
source constraints/ipp_port_r13.shift.sdc
