include = "signoff/conv_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/conv_top/synth.v"
odb = "build/conv_top/final.odb"
gds = "build/conv_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_top.shift.sdc"]

[[macro]]
name = "conv_part"
lef = "build/conv_part/views/conv_part.lef"
gds = "build/conv_part/final.gds"
lib = { slow = "build/conv_part/views/conv_part_SS.lib", typical = "build/conv_part/views/conv_part_TT.lib", fast = "build/conv_part/views/conv_part_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; scan_out is tied low in the RTL"
