# Top level with four stage tiles, base revision
include = ["signoff/ppe.limits.toml", "signoff/ppe_common.toml", "signoff/ppe_power.toml"]
name = "ppe-base"
design = "designs/ppe.json"

[vars]
rev = "base"

[files]
synth = "build/top-base/synth/ppe.v"
def = "build/top-base/final/ppe.def"
gds = "build/top-base/final/ppe.gds"
