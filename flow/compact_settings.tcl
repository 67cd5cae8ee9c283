# placement density
# The regions are sized at no more than 60% of their synthesized area, so
# that about 5% of repair growth stays under the density.
set place_density 0.65
