# the partition's boundary budgets and constraints of releases 1.1 and 1.2 (ipp_port, ipp_port_eco)

# The partition's own port budgets, derived from the block's in its constraints: the block's pins reach the
# partition through a port buffer and a short wire (25 ps), the top's trunk adds 30 ps of derate that the flat
# timing does not credit back, and the partition's registers sit within 5 ps of the top's; the chains hop
# register to register across a channel of at most 12 um.
[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [-0.025, 0.436]

[[timing.port]]
name = "crd*"
modes = ["func"]
output_ns = [-0.025, 0.483]

[[timing.port]]
name = "xbr_ready"
modes = ["func"]
input_ns = [-0.025, 0.530]

[[timing.port]]
name = "xbr*"
modes = ["func"]
output_ns = [-0.025, 0.577]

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
input_ns = [0.0, 0.477]

[[timing.port]]
name = "sts_in*"
input_ns = [0.0, 0.477]

[[timing.port]]
name = "upd_out*"
output_ns = [-0.030, 0.477]

[[timing.port]]
name = "sts_out*"
output_ns = [-0.030, 0.477]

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
sdc = ["constraints/ipp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port.shift.sdc"]
