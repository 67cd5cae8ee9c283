# release 1.1 picture
# The ECO's final layout is drawn as the 1.0 picture is, with the cells
# that the 1.0 layout lacks marked and counted in the legend.
ECO_LAYOUT ?= build/eco/layout
ECO_PICTURE_INPUTS = $(ECO_LAYOUT)/final.def $(LAYOUT)/final.def $(PICTURE_INPUTS)
ECO_PICTURE_COMMAND = PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_START_DEF=$(LAYOUT)/final.def \
  PICTURE_UNITS=$(ECO_LAYOUT)/final_floorplan.tsv $(OPENROAD) -no_splash -exit flow/picture.tcl && \
  $(PYTHON) flow/picture.py --units $(ECO_LAYOUT)/final_floorplan.tsv --new-label "added in 1.1" \
    --output $(ECO_LAYOUT)/final_floorplan.png

.PHONY: eco-picture eco-picture-runs

eco-picture:
	$(call stage,eco_picture,$(ECO_LAYOUT)/final_floorplan.png,$(ECO_PICTURE_INPUTS),$(ECO_PICTURE_COMMAND))

# The README shows the release 1.1 picture, which this target copies.
eco-picture-runs: eco-picture
	cp $(ECO_LAYOUT)/final_floorplan.png runs/prach_floorplan.png
