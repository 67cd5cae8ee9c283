# faults in the ROOT_MASK logic of release 1.1, each one changed line of the
# RTL patch, from which make rebuilds the patched copy
[[fault]]
patch = "tests/faults/mute_tied_off.patch"
build = "make eco-sources"
fails = "bench:run/test=silence"

# the live register and the core's copy differ only when a fabric reset
# clears the register during a run
[[fault]]
patch = "tests/faults/mask_not_copied.patch"
build = "make eco-sources"
fails = "bench:run/test=reset_fabric"

[[fault]]
patch = "tests/faults/mask_address_alias.patch"
build = "make eco-sources"
fails = "bench:run/test=refused_config"

[[fault]]
patch = "tests/faults/mask_write_unguarded.patch"
build = "make eco-sources"
fails = "bench:run/test=refused_config"
