# Release 1.3 of the top in shift mode: release 1.2's constraints, unchanged; both clock pins take the one scan
# clock (the specification, Release 1.3).
source constraints/shiyan_ipp.shift.sdc
