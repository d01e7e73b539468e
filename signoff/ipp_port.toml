include = "signoff/ipp_port.limits.toml"
design = "designs/ipp_port.json"

[files]
synth = "build/synth/ipp_port/ipp_port.v"
def = "build/layout/ipp_port/final.def"
gds = "build/layout/ipp_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_port.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; in the RTL each scan_out bit only copies its scan_in bit"
