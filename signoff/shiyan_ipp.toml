include = ["signoff/shiyan_ipp.limits.toml", "signoff/shiyan_ipp.common.toml", "signoff/shiyan_ipp.budgets.toml", "signoff/shiyan_ipp.modes.toml"]
design = "design.json"

# the chip's divider makes cfg_clk from core_clk, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/shiyan_ipp/shiyan_ipp.v"
def = "build/layout/shiyan_ipp/final.def"
gds = "build/layout/shiyan_ipp/final.gds"

[[macro]]
name = "ipp_port"
lef = "build/layout/ipp_port/ipp_port.lef"
gds = "build/layout/ipp_port/final.gds"
lib = { slow = "build/handoff/ipp_port/ipp_port_slow.lib", typical = "build/handoff/ipp_port/ipp_port_typical.lib", fast = "build/handoff/ipp_port/ipp_port_fast.lib" }

# power over the workload's steady window, with the ports at full rate and inserts running; each partition
# counts at the power of its own sign-off run over the same window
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
