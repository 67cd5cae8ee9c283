include = ["signoff/prach.limits.toml", "signoff/prach_design.toml"]
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/prach.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]
