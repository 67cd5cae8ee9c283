set platform $::env(PLATFORM_DIR)

source $::env(MEMORIES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal wires over the cells
# The supply grid would cover the routes, and fill would hide the rows, so
# both are left out.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
