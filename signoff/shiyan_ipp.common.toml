# shared by the top's configurations: release 1.1 (shiyan_ipp), the counter-clear ECO (shiyan_ipp_eco), release 1.3.1
# (shiyan_ipp_r13) and the fast speed grade of release 1.4 (shiyan_ipp_1g2)

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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

# the slave answers OKAY or SLVERR only, and addresses are word addresses
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (0) or SLVERR (2), as the Shiyan-IPP interface (AXI4-Lite slave) states, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "bits 1 and 0 of an address are ignored, as the Shiyan-IPP interface (AXI4-Lite slave) states, since every register is a 32-bit word"
