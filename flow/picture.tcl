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

# cells, macros, pins and the keep-out
# The supply grid would hide the cells, so only its top straps are shown.
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Layers/M9 true} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
