set platform $::env(PLATFORM_DIR)

source flow/read_views.tcl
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
