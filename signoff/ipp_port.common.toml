# shared by the partition's configurations: release 1.1 (ipp_port), the counter-clear ECO (ipp_port_eco) and
# release 1.3 (ipp_port_r13)

# power over the workload's steady window, with the ports at full rate and inserts running
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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

# the top's memories, which the partition's bench needs around it
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; in the RTL each scan_out bit only copies its scan_in bit"
