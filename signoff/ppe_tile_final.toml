# Stage tile, final revision (map atomics), in the base tile's outline, pins and memory sites
include = ["signoff/ppe_tile.limits.toml", "signoff/ppe_tile_common.toml"]
name = "ppe_tile-final"
design = "designs/ppe_tile_final.json"

[vars]
rev = "final"

[files]
synth = "build/tile-final/synth/synth.v"
def = "build/tile-final/layout/results/6_final.def"
gds = "build/tile-final/layout/results/6_final.gds"

# The atomics add logic beside the map memories, so cells, nets and their places differ from the
# base tile by design. What the top and the chip rely on stays as it was.
[frozen]
start = "build/tile-base/layout/results/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is the base tile's floorplan with the atomics' RTL: same outline and pins, new logic placed and routed again"
