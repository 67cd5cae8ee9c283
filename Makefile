include tools/tools.mk

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad

KIT := build/kit
SYNTH := build/synth
LAYOUT := build/layout
STAMPS := build/stamps

DESIGN_MEMORIES := fakeram_256x64 fakeram7_256x34

export PLATFORM_DIR THREADS
export MEMORIES := $(KIT)/memories.tcl

# settings that a speed grade gives: its constraints, the layout whose pins
# it keeps, its threshold voltage plan and the distance from an input pin
# beyond which the port gets a buffer at the pin
export FUNC_SDC ?= constraints/prach_func.sdc
export SHIFT_SDC ?= constraints/prach_shift.sdc
export PIN_DEF ?=
export VT_PLAN ?=
export PORT_BUFFER_UM ?=
# a level with an outline of its own sets its placement and routing
# figures in a Tcl file, which the layout stages source and hash
export LEVEL_SETTINGS ?=
export NETLIST := $(SYNTH)/prach.v
export LAYOUT_DIR := $(LAYOUT)

.DEFAULT_GOAL := ci-flow

.PHONY: setup synth floorplan pdn global_place detail_place picture picture-runs check-floorplan ci-flow ci own-checks check-withdrawn signoff

# stages by content
# A stage runs again only when the md5 of its inputs and script differs
# from its stamp, or its checkpoint is gone. Dates play no part, so a
# touched file redoes nothing. Arguments: name, checkpoint, inputs, command.
define stage
	@mkdir -p $(STAMPS) $(dir $(2))
	@sums=$$(md5sum $(sort $(3))) || exit 1; \
	sum=$$(echo "$$sums" | md5sum | cut -c1-32); \
	if [ -f $(2) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1).md5 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1).md5; \
	  echo "$(1): running, log in $(dir $(2))$(1).log"; \
	  start=$$(date +%s); \
	  ( $(4) ) > $(dir $(2))$(1).log 2>&1 || { tail -n 30 $(dir $(2))$(1).log; echo "$(1): failed"; exit 1; }; \
	  echo "$$sum" > $(STAMPS)/$(1).md5; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(STAMPS)/times; \
	  echo "$(1): done in $$seconds s"; \
	fi
endef

SETUP_COMMAND = $(PYTHON) scripts/kit_memories.py --platform $(PLATFORM_DIR) --output $(KIT)/memories.mk $(DESIGN_MEMORIES)
setup:
	$(call stage,setup,$(MEMORIES),scripts/kit_memories.py,$(SETUP_COMMAND))

synth: setup
	$(call stage,synth,$(NETLIST),$(SYNTH_INPUTS) $(MEMORIES),$(SYNTH_COMMAND))

# A level with an outline of its own names its script as FLOORPLAN_SCRIPT.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(MEMORIES) $(FLOORPLAN_SCRIPT) flow/floorplan_netlist.tcl flow/read_views.tcl flow/floorplan_objects.tcl \
  flow/libraries.tcl $(wildcard flow/scan_replace.tcl) $(if $(PIN_DEF),$(PIN_DEF) flow/pins_from_def.tcl)
floorplan: synth
	$(call stage,floorplan,$(LAYOUT)/floorplan.odb,$(FLOORPLAN_INPUTS),$(PNR) $(FLOORPLAN_SCRIPT))

pdn: floorplan
	$(call stage,pdn,$(LAYOUT)/pdn.odb,$(LAYOUT)/floorplan.odb flow/pdn.tcl,$(PNR) flow/pdn.tcl)

