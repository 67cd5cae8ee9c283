include = ["signoff/prach_1g1.limits.toml", "signoff/prach_design.toml", "signoff/root_mask_faults.toml"]
design = "build/eco/src/design_1g1.json"

# as at release 1.1, the lane multipliers of the patched synthesis need
# longer proofs
patience = 4

[vars]
synth = "build/grade/synth"
layout = "build/grade/layout"
start = "build/layout"

[files]
synth = "$synth/prach.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the grade drops into the slot of release 1.0
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is a second implementation of release 1.1 in the outline and pins of release 1.0"

[[mode]]
name = "func"
sdc = ["constraints/prach_1g1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_1g1_shift.sdc"]
