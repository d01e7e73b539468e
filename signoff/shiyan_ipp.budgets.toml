# the standard grade's budgets of the ports that the specification leaves open, shared by release 1.1
# (shiyan_ipp), the counter-clear ECO (shiyan_ipp_eco) and release 1.3.1 (shiyan_ipp_r13)
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.300]
