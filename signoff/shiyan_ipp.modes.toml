# the top's constraints of releases 1.1 and 1.2 (shiyan_ipp, shiyan_ipp_eco)

[[mode]]
name = "func"
sdc = ["constraints/shiyan_ipp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiyan_ipp.shift.sdc"]
