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

# power as in the frozen configuration, whose bump list the frozen power grid stage checks; the ECO keeps that
# grid, so the feed points are the same
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# feed points at the bump sites over the block, as the power grid stage writes them to bumps.toml in its layout
# folder; that stage stops if this list differs
sources.VDD = [
  ["M9", 14.340, 12.000], ["M9", 14.340, 60.000], ["M9", 14.340, 108.000], ["M9", 14.340, 156.000], ["M9", 14.340, 204.000],
  ["M9", 50.340, 12.000], ["M9", 50.340, 60.000], ["M9", 50.340, 108.000], ["M9", 50.340, 156.000], ["M9", 50.340, 204.000],
  ["M9", 86.340, 12.000], ["M9", 86.340, 60.000], ["M9", 86.340, 108.000], ["M9", 86.340, 156.000], ["M9", 86.340, 204.000],
  ["M9", 122.340, 12.000], ["M9", 122.340, 60.000], ["M9", 122.340, 108.000], ["M9", 122.340, 156.000], ["M9", 122.340, 204.000],
  ["M9", 158.340, 12.000], ["M9", 158.340, 60.000], ["M9", 158.340, 108.000], ["M9", 158.340, 156.000], ["M9", 158.340, 204.000],
  ["M9", 194.340, 12.000], ["M9", 194.340, 60.000], ["M9", 194.340, 108.000], ["M9", 194.340, 156.000], ["M9", 194.340, 204.000],
  ["M9", 230.340, 12.000], ["M9", 230.340, 60.000], ["M9", 230.340, 108.000], ["M9", 230.340, 156.000], ["M9", 230.340, 204.000],
  ["M9", 266.340, 12.000], ["M9", 266.340, 60.000], ["M9", 266.340, 108.000], ["M9", 266.340, 156.000], ["M9", 266.340, 204.000],
  ["M9", 302.340, 12.000], ["M9", 302.340, 60.000], ["M9", 302.340, 108.000], ["M9", 302.340, 156.000], ["M9", 302.340, 204.000],
  ["M9", 338.340, 12.000], ["M9", 338.340, 60.000], ["M9", 338.340, 108.000], ["M9", 338.340, 156.000], ["M9", 338.340, 204.000],
  ["M9", 374.340, 12.000], ["M9", 374.340, 60.000], ["M9", 374.340, 108.000], ["M9", 374.340, 156.000], ["M9", 374.340, 204.000],
  ["M9", 410.340, 12.000], ["M9", 410.340, 60.000], ["M9", 410.340, 108.000], ["M9", 410.340, 156.000], ["M9", 410.340, 204.000],
  ["M9", 446.340, 12.000], ["M9", 446.340, 60.000], ["M9", 446.340, 108.000], ["M9", 446.340, 156.000], ["M9", 446.340, 204.000],
  ["M9", 482.340, 12.000], ["M9", 482.340, 60.000], ["M9", 482.340, 108.000], ["M9", 482.340, 156.000], ["M9", 482.340, 204.000]
]
sources.VSS = [
  ["M9", 17.340, 36.000], ["M9", 17.340, 84.000], ["M9", 17.340, 132.000], ["M9", 17.340, 180.000],
  ["M9", 53.340, 36.000], ["M9", 53.340, 84.000], ["M9", 53.340, 132.000], ["M9", 53.340, 180.000],
  ["M9", 89.340, 36.000], ["M9", 89.340, 84.000], ["M9", 89.340, 132.000], ["M9", 89.340, 180.000],
  ["M9", 125.340, 36.000], ["M9", 125.340, 84.000], ["M9", 125.340, 132.000], ["M9", 125.340, 180.000],
  ["M9", 161.340, 36.000], ["M9", 161.340, 84.000], ["M9", 161.340, 132.000], ["M9", 161.340, 180.000],
  ["M9", 197.340, 36.000], ["M9", 197.340, 84.000], ["M9", 197.340, 132.000], ["M9", 197.340, 180.000],
  ["M9", 233.340, 36.000], ["M9", 233.340, 84.000], ["M9", 233.340, 132.000], ["M9", 233.340, 180.000],
  ["M9", 269.340, 36.000], ["M9", 269.340, 84.000], ["M9", 269.340, 132.000], ["M9", 269.340, 180.000],
  ["M9", 305.340, 36.000], ["M9", 305.340, 84.000], ["M9", 305.340, 132.000], ["M9", 305.340, 180.000],
  ["M9", 341.340, 36.000], ["M9", 341.340, 84.000], ["M9", 341.340, 132.000], ["M9", 341.340, 180.000],
  ["M9", 377.340, 36.000], ["M9", 377.340, 84.000], ["M9", 377.340, 132.000], ["M9", 377.340, 180.000],
  ["M9", 413.340, 36.000], ["M9", 413.340, 84.000], ["M9", 413.340, 132.000], ["M9", 413.340, 180.000],
  ["M9", 449.340, 36.000], ["M9", 449.340, 84.000], ["M9", 449.340, 132.000], ["M9", 449.340, 180.000],
  ["M9", 485.340, 36.000], ["M9", 485.340, 84.000], ["M9", 485.340, 132.000], ["M9", 485.340, 180.000]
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
