# Top level with four stage tiles, base or final revision
include = "signoff/ppe.limits.toml"
name = "ppe-$rev"
design = "designs/ppe.json"

[vars]
rev = "base"

[files]
synth = "build/top-$rev/synth/ppe.v"
def = "build/top-$rev/final/ppe.def"
gds = "build/top-$rev/final/ppe.gds"

# scan chains stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains by location"

[[mode]]
name = "func"
sdc = ["constraints/ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "ppe_tile"
lef = "build/top-$rev/views/ppe_tile.lef"
lib = { slow = "build/top-$rev/views/ppe_tile_ss.lib", typical = "build/top-$rev/views/ppe_tile_tt.lib", fast = "build/top-$rev/views/ppe_tile_ff.lib" }
gds = "build/tile-$rev/layout/results/6_final.gds"
