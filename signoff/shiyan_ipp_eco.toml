include = ["signoff/shiyan_ipp.limits.toml", "signoff/shiyan_ipp.common.toml", "signoff/shiyan_ipp.budgets.toml", "signoff/shiyan_ipp.modes.toml", "signoff/shiyan_ipp.power.toml"]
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
# the gates of the changed registers' old fan-in cones and the hold buffers that served only them, which the
# ECO's patch stage removes once they drive nothing (its log lists each as "eco: removed")
except = [
  "_13840_", "_13841_", "_14394_", "_14396_", "_14411_", "_14417_", "_14418_", "_14420_", "_14531_", "_17951_",
  "_17952_", "_17953_", "_17954_", "_17955_", "_17956_", "_17959_", "_17962_", "_17963_", "_17964_", "_17965_",
  "_17966_", "_17967_", "_17968_", "_17969_", "_17970_", "_17971_", "_22249_", "_22250_", "_22251_", "_22252_",
  "_22253_", "_22254_", "_22255_", "_22257_", "_22258_", "_22259_", "_22260_", "_22261_", "_23028_", "_23029_",
  "_23030_", "_23031_", "_23033_", "_23034_", "_23035_", "_23036_", "hold3369", "hold3370", "hold3625",
  "hold3626", "hold3627", "hold3628", "hold3737", "hold3738", "hold3739", "hold3740", "hold3743", "hold3744",
  "hold3745", "hold3746", "hold3795", "hold3796", "hold3797", "hold3798", "hold3799", "hold3800", "hold4020",
  "hold4021", "hold4022", "hold4026", "hold4027", "hold4028", "hold4156", "hold4172", "hold4188", "hold4197",
  "hold4199", "hold4251", "hold4284", "hold4308", "hold4316", "hold4392", "hold4400", "hold4420", "hold4620",
  "hold5156"
]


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
