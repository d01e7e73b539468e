include = ["signoff/ipp_port.limits.toml", "signoff/ipp_port.common.toml", "signoff/ipp_port.budgets.toml"]
design = "designs/ipp_port.json"

[files]
synth = "build/synth/ipp_port/ipp_port.v"
def = "build/layout/ipp_port/final.def"
gds = "build/layout/ipp_port/final.gds"
