# limit on clock skew
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# an option that OpenROAD's builder lacks, so flow/cts.tcl takes it from
# here. 30 ps is the skew that the read path of the energy buffers allows.
set clock_tree_options [list -max_skew 30]
