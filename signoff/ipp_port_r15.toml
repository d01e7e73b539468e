include = ["signoff/ipp_port.limits.toml", "signoff/ipp_port.common.toml"]
design = "build/r15/src/designs/ipp_port.json"

# Release 1.5, standard grade: release 1.2's RTL with the egress mended (release 1.5's copy), laid out by release
# 1.3.1's rules, with release 1.3's limits and goals
[files]
synth = "build/r15/synth/ipp_port/ipp_port.v"
def = "build/r15/layout/ipp_port/final.def"
gds = "build/r15/layout/ipp_port/final.gds"

# The partition's own port budgets. The late side is release 1.2's. The early side is re-derived in the
# specification (Release 1.3, Early budgets) from the routed block of release 1.2, where every boundary of
# each partition kept at least 35 ps of hold slack at the fast corner beyond release 1.2's budgets.
[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [-0.006, 0.436]

[[timing.port]]
name = "crd*"
modes = ["func"]
output_ns = [0.0, 0.483]

[[timing.port]]
name = "xbr_ready"
modes = ["func"]
input_ns = [-0.025, 0.530]

[[timing.port]]
name = "xbr*"
modes = ["func"]
output_ns = [0.0, 0.577]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "upd_in*"
input_ns = [0.008, 0.477]

[[timing.port]]
name = "sts_in*"
input_ns = [0.008, 0.477]

[[timing.port]]
name = "upd_out*"
output_ns = [-0.010, 0.477]

[[timing.port]]
name = "sts_out*"
output_ns = [-0.010, 0.477]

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
sdc = ["constraints/ipp_port_r13.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port_r13.shift.sdc"]

# Release 1.3's own targets, derived in the specification (Release 1.3, Targets) from release 1.2's routed
# partition (power 115.48 mW, of which clock 2.25 mW and leakage 2.335 mW, 2.320 mW of it the memories', cell
# area 4,017.2 um2)
[[goal]]
figure = "power_mw"
max = 115.27

[[goal]]
figure = "clock_power_mw"
max = 2.25

[[goal]]
figure = "leakage_power_mw"
max = 2.333

[[goal]]
figure = "cell_area_um2"
max = 3950
