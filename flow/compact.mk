# area-recovery derivative (level prach_compact)
# The release 1.1 netlist is implemented afresh in build/compact in an
# outline of its own, with the stages of release 1.0 and the derivative's
# floorplan, placement density and pins in the 1.1 order.
# compact-TARGET runs TARGET of this Makefile with those settings, for
# example compact-global_place, compact-finish or compact-views.
COMPACT := build/compact
COMPACT_PORT_BUFFER_UM = 20
COMPACT_CHECK_ARGS = --utilization 0.664 --sites 3828 --rows 510
COMPACT_SETTINGS = SYNTH=$(ECO_SYNTH) LAYOUT=$(COMPACT)/layout STAMPS=$(COMPACT)/stamps VIEWS=$(COMPACT)/views \
  CHECKS_DIR=$(COMPACT)/checks EQCHECK_DIR=$(COMPACT)/eqcheck X_CHECK_RTL=$(ECO_SOURCES)/rtl \
  RTL_FILES="$(ECO_RTL_FILES)" FLOORPLAN_SCRIPT=flow/compact_floorplan.tcl LEVEL_SETTINGS=flow/compact_settings.tcl \
  PIN_DEF=$(LAYOUT)/floorplan.def PORT_BUFFER_UM=$(COMPACT_PORT_BUFFER_UM) VIEW_LEVELS= \
  CHECK_GDS_SIGNOFF=signoff/prach_compact.toml PICTURE_RUNS=runs/prach_compact_floorplan.png \
  CHECK_ARGS="$(COMPACT_CHECK_ARGS)" CHECK_STAGE=detail_place CHECK_DEF=$(COMPACT)/layout/placed.def
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_SETTINGS)

# The synthesis stage of the derivative has the inputs of the 1.1
# synthesis, so it takes that stage's stamp and netlist, and runs again
# only if its own inputs differ.
compact-%: eco-synth floorplan
	@mkdir -p $(COMPACT)/stamps
	@cp $(STAMPS)/eco_synth.md5 $(COMPACT)/stamps/synth.md5
	@$(COMPACT_MAKE) $*

# placement record
# The first global placement drawn by unit with its density in each
# region of the floorplan, the route guide density of the global route by
# gcell and region, and the worst setup path of each class of endpoint at
# detailed placement and at global route.
PLACEMENT_RECORD_COMMAND = PATH_STAGE=placed PATH_CLASSES=$(LAYOUT)/path_classes_placed.txt $(PNR) flow/path_classes.tcl && \
  PATH_STAGE=global_route PATH_CLASSES=$(LAYOUT)/path_classes_global_route.txt $(PNR) flow/path_classes.tcl && \
  CONGESTION_ODB=$(LAYOUT)/global_route.odb CONGESTION_GUIDES=$(LAYOUT)/guides.tsv \
  $(PNR) flow/congestion_map.tcl && \
  $(PYTHON) scripts/congestion_map.py --guides $(LAYOUT)/guides.tsv --regions $(LAYOUT)/regions.tsv \
    --output $(LAYOUT)/congestion.png > $(LAYOUT)/congestion.txt && \
  $(call picture_command,$(LAYOUT)/global_place) && \
  $(PYTHON) scripts/region_density.py --units $(LAYOUT)/global_place_floorplan.tsv --regions $(LAYOUT)/regions.tsv \
    > $(LAYOUT)/region_density.txt
.PHONY: placement-record
placement-record: global_route
	$(call stage,placement_record,$(LAYOUT)/congestion.png,$(LAYOUT)/global_route.odb $(LAYOUT)/global_place.def \
	  $(LAYOUT)/placed.odb $(LAYOUT)/regions.tsv flow/congestion_map.tcl scripts/congestion_map.py scripts/region_density.py \
	  flow/path_classes.tcl $(BACKEND_TIMING) $(PICTURE_INPUTS),\
	  $(PLACEMENT_RECORD_COMMAND))
	@cat $(LAYOUT)/region_density.txt $(LAYOUT)/congestion.txt $(LAYOUT)/path_classes_*.txt
