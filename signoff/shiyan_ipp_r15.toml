include = ["signoff/shiyan_ipp.limits.toml", "signoff/shiyan_ipp.common.toml", "signoff/shiyan_ipp.budgets.toml", "signoff/shiyan_ipp.power.toml"]
design = "build/r15/src/design.json"

# the chip's divider makes cfg_clk from core_clk, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.5, standard grade: release 1.2's RTL with the egress mended (release 1.5's copy), laid out by release
# 1.3.1's rules, with release 1.5's standard partition in all four instances and release 1.3's limits and goals
[files]
synth = "build/r15/synth/shiyan_ipp/shiyan_ipp.v"
def = "build/r15/layout/shiyan_ipp/final.def"
gds = "build/r15/layout/shiyan_ipp/final.gds"

# release 1.3's constraints, which model the cfg_clk window on the crossings (the specification, Release 1.3)
[[mode]]
name = "func"
sdc = ["constraints/shiyan_ipp_r13.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiyan_ipp_r13.shift.sdc"]

[[macro]]
name = "ipp_port"
lef = "build/r15/layout/ipp_port/ipp_port.lef"
gds = "build/r15/layout/ipp_port/final.gds"
lib = { slow = "build/r15/handoff/ipp_port/ipp_port_slow.lib", typical = "build/r15/handoff/ipp_port/ipp_port_typical.lib", fast = "build/r15/handoff/ipp_port/ipp_port_fast.lib" }
report = "build/signoff/ipp_port_r15/report.json"

# Release 1.3's own targets, derived in the specification (Release 1.3, Targets) from release 1.2's routed top
# (power 476.66 mW with the partitions, clock 0.60 mW and leakage 0.273 mW of the top's own cells, 0.258 mW of it the memories', cell area
# 2,078.3 um2)
[[goal]]
figure = "power_mw"
max = 476.0

[[goal]]
figure = "clock_power_mw"
max = 0.60

[[goal]]
figure = "leakage_power_mw"
max = 0.271

[[goal]]
figure = "cell_area_um2"
max = 2060
