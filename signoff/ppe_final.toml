# Top level with four stage tiles, final revision (map atomics), in the base top's outline, pins
# and macro sites
include = ["signoff/ppe.limits.toml", "signoff/ppe_common.toml", "signoff/ppe_power.toml"]
name = "ppe-final"
design = "designs/ppe_final.json"

[vars]
rev = "final"

[files]
synth = "build/top-final/synth/ppe.v"
def = "build/top-final/final/ppe.def"
gds = "build/top-final/final/ppe.gds"

# The final tiles and the register block's atomics change the top's netlist, so cells, nets and
# their places differ from the base top. The outline, the pins and the tiles' and memories' sites
# are those of the base (the revision check holds the macros' sites).
[frozen]
start = "build/top-base/final/ppe.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is the base top's floorplan with the final tiles and the atomics' register access: same outline, pins and macro sites, new logic placed and routed again"
