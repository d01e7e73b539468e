include = ["signoff/shiyan_ipp_1g2.limits.toml", "signoff/shiyan_ipp.common.toml", "signoff/shiyan_ipp_1g2.budgets.toml", "signoff/shiyan_ipp.power.toml"]
design = "build/r15/src/design.json"

# the chip's divider makes cfg_clk from core_clk, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.5, the fast speed grade: release 1.2's RTL with the egress mended (release 1.5's copy) synthesized
# and laid out for core_clk at 1.2 GHz and cfg_clk at 600 MHz, with the fast grade's partition in all four
# instances
[files]
synth = "build/fast/synth/shiyan_ipp/shiyan_ipp.v"
def = "build/fast/layout/shiyan_ipp/final.def"
gds = "build/fast/layout/shiyan_ipp/final.gds"

# the fast grade's constraints, release 1.3.1's with the fast grade's periods and budgets
[[mode]]
name = "func"
sdc = ["constraints/shiyan_ipp_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiyan_ipp_1g2.shift.sdc"]

[[macro]]
name = "ipp_port"
lef = "build/fast/layout/ipp_port/ipp_port.lef"
gds = "build/fast/layout/ipp_port/final.gds"
lib = { slow = "build/fast/handoff/ipp_port/ipp_port_slow.lib", typical = "build/fast/handoff/ipp_port/ipp_port_typical.lib", fast = "build/fast/handoff/ipp_port/ipp_port_fast.lib" }
report = "build/signoff/ipp_port_1g2/report.json"

# the workload at the fast grade's period, for the power analysis
[power]
workload = "test=workload +period_ns=0.83333"
