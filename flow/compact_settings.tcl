# placement density
# The regions are sized at no more than 60% of their synthesized area, so
# that about 5% of repair growth stays under the density.
set place_density 0.65

# global route
# Over the south end of the east store column the first routes of the
# repaired RTL left 2 tracks of overflow on M6, on two gcell edges that
# still had free tracks. M6 keeps a fifth of its tracks in reserve here
# rather than a quarter.
set route_adjustments {M6 0.2}
