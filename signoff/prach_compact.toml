include = ["signoff/prach_compact.limits.toml", "signoff/prach_design.toml", "signoff/root_mask_faults.toml"]
design = "build/eco/src/design.json"

# as at release 1.1, the lane multipliers of the patched synthesis need
# longer proofs
patience = 4

[vars]
synth = "build/eco/synth"
layout = "build/compact/layout"
start = "build/eco/layout"

[files]
synth = "$synth/prach.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the derivative drops into the next chip's wiring, which keeps the ports
# and the order of the pins along each edge, while the outline and the pin
# shapes change with the smaller slot
[frozen]
start = "$start/final.def"
keep = ["ports", "pin_order"]
reason = "the area-recovery derivative implements release 1.1 in a smaller outline with the same ports in the same order on each edge"

[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]
