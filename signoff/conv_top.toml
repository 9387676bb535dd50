include = ["signoff/conv_top.limits.toml", "signoff/conv_top.sources.toml"]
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

[[coverage.exclude]]
module = "part_check"
text = ["default: state <= IDLE;"]
reason = "the engine state is only ever loaded with its nine named codes, so no input reaches the default arm"

[[coverage.exclude]]
module = "part_check"
text = ["v_even <= live[engine_bank][{pair, 1'b0}] ?", "v_odd <= live[engine_bank][{pair, 1'b1}] ?"]
reason = "every pixel of a tile writes all CIN channels into its bank before the tile closes, so each channel the engine reads is live"

[[coverage.exclude]]
module = "part_linebuf"
text = ["fetch_mid[f2_offset] <= f2_zero_macro ? 64'd0 : (f2_from_slot ? f2_slot : macro_q);"]
reason = "row 0 retires as it arrives, and a word of row r retires with the verdict of pixel (r - 1, c), which issues 28 or more pixel periods before the first pixel of row r that reads the word, so the middle row never comes from the early store"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "the register port answers OKAY to every write and read, mapped or not (interface specification, AXI4-Lite), so both response fields are driven 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axil_wstrb[0]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "wstrb is ignored and every write writes all 32 bits (interface specification, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[23]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no register has a field at these data bits: FAULT ends at bit 22 and the pointwise shift at bit 28"
