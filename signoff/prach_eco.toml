include = ["signoff/prach.limits.toml", "signoff/prach_design.toml", "signoff/root_mask_faults.toml"]
design = "build/eco/src/design.json"

# the multipliers of the lanes come out of the patched synthesis in another
# structure than in the 1.0 layout, and their proofs need longer; on the
# repaired layout 146 of them were still undecided at 4 times the time-out,
# and 5 at 8 and at 16 times, which signoff/pending lists
patience = 16

[vars]
synth = "build/eco/synth"
layout = "build/eco/layout"
start = "build/layout"

[files]
synth = "$synth/prach.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.1 is an engineering change on the routed release 1.0
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The change's own estimate is 17 scan flops and 129 gates, and about 250
# nets whose pins change: its own 146, the register outputs, inputs and
# data-phase nets that the new gates read, and the clock leaves and chain
# ends that the new flops join. Repair buffers and the router's reroutes of
# neighbours may add half again.
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "nets_rerouted"
max = 375

[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]
