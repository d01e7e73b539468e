# the fast grade's budgets of the ports that the specification leaves open (the specification, Fast speed
# grade, Budgets)
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.833]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.266]
