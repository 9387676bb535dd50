include = "signoff/conv_part.limits.toml"
design = "designs/conv_part.json"

[files]
synth = "build/conv_part/synth.v"
odb = "build/conv_part/final.odb"
gds = "build/conv_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_part.shift.sdc"]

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
