# shared by the top's configurations: release 1.1 (shiyan_ipp) and the counter-clear ECO (shiyan_ipp_eco)

# budgets of the ports that the specification leaves open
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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/shiyan_ipp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiyan_ipp.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
lef = "build/platform/asap7/lef/fakeram7_256x256.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/platform/asap7/lef/fakeram7_256x32.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7/lef/fakeregfile_128x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

# the synchronizers take the raw resets in functional use
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the chip's reset controller, each into a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets around their synchronizers, and the tester holds them while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; in the RTL each scan_out bit only copies its scan_in bit"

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

# the slave answers OKAY or SLVERR only, and addresses are word addresses
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (0) or SLVERR (2), as the Shiyan-IPP interface (AXI4-Lite slave) states, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "bits 1 and 0 of an address are ignored, as the Shiyan-IPP interface (AXI4-Lite slave) states, since every register is a 32-bit word"
