include = ["signoff/ipp_port.limits.toml", "signoff/ipp_port.common.toml", "signoff/ipp_port.budgets.toml"]
design = "build/eco/src/designs/ipp_port.json"

# the counter clear of release 1.2, made by the partition's ECO script on the routed database of release 1.1;
# the reference netlist is the ECO's copy of the RTL, synthesized as the frozen RTL is
[files]
synth = "build/eco/synth/ipp_port/ipp_port.v"
def = "build/eco/layout/ipp_port/final.def"
gds = "build/eco/layout/ipp_port/final.gds"

[frozen]
start = "build/layout/ipp_port/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds the counter clear as an ECO on the routed partition of release 1.1, which keeps its pins and abstract, so the top and the chip keep their floorplans"

# the ECO's own targets, derived from the patch in the specification's Release 1.2 ECO
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
