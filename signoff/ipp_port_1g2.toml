include = ["signoff/ipp_port_1g2.limits.toml", "signoff/ipp_port.common.toml"]
design = "build/r15/src/designs/ipp_port.json"

# Release 1.5, the fast speed grade: release 1.2's RTL with the egress mended (release 1.5's copy) synthesized
# and laid out for core_clk at 1.2 GHz, in release 1.3.1's outline and pins
[files]
synth = "build/fast/synth/ipp_port/ipp_port.v"
def = "build/fast/layout/ipp_port/final.def"
gds = "build/fast/layout/ipp_port/final.gds"


# The partition's own port budgets. The late side is derived for the fast grade in the specification (Fast speed
# grade, Budgets), and the early side is release 1.3.1's.
[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [-0.006, 0.393]

[[timing.port]]
name = "crd*"
modes = ["func"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "xbr_ready"
modes = ["func"]
input_ns = [-0.025, 0.477]

[[timing.port]]
name = "xbr*"
modes = ["func"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

[[timing.port]]
name = "upd_in*"
input_ns = [0.008, 0.423]

[[timing.port]]
name = "sts_in*"
input_ns = [0.008, 0.423]

[[timing.port]]
name = "upd_out*"
output_ns = [-0.010, 0.423]

[[timing.port]]
name = "sts_out*"
output_ns = [-0.010, 0.423]

[[timing.port]]
name = "lnk*"
modes = ["shift"]
input_ns = [-0.006, 3.055]

[[timing.port]]
name = "xbr_ready"
modes = ["shift"]
input_ns = [-0.025, 3.055]

[[timing.port]]
name = "crd*"
modes = ["shift"]
output_ns = [0.0, 3.055]

[[timing.port]]
name = "xbr*"
modes = ["shift"]
output_ns = [0.0, 3.055]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.055]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.010, 3.055]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.025, 3.055]
output_ns = [-0.025, 3.055]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ipp_port_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port_1g2.shift.sdc"]

# the workload at the fast grade's period, for the power analysis
[power]
workload = "test=workload +period_ns=0.83333"
