# release 1.1: ROOT_MASK as an engineering change on the routed 1.0 layout
# The patches in eco/ are applied to a copy of the sources under
# build/eco/src, which is synthesized as the ECO's reference netlist. The
# ECO stage edits the final 1.0 database, and the GDS, the views and the
# pictures of its layout follow as for 1.0.
ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/prach.v
ECO_LAYOUT := $(ECO)/layout
ECO_VIEWS := $(ECO)/views
ECO_SOURCE_FILES = design.json $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv tests/*.sv tests/cases/*))

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-views eco-backend eco-signoff eco-own-checks eco-rerouted

eco-sources:
	$(call stage,eco_sources,$(ECO_SOURCES)/design.json,$(ECO_PATCHES) $(ECO_SOURCE_FILES) scripts/eco_sources.py $(GRADE_SDC),\
	  $(PYTHON) scripts/eco_sources.py --output $(ECO_SOURCES) --grade design_1g1.json $(GRADE_PERIOD_NS) $(GRADE_SDC) $(ECO_PATCHES))

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))
eco-synth: setup eco-sources
	$(call stage,eco_synth,$(ECO_NETLIST),$(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)) $(MEMORIES),\
	  $(call synth_command,$(ECO_RTL_FILES),$(ECO_NETLIST)))

ECO_LAYOUT_INPUTS = $(LAYOUT)/final.odb $(ECO_NETLIST) flow/eco_root_mask.tcl $(BACKEND_TIMING)
eco-layout: finish eco-synth
	$(call stage,eco_layout,$(ECO_LAYOUT)/final.odb,$(ECO_LAYOUT_INPUTS),\
	  ECO_LAYOUT_DIR=$(ECO_LAYOUT) ECO_NETLIST=$(ECO_NETLIST) $(PNR) flow/eco_root_mask.tcl)

ECO_GDS_COMMAND = $(subst $(LAYOUT)/,$(ECO_LAYOUT)/,$(GDS_COMMAND))
eco-gds: eco-layout
	$(call stage,eco_gds,$(ECO_LAYOUT)/final.gds,$(ECO_LAYOUT)/final.def flow/merge_gds.py,$(ECO_GDS_COMMAND))

# views of the ECO's layout, by the 1.0 targets on its folders
ECO_VIEW_MAKE = $(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) VIEWS=$(ECO_VIEWS) STAMPS=$(ECO)/stamps VIEW_PREREQUISITES= \
  VIEW_LEVELS=
eco-views: eco-gds
	$(ECO_VIEW_MAKE) views

eco-backend: eco-views eco-picture

# nets rerouted beyond the touched ones
# The script compares the wiring of every net in the 1.0 and ECO layouts,
# takes off the nets in the change report, and tells for each net left
# what it is and which new wire or cell lies next to its changed wire. It
# must first refuse a missing DEF, a DEF without a NETS section and a change
# report without its touched nets. No layout is built here, so LAYOUT and
# ECO_LAYOUT may name any copy of the two stages.
ECO_REROUTED = $(PYTHON) scripts/rerouted_nets.py
ECO_REROUTED_FAULTS = $(ECO_LAYOUT)/rerouted_faults
eco-rerouted:
	rm -rf $(ECO_LAYOUT)/rerouted.txt $(ECO_REROUTED_FAULTS)
	mkdir -p $(ECO_REROUTED_FAULTS)
	sed '/^COMPONENTS /,$$d' $(LAYOUT)/final.def > $(ECO_REROUTED_FAULTS)/no_nets.def
	echo "END DESIGN" >> $(ECO_REROUTED_FAULTS)/no_nets.def
	awk 'NR == 1 { cells = $$3 } NR <= cells + 2' $(ECO_LAYOUT)/eco_change.rpt > $(ECO_REROUTED_FAULTS)/no_nets.rpt
	@for fault in "missing:$(ECO_REROUTED_FAULTS)/missing.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_change.rpt:no such DEF file" \
	    "no_nets_def:$(ECO_REROUTED_FAULTS)/no_nets.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_change.rpt:no NETS section" \
	    "no_nets_rpt:$(LAYOUT)/final.def $(ECO_LAYOUT)/final.def $(ECO_REROUTED_FAULTS)/no_nets.rpt:against nets touched"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; inputs=$${rest%%:*}; expected=$${rest#*:}; \
	  if $(ECO_REROUTED) $$inputs --lef $(CHECK_LEFS) > $(ECO_REROUTED_FAULTS)/$$name.log 2>&1; then \
	    cat $(ECO_REROUTED_FAULTS)/$$name.log; echo "eco-rerouted: the bad input $$name passed"; exit 1; \
	  fi; \
	  grep -F "$$expected" $(ECO_REROUTED_FAULTS)/$$name.log || { cat $(ECO_REROUTED_FAULTS)/$$name.log; \
	    echo "eco-rerouted: $$name failed for another reason"; exit 1; }; \
	done
	@echo "eco-rerouted: the three bad inputs were refused"
	$(ECO_REROUTED) $(LAYOUT)/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_change.rpt \
	  --lef $(CHECK_LEFS) --output $(ECO_LAYOUT)/rerouted.txt > /dev/null
	sed -n '1,/^extra nets/p' $(ECO_LAYOUT)/rerouted.txt

# the project's own checks on the ECO's netlists and layout
ECO_CHECKS = $(ECO)/checks
eco-own-checks: eco-backend
	$(MAKE) scan-flush NETLIST=$(ECO_LAYOUT)/final.v CHECKS_DIR=$(ECO_CHECKS)
	$(MAKE) x-check NETLIST=$(ECO_LAYOUT)/final.v CHECKS_DIR=$(ECO_CHECKS) X_CHECK_RTL=$(ECO_SOURCES)/rtl
	$(MAKE) reset-fanout NETLIST=$(ECO_LAYOUT)/final.v CHECKS_DIR=$(ECO_CHECKS)
	$(MAKE) check-withdrawn SYNTH=$(ECO_SYNTH) LAYOUT=$(ECO_LAYOUT) FINAL_NETLIST=$(ECO_LAYOUT)/final.v
	$(PYTHON) scripts/cell_counts.py $(ECO_LAYOUT)/final.v --slvt-limit 28 \
	  $$(for lib in $(LIBS_SS); do echo --lib $$lib; done) > $(ECO_LAYOUT)/final_units.txt
	tail -n 4 $(ECO_LAYOUT)/final_units.txt
	$(CHECK) --placed $(ECO_LAYOUT)/final.def
	$(MAKE) eco-equivalence
	$(ECO_VIEW_MAKE) check-views

# the ECO's whole sign-off, on its own configuration
eco-signoff: eco-backend
	$(SIGNOFF) run signoff/prach_eco.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/prach_eco; \
	status=$$?; $(MAKE) eco-own-checks && exit $$status
eco-picture: eco-layout