TIMING_INPUTS = flow/libraries.tcl flow/constraints.tcl $(wildcard constraints/*.sdc) $(MEMORIES) $(LEVEL_SETTINGS)
GLOBAL_PLACE_INPUTS = $(LAYOUT)/pdn.odb flow/global_place.tcl $(TIMING_INPUTS) $(wildcard flow/scan_stitch.tcl)
global_place: pdn
	$(call stage,global_place,$(LAYOUT)/global_place.odb,$(GLOBAL_PLACE_INPUTS),$(PNR) flow/global_place.tcl)

DETAIL_PLACE_INPUTS = $(LAYOUT)/global_place.odb flow/detail_place.tcl $(TIMING_INPUTS) $(VT_PLAN)
detail_place: global_place
	$(call stage,detail_place,$(LAYOUT)/placed.odb,$(DETAIL_PLACE_INPUTS),$(PNR) flow/detail_place.tcl)

# floorplan picture
# OpenROAD finds the unit of every cell, the macros, the keep-out and the
# pins in the DEF, and KLayout draws them. picture-final in flow/backend.mk
# draws the final layout in the same way.
PICTURE_INPUTS = flow/picture.tcl flow/picture.py $(MEMORIES)
picture_command = PICTURE_START_DEF= PICTURE_DEF=$(1).def PICTURE_UNITS=$(1)_floorplan.tsv $(OPENROAD) -no_splash -exit flow/picture.tcl && \
  $(PYTHON) flow/picture.py --units $(1)_floorplan.tsv --output $(1)_floorplan.png
picture: detail_place
	$(call stage,picture,$(LAYOUT)/placed_floorplan.png,$(LAYOUT)/placed.def $(PICTURE_INPUTS),$(call picture_command,$(LAYOUT)/placed))

# The README shows the final layout's picture, which this target copies.
PICTURE_RUNS ?= runs/prach_floorplan.png
picture-runs: picture-final
	cp $(LAYOUT)/final_floorplan.png $(PICTURE_RUNS)

# floorplan check
# The check first refuses a copy of the placed DEF with one cell moved into
# the keep-out and one with a chain far longer than the mean, and then runs
# on the placed DEF itself. A known miss can be given as
# CHECK_ARGS = --open "CHECK:REASON", and is then printed as open. A level
# with an outline of its own gives its targets there, for example
# --utilization 0.664 --sites 3828 --rows 510. With --rows a copy one row
# taller must be refused as well, and with --utilization a floorplan
# without one energy bank. Such a level may check its legalized placement,
# as CHECK_STAGE and CHECK_DEF, where the first global placement leaves
# cells across the keep-out's edge.
CHECK_STAGE ?= global_place
CHECK_DEF ?= $(LAYOUT)/global_place.def
CHECK_ARGS ?=
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(DESIGN_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
CHECK = $(PYTHON) scripts/check_floorplan.py --floorplan $(LAYOUT)/floorplan.def --lef $(CHECK_LEFS) $(CHECK_ARGS)

check-floorplan: $(CHECK_STAGE)
	$(CHECK) --placed $(CHECK_DEF) --plant-keepout $(LAYOUT)/keepout_fault.def
	@if $(CHECK) --placed $(LAYOUT)/keepout_fault.def > $(LAYOUT)/keepout_fault.log; then \
	  cat $(LAYOUT)/keepout_fault.log; echo "check-floorplan: a cell in the keep-out passed"; exit 1; \
	fi
	@grep "^FAIL keep-out" $(LAYOUT)/keepout_fault.log
	@echo "check-floorplan: the planted keep-out fault was refused"
	$(CHECK) --placed $(CHECK_DEF) --plant-long-chain $(LAYOUT)/chain_fault.def
	@if $(CHECK) --placed $(LAYOUT)/chain_fault.def > $(LAYOUT)/chain_fault.log; then \
	  cat $(LAYOUT)/chain_fault.log; echo "check-floorplan: a chain far over the mean passed"; exit 1; \
	fi
	@grep "^FAIL scan-balance" $(LAYOUT)/chain_fault.log
	@echo "check-floorplan: the planted long chain was refused"
	$(if $(filter --rows%,$(CHECK_ARGS)),$(check_outline_fault))
	$(if $(filter --utilization%,$(CHECK_ARGS)),$(check_utilization_fault))
	$(CHECK) --placed $(CHECK_DEF)

define check_outline_fault
$(CHECK) --placed $(CHECK_DEF) --plant-taller-outline $(LAYOUT)/outline_fault.def
	@if $(CHECK) --placed $(LAYOUT)/outline_fault.def > $(LAYOUT)/outline_fault.log; then \
	  cat $(LAYOUT)/outline_fault.log; echo "check-floorplan: an outline one row taller passed"; exit 1; \
	fi
	@grep "^FAIL outline" $(LAYOUT)/outline_fault.log
	@echo "check-floorplan: the planted taller outline was refused"
endef

define check_utilization_fault
$(CHECK) --placed $(CHECK_DEF) --plant-missing-bank $(LAYOUT)/bank_fault.def
	@if $(CHECK) --placed $(CHECK_DEF) --floorplan $(LAYOUT)/bank_fault.def > $(LAYOUT)/bank_fault.log; then \
	  cat $(LAYOUT)/bank_fault.log; echo "check-floorplan: a floorplan without an energy bank passed"; exit 1; \
	fi
	@grep "^FAIL utilization" $(LAYOUT)/bank_fault.log
	@echo "check-floorplan: the planted floorplan without an energy bank was refused"
endef

include flow/backend.mk
include flow/checks.mk
include flow/eco.mk
include flow/eco_picture.mk
include flow/grade.mk
include flow/compact.mk

ci-flow: global_place check-floorplan

# continuous integration
# The patched sources and their synthesis, which the later levels read, are
# made first on all cores. The function checks need only the sources, so
# they then run beside two layout lanes. The first has the 1.0 flow through
# global placement with the floorplan check, the reset fan-out check, the
# equivalence of the stitched netlist to the RTL and the early sign-off on
# the placed DEF, and then the derivative's early sign-off. The second has
# the ECO's function checks, and once the 1.0 floorplan, whose pins they
# take, stands, the flow and equivalence of the grade and of the derivative
# and the grade's early sign-off and function checks. The cores are split
# between the function checks and the lanes, at most 8 in all unless
# CI_CORES is given.
SIGNOFF ?= signoff
CI_CORES ?= $(shell n=$$(nproc); echo $$(( n < 8 ? n : 8 )))
CI_FUNCTION_JOBS ?= $(shell echo $$(( $(CI_CORES) > 3 ? $(CI_CORES) / 2 : 1 )))
CI_FLOW_CORES ?= $(shell echo $$(( $(CI_CORES) > 3 ? ($(CI_CORES) - $(CI_FUNCTION_JOBS)) / 2 : 1 )))
CI_GRADE_CORES ?= $(shell echo $$(( $(CI_CORES) > 3 ? $(CI_CORES) - $(CI_FUNCTION_JOBS) - $(CI_FLOW_CORES) : 1 )))
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_LOGS = build/ci

.PHONY: ci-function ci-early ci-eco-function ci-eco-early ci-grade-function ci-grade-early ci-compact-early

ci-function:
	$(SIGNOFF) run signoff/prach.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_JOBS) --out build/signoff/ci-function

ci-early: global_place
	$(SIGNOFF) run signoff/prach.toml --early $(LAYOUT)/global_place.def -j $(THREADS) --out build/signoff/ci-early

# The ECO level has its function checks on the patched copy, and its early
# sign-off on the patched netlist, since CI builds no routed layout for the
# ECO to start from.
ci-eco-function: eco-sources
	$(SIGNOFF) run signoff/prach_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-eco-function

ci-eco-early: eco-synth
	$(SIGNOFF) run signoff/prach_eco.toml --early $(ECO_NETLIST) -j $(THREADS) --out build/signoff/ci-eco-early

# The grade's function checks run at its own core clock, and its early
# sign-off on its placed DEF.
ci-grade-function: eco-sources
	$(SIGNOFF) run signoff/prach_1g1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-grade-function

ci-grade-early: grade-global_place
	$(SIGNOFF) run signoff/prach_1g1.toml --early $(GRADE)/layout/global_place.def -j $(THREADS) --out build/signoff/ci-grade-early

# The derivative has no function step of its own. Its design and bench
# checks read the same design.json, RTL, testbench and model as the ECO's,
# so the ECO's function step covers them. Its lock check, whose limits file
# differs from the ECO's, runs in its early sign-off, as in every early run.
ci-compact-early: compact-global_place
	$(SIGNOFF) run signoff/prach_compact.toml --early $(COMPACT)/layout/global_place.def -j $(THREADS) \
	  --out build/signoff/ci-compact-early

ci:
	@echo "ci: $(CI_CORES) cores of $$(nproc), $(CI_FUNCTION_JOBS) for the function checks," \
	  "$(CI_FLOW_CORES) for the 1.0 lane, $(CI_GRADE_CORES) for the lane of the later levels"
	@CI_MAKE="$(MAKE) --no-print-directory THREADS=$(CI_FLOW_CORES)" \
	  CI_SOURCES_MAKE="$(MAKE) --no-print-directory THREADS=$(CI_CORES)" \
	  CI_FUNCTION_MAKE="$(MAKE) --no-print-directory THREADS=$(CI_FUNCTION_JOBS)" \
	  CI_GRADE_MAKE="$(MAKE) --no-print-directory THREADS=$(CI_GRADE_CORES)" scripts/ci.sh $(CI_LOGS)

# sign-off
# The whole sign-off command runs on the final layout, and the project's own
# checks cover what it does not measure: the scan shift through every chain,
# the four-state reset check, the withdrawn memory in both netlists, the Vt
# share, the floorplan targets on the routed layout and the hand-off views.
FINAL_NETLIST = $(LAYOUT)/final.v

own-checks: backend
	$(MAKE) scan-flush NETLIST=$(FINAL_NETLIST)
	$(MAKE) x-check NETLIST=$(FINAL_NETLIST)
	$(MAKE) reset-fanout NETLIST=$(FINAL_NETLIST)
	$(MAKE) check-withdrawn
	$(PYTHON) scripts/cell_counts.py $(FINAL_NETLIST) --slvt-limit 28 \
	  $$(for lib in $(LIBS_SS); do echo --lib $$lib; done) > $(LAYOUT)/final_units.txt
	tail -n 4 $(LAYOUT)/final_units.txt
	$(CHECK) --placed $(LAYOUT)/final.def
	$(MAKE) check-views

# withdrawn memory
# The check first refuses a copy of the synthesized netlist with one
# instance of the withdrawn memory added, then runs on both netlists.
check-withdrawn:
	sed -e '0,/^endmodule/s//  fakeram7_2048x39 planted_withdrawn ();\nendmodule/' $(SYNTH)/prach.v > $(LAYOUT)/withdrawn_fault.v
	@if scripts/check_withdrawn.sh $(LAYOUT)/withdrawn_fault.v; then \
	  echo "check-withdrawn: a netlist with the withdrawn memory passed"; exit 1; \
	fi
	@echo "check-withdrawn: the planted instance was refused"
	scripts/check_withdrawn.sh $(SYNTH)/prach.v $(FINAL_NETLIST)

# SIGNOFF_FLAGS takes --record or --release for a closure or release run.
# The four levels are built first. Two branches then follow, each level
# followed by the project's own checks on its layout: 1.0 and the ECO in
# one, the grade and the derivative in the other. Each timer session of a
# sign-off holds about 2 GB and its main process up to 10 GB, so each
# branch gets 5 jobs and its own checks 4 threads, to keep both within
# 48 GB. The second branch prints its log when both are done.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
OWN_CHECK_THREADS ?= 4
LATER_SIGNOFF_LOG = build/signoff/later_levels.log
signoff: backend eco-backend grade-backend compact-backend
	@mkdir -p build/signoff; \
	rm -f $(LATER_SIGNOFF_LOG).failed; \
	{ $(SIGNOFF) run signoff/prach_1g1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/prach_1g1 \
	    || echo prach_1g1 > $(LATER_SIGNOFF_LOG).failed; \
	  $(MAKE) grade-own-checks THREADS=$(OWN_CHECK_THREADS) || echo grade-own-checks >> $(LATER_SIGNOFF_LOG).failed; \
	  $(SIGNOFF) run signoff/prach_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/prach_compact \
	    || echo prach_compact >> $(LATER_SIGNOFF_LOG).failed; \
	  $(MAKE) compact-own-checks THREADS=$(OWN_CHECK_THREADS) || echo compact-own-checks >> $(LATER_SIGNOFF_LOG).failed; \
	} > $(LATER_SIGNOFF_LOG) 2>&1 & \
	failed=""; \
	$(SIGNOFF) run signoff/prach.toml -D synth=$(SYNTH) -D layout=$(LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/prach || failed="$$failed prach"; \
	$(MAKE) own-checks THREADS=$(OWN_CHECK_THREADS) || failed="$$failed own-checks"; \
	$(SIGNOFF) run signoff/prach_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/prach_eco || failed="$$failed prach_eco"; \
	$(MAKE) eco-own-checks THREADS=$(OWN_CHECK_THREADS) || failed="$$failed eco-own-checks"; \
	wait; \
	echo "signoff: the grade's and the derivative's branch, from $(LATER_SIGNOFF_LOG)"; \
	cat $(LATER_SIGNOFF_LOG); \
	failed="$$failed $$(cat $(LATER_SIGNOFF_LOG).failed 2>/dev/null | tr '\n' ' ')"; \
	failed=$$(echo $$failed); \
	echo "signoff: failed: $${failed:-none}"; \
	[ -z "$$failed" ]
