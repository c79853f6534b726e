# Stage tile, base revision
include = ["signoff/ppe_tile.limits.toml", "signoff/ppe_tile_common.toml"]
name = "ppe_tile-base"
design = "designs/ppe_tile.json"

[vars]
rev = "base"

[files]
synth = "build/tile-base/synth/synth.v"
def = "build/tile-base/layout/results/6_final.def"
gds = "build/tile-base/layout/results/6_final.gds"
