include = ["signoff/shiyan_ipp.limits.toml", "signoff/shiyan_ipp.common.toml"]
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
