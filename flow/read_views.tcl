# physical views of the kit and of the memories
# Read by the scripts that start from a netlist or a DEF rather than from
# a saved database.
source $::env(MEMORIES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $memory_lefs {
  read_lef $lef
}
