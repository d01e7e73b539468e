include = ["signoff/shiyan_ipp.limits.toml", "signoff/shiyan_ipp.common.toml"]
design = "build/eco/src/design.json"

# the chip's divider makes cfg_clk from core_clk, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

# the counter clear of release 1.2, made by the top's ECO script on the routed database of release 1.1 with the
# ECO'd partition in all four instances
[files]
synth = "build/eco/synth/shiyan_ipp/shiyan_ipp.v"
def = "build/eco/layout/shiyan_ipp/final.def"
gds = "build/eco/layout/shiyan_ipp/final.gds"

[frozen]
start = "build/layout/shiyan_ipp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds the counter clear as an ECO on the routed top of release 1.1, whose pins, outline and placement the chip's floorplan uses"

[[macro]]
name = "ipp_port"
lef = "build/eco/layout/ipp_port/ipp_port.lef"
gds = "build/eco/layout/ipp_port/final.gds"
lib = { slow = "build/eco/handoff/ipp_port/ipp_port_slow.lib", typical = "build/eco/handoff/ipp_port/ipp_port_typical.lib", fast = "build/eco/handoff/ipp_port/ipp_port_fast.lib" }
report = "build/signoff/ipp_port_eco/report.json"

# the ECO's own targets, derived from the patch in the specification's Release 1.2 ECO
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
