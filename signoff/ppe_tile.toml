# Stage tile, base or final revision
include = "signoff/ppe_tile.limits.toml"
name = "ppe_tile-$rev"
design = "designs/ppe_tile.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/tile/synth/ppe_tile.v"
def = "build/$rev/tile/final/ppe_tile.def"
gds = "build/$rev/tile/final/ppe_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_tile_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
