VIEWS := build/views
export VIEWS_DIR := $(VIEWS)

KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(DESIGN_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BACKEND_TIMING = flow/scenes.tcl $(TIMING_INPUTS)

.PHONY: cts global_route route finish gds views views_ss views_tt views_ff views_shift_ss views_shift_tt views_shift_ff \
  views_abstract views_gds picture-routed picture-final eco backend

# clock trees, repair and routing
CTS_INPUTS = $(LAYOUT)/placed.odb flow/cts.tcl tools/clock_tree.tcl $(BACKEND_TIMING)
cts: detail_place
	$(call stage,cts,$(LAYOUT)/cts.odb,$(CTS_INPUTS),$(PNR) flow/cts.tcl)

GLOBAL_ROUTE_INPUTS = $(LAYOUT)/cts.odb flow/global_route.tcl $(BACKEND_TIMING) $(if $(PORT_BUFFER_UM),flow/port_buffers.tcl)
global_route: cts
	$(call stage,global_route,$(LAYOUT)/global_route.odb,$(GLOBAL_ROUTE_INPUTS),$(PNR) flow/global_route.tcl)

ROUTE_INPUTS = $(LAYOUT)/global_route.odb flow/route.tcl $(BACKEND_TIMING)
route: global_route
	$(call stage,route,$(LAYOUT)/route.odb,$(ROUTE_INPUTS),$(PNR) flow/route.tcl)

FINISH_INPUTS = $(LAYOUT)/route.odb flow/finish.tcl $(BACKEND_TIMING)
finish: route
	$(call stage,finish,$(LAYOUT)/final.odb,$(FINISH_INPUTS),$(PNR) flow/finish.tcl)

# layout stream
# The kit ships no layout of its memories, so their cells stay empty.
GDS_COMMAND = $(PYTHON) flow/merge_gds.py --def $(LAYOUT)/final.def --top prach \
  --tech $(KLAYOUT_TECH) --lef $(CELL_LEFS) --gds $(CELL_GDS) \
  --allow-empty 'fakeram.*' --output $(LAYOUT)/final.gds
gds: finish
	$(call stage,gds,$(LAYOUT)/final.gds,$(LAYOUT)/final.def flow/merge_gds.py,$(GDS_COMMAND))

# hand-off views
# Each corner's timing models and parasitics come from sessions that load
# that corner alone, one a mode. The shift model reads the parasitics that
# the func session of its corner wrote. A layout built elsewhere, such as an
# engineering change's, is given as LAYOUT, VIEWS and STAMPS with
# VIEW_PREREQUISITES empty, so that the views follow it without the stages
# of this flow.
VIEW_PREREQUISITES ?= finish gds
VIEW_INPUTS = $(LAYOUT)/final.odb $(TIMING_INPUTS)
VIEW_MODEL_INPUTS = $(VIEW_INPUTS) flow/views_corner.tcl tools/timing_model.tcl
views_ss views_tt views_ff: views_%: $(VIEW_PREREQUISITES)
	$(call stage,views_$*,$(VIEWS)/prach_$*.lib,$(VIEW_MODEL_INPUTS),VIEW_CORNER=$* VIEW_MODE=func $(PNR) flow/views_corner.tcl)

views_shift_ss views_shift_tt views_shift_ff: views_shift_%: views_%
	$(call stage,views_shift_$*,$(VIEWS)/prach_shift_$*.lib,$(VIEW_MODEL_INPUTS) $(VIEWS)/prach_$*.spef,VIEW_CORNER=$* VIEW_MODE=shift $(PNR) flow/views_corner.tcl)

views_abstract: $(VIEW_PREREQUISITES)
	$(call stage,views_abstract,$(VIEWS)/prach.lef,$(VIEW_INPUTS) flow/views.tcl,$(PNR) flow/views.tcl)

views_gds: $(VIEW_PREREQUISITES)
	$(call stage,views_gds,$(VIEWS)/prach.gds,$(LAYOUT)/final.gds,cp $(LAYOUT)/final.gds $(VIEWS)/prach.gds)

# The views of the other levels are built with those of 1.0. Their own
# calls of this target give VIEW_LEVELS empty.
VIEW_LEVELS ?= eco-views grade-views compact-views
views: views_ss views_tt views_ff views_shift_ss views_shift_tt views_shift_ff views_abstract views_gds $(VIEW_LEVELS)

# layout picture
PICTURE_ROUTED_COMMAND = PICTURE_DEF=$(LAYOUT)/final.def PICTURE=$(LAYOUT)/final.png \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/routed_picture.tcl
picture-routed: finish
	$(call stage,picture_routed,$(LAYOUT)/final.png,$(LAYOUT)/final.def flow/routed_picture.tcl flow/read_views.tcl,$(PICTURE_ROUTED_COMMAND))

picture-final: finish
	$(call stage,picture_final,$(LAYOUT)/final_floorplan.png,$(LAYOUT)/final.def $(PICTURE_INPUTS),$(call picture_command,$(LAYOUT)/final))

backend: gds views picture-routed picture-final

# engineering change on the final layout
# Runs whenever it is asked for and replaces final.odb, final.def and
# final.v, keeping the layout before it as final_before_eco.odb. The GDS
# and the views follow by their stamps. ECO_EDITS names a script of edits,
# else timing is repaired; ECO_PARASITICS names a folder of SS.spef and
# FF.spef from sign-off, else the layout is extracted. Both are given on
# make's command line, which passes them on.
eco: finish
	@echo "eco: running, log in $(LAYOUT)/eco.log"
	@$(PNR) flow/eco.tcl > $(LAYOUT)/eco.log 2>&1 || { tail -n 30 $(LAYOUT)/eco.log; echo "eco: failed"; exit 1; }
	@cat $(LAYOUT)/eco_timing.rpt
