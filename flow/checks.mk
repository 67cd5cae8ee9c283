.PHONY: scan-flush x-check reset-fanout

# netlist checks
# Both simulate the netlist given on the command line as NETLIST, or else
# the placed one, since the synthesized netlist has no scan chains yet. The
# cell models are made from the kit's RVT models under CHECKS_DIR. x-check
# runs on the RTL as well. A missing netlist fails.
CHECKS_DIR ?= build/checks
CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LAYOUT)/global_place.v)
CHECK_SIM = $(or $(SIM_CHECKS),$(SIM))

scan-flush:
	@test -f $(CHECK_NETLIST) || { echo "scan-flush: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	SIM="$(CHECK_SIM)" PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_flush.py $(CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/scan

X_CHECK_RTL ?= rtl
x-check:
	SIM="$(CHECK_SIM)" PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/x_check.py --rtl $(X_CHECK_RTL) --work $(CHECKS_DIR)/x_rtl
	@test -f $(CHECK_NETLIST) || { echo "x-check: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	SIM="$(CHECK_SIM)" PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/x_check.py $(CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/x_netlist

# every asynchronous reset assertion must stop at the next synchronizer
# stage or at an output port, so that no register input sees it between
# two edges
reset-fanout:
	@test -f $(CHECK_NETLIST) || { echo "reset-fanout: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/reset_fanout.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset

# hand-off views against the layout
# Each check first refuses a damaged copy of its view and must name the
# damage, then runs on the view itself. All run, and the target fails after
# them if any did. The layout and the views are LAYOUT and VIEWS, so that
# an engineering change's own are checked in the same way. A damaged model
# is timed at every corner, with the other corners' models unchanged, and
# the check of the models then takes the flat timing that it kept.
VIEWS_CHECK = $(VIEWS)_check
VIEW_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MEMORIES=$(MEMORIES)
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --def $(LAYOUT)/final.def --cell-lef $(CELL_LEFS) \
  --overlap-lef $(VIEWS)/prach_overlap.lef
CHECK_SDC = $(VIEW_CHECK_ENV) $(PYTHON) scripts/check_sdc.py --netlist $(VIEWS)/prach.v \
  --shift $(VIEWS)/prach_shift.sdc --work $(VIEWS_CHECK)
CHECK_SPEF = $(VIEW_CHECK_ENV) $(PYTHON) scripts/check_spef.py --netlist $(VIEWS)/prach.v --work $(VIEWS_CHECK)
CHECK_MODEL = $(VIEW_CHECK_ENV) $(PYTHON) scripts/check_model.py --views $(VIEWS) --work $(VIEWS_CHECK) --jobs $(THREADS) \
  --keep-flat
CHECK_MODEL_PIN = hready
CHECK_SHIFT_PIN = scan_in[0]
CHECK_MACROS = $(PYTHON) scripts/check_macros.py --def $(LAYOUT)/final.def --lef $(CELL_LEFS)
CHECK_MACROS_MOVED = um, layout at (
CHECK_GDS_SIGNOFF ?= signoff/prach.toml
CHECK_GDS = $(PYTHON) scripts/check_gds.py --signoff $(CHECK_GDS_SIGNOFF) --layout $(LAYOUT)

# name, command on the damaged copy, line that the refusal must hold
define refused
	@if $(2) > $(VIEWS_CHECK)/$(1).log 2>&1; then \
	  cat $(VIEWS_CHECK)/$(1).log; echo "check-views: the $(1) copy passed"; exit 1; \
	fi
	@grep -F "$(3)" $(VIEWS_CHECK)/$(1).log || \
	  { cat $(VIEWS_CHECK)/$(1).log; echo "check-views: the $(1) copy failed for another reason"; exit 1; }
endef

.PHONY: check-views
check-views: views
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	$(CHECK_ABSTRACT) --lef $(VIEWS)/prach.lef --damage move --output $(VIEWS_CHECK)/prach_moved.lef
	$(call refused,moved_pin,$(CHECK_ABSTRACT) --lef $(VIEWS_CHECK)/prach_moved.lef,FAIL abstract: pin)
	$(CHECK_ABSTRACT) --lef $(VIEWS)/prach.lef --damage rename --output $(VIEWS_CHECK)/prach_renamed.lef
	$(call refused,renamed_pin,$(CHECK_ABSTRACT) --lef $(VIEWS_CHECK)/prach_renamed.lef,is not in the layout)
	$(CHECK_ABSTRACT) --lef $(VIEWS)/prach.lef --damage obs --output $(VIEWS_CHECK)/prach_obs_shrunk.lef
	$(call refused,shrunk_obs,$(CHECK_ABSTRACT) --lef $(VIEWS_CHECK)/prach_obs_shrunk.lef,FAIL abstract: layer M2:)
	$(CHECK_ABSTRACT) --lef $(VIEWS)/prach.lef --damage corner --output $(VIEWS_CHECK)/prach_corner_blocked.lef
	$(call refused,blocked_corner,$(CHECK_ABSTRACT) --lef $(VIEWS_CHECK)/prach_corner_blocked.lef,FAIL abstract: layer M7: OBS over the keep-out)
	$(CHECK_SDC) --func $(VIEWS)/prach_func.sdc --damage $(VIEWS_CHECK)/prach_func_renamed.sdc
	$(call refused,renamed_port,$(CHECK_SDC) --func $(VIEWS_CHECK)/prach_func_renamed.sdc,not found)
	$(CHECK_SPEF) --spef ss=$(VIEWS)/prach_ss.spef --damage $(VIEWS_CHECK)/prach_ss_cut.spef
	$(call refused,removed_net,$(CHECK_SPEF) --spef ss=$(VIEWS_CHECK)/prach_ss_cut.spef,FAIL spef ss: not annotated)
	$(CHECK_MODEL) --mode func --sdc $(FUNC_SDC) --pin $(CHECK_MODEL_PIN) --damage $(VIEWS_CHECK)/scaled_model/prach_ss.lib
	$(call refused,scaled_arc,$(CHECK_MODEL) --mode func --sdc $(FUNC_SDC) --models $(VIEWS_CHECK)/scaled_model,FAIL model: ss: $(CHECK_MODEL_PIN) setup)
	$(CHECK_MODEL) --mode shift --sdc $(SHIFT_SDC) --pin '$(CHECK_SHIFT_PIN)' --offset 10 --damage $(VIEWS_CHECK)/raised_model/prach_shift_ss.lib
	$(call refused,raised_shift_arc,$(CHECK_MODEL) --mode shift --sdc $(SHIFT_SDC) --models $(VIEWS_CHECK)/raised_model,FAIL model: ss: $(CHECK_SHIFT_PIN) setup)
	$(CHECK_MACROS) --table $(VIEWS)/prach_macros.txt --damage move --output $(VIEWS_CHECK)/prach_macros_moved.txt
	$(call refused,moved_macro,$(CHECK_MACROS) --table $(VIEWS_CHECK)/prach_macros_moved.txt,$(CHECK_MACROS_MOVED))
	$(CHECK_MACROS) --table $(VIEWS)/prach_macros.txt --damage remove --output $(VIEWS_CHECK)/prach_macros_cut.txt
	$(call refused,removed_macro,$(CHECK_MACROS) --table $(VIEWS_CHECK)/prach_macros_cut.txt,of the layout is not in the table)
	$(CHECK_GDS) --gds $(VIEWS)/prach.gds --damage $(VIEWS_CHECK)/prach_moved.gds
	$(call refused,moved_shape,$(CHECK_GDS) --gds $(VIEWS_CHECK)/prach_moved.gds,only in the view)
	@echo "check-views: every damaged copy was refused"
	@failed=""; \
	$(CHECK_ABSTRACT) --lef $(VIEWS)/prach.lef || failed="$$failed abstract"; \
	$(CHECK_SDC) --func $(VIEWS)/prach_func.sdc || failed="$$failed sdc"; \
	$(CHECK_SPEF) --spef $(foreach corner,ss tt ff,$(corner)=$(VIEWS)/prach_$(corner).spef) || failed="$$failed spef"; \
	for mode in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	  sdc=$${mode#*:}; mode=$${mode%%:*}; \
	  $(CHECK_MODEL) --mode $$mode --sdc $$sdc > $(VIEWS_CHECK)/model_$$mode.txt; status=$$?; cat $(VIEWS_CHECK)/model_$$mode.txt; \
	  [ $$status -eq 0 ] || failed="$$failed model_$$mode"; \
	done; \
	$(CHECK_MACROS) --table $(VIEWS)/prach_macros.txt || failed="$$failed macros"; \
	$(CHECK_GDS) --gds $(VIEWS)/prach.gds || failed="$$failed gds"; \
	count=$$(echo $$failed | wc -w); \
	echo "check-views: $$((7 - count)) passed, $$count failed$${failed:+ (}$$(echo $$failed | tr ' ' ,)$${failed:+)}"; \
	[ $$count -eq 0 ]

# energy buffer paths
# The read path of each rebanked buffer, its read-add-write path and the
# hold into its banks, timed on the final netlist with the parasitics that
# the whole sign-off extracted, for the run record.
ENERGY_PARASITICS ?= build/signoff/prach/parasitics
.PHONY: energy-paths
energy-paths:
	@mkdir -p $(CHECKS_DIR)
	@for corner in SS FF; do \
	  test -f $(ENERGY_PARASITICS)/$$corner.spef || { echo "energy-paths: FAIL, $(ENERGY_PARASITICS)/$$corner.spef is missing"; exit 1; }; \
	  ENERGY_NETLIST=$(FINAL_NETLIST) ENERGY_SPEF=$(ENERGY_PARASITICS)/$$corner.spef ENERGY_CORNER=$$corner \
	    ENERGY_REPORT=$(CHECKS_DIR)/energy_paths_$$corner.rpt sta -no_splash -exit scripts/energy_paths.tcl \
	    > $(CHECKS_DIR)/energy_paths_$$corner.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/energy_paths_$$corner.log; exit 1; }; \
	  grep -E "^(Startpoint|Endpoint|Path Type)|slack" $(CHECKS_DIR)/energy_paths_$$corner.rpt; \
	done

# budgets of the 1.1 GHz grade
# The routed netlists of both levels are timed at SS on the parasitics of
# the last whole sign-off, at the release's core period and at the
# grade's, and hold at FF with the grade's failing cones in SLVT. The
# cells on failing paths are then counted by unit. A missing SPEF, and a
# netlist whose lane product registers have their D pins cut, must be
# refused first.
GRADE := build/grade
GRADE_SIGNOFF ?= build/signoff
GRADE_PERIOD = 909
GRADE_UNCERTAINTY = 27.3
GRADE_THREADS ?= 4
GRADE_LEVELS = prach:$(LAYOUT) prach_eco:$(ECO_LAYOUT)
GRADE_CUT = sed -e '/\.u_lane\.product_[^ ]*\$$_DFF_P_ /{n;n;s/\.D([^)]*)/.D()/}'
grade_run = GRADE_NETLIST=$(1) GRADE_SPEF=$(2) GRADE_CORNER=$(3) GRADE_PERIOD=$(4) GRADE_UNCERTAINTY=$(5) \
  GRADE_OUT=$(6) GRADE_SWAP=$(7) sta -threads $(GRADE_THREADS) -no_splash -exit scripts/grade_budget.tcl > $(6).log 2>&1 \
  || { tail -n 5 $(6).log; echo "grade-budget: failed, log in $(6).log"; exit 1; }
.PHONY: grade-budget
grade-budget: setup
	@rm -rf $(GRADE) && mkdir -p $(GRADE)
	@if ( $(call grade_run,$(LAYOUT)/final.v,$(GRADE)/missing.spef,SS,$(GRADE_PERIOD),$(GRADE_UNCERTAINTY),$(GRADE)/refused,) ) \
	    > /dev/null; then \
	  echo "grade-budget: a missing SPEF was not refused"; exit 1; \
	fi
	@grep -F "cannot read $(GRADE)/missing.spef" $(GRADE)/refused.log
	@echo "grade-budget: the missing SPEF was refused"
	@$(GRADE_CUT) $(LAYOUT)/final.v > $(GRADE)/cut.v
	@if ( $(call grade_run,$(GRADE)/cut.v,$(GRADE_SIGNOFF)/prach/parasitics/SS.spef,SS,$(GRADE_PERIOD),$(GRADE_UNCERTAINTY),$(GRADE)/cut,) ) \
	    > /dev/null; then \
	  echo "grade-budget: a netlist without lane products was not refused"; exit 1; \
	fi
	@grep -F "no path for lane multiplier" $(GRADE)/cut.log
	@echo "grade-budget: the netlist with the lane products cut was refused"
	@for level in $(GRADE_LEVELS); do \
	  name=$${level%%:*}; layout=$${level#*:}; parasitics=$(GRADE_SIGNOFF)/$$name/parasitics; out=$(GRADE)/$$name; \
	  cone=$$out/ss_$(GRADE_PERIOD)/failing_cells.txt; \
	  mkdir -p $$out; \
	  $(call grade_run,$$layout/final.v,$$parasitics/SS.spef,SS,1000,30,$$out/ss_1000,); \
	  $(call grade_run,$$layout/final.v,$$parasitics/SS.spef,SS,$(GRADE_PERIOD),$(GRADE_UNCERTAINTY),$$out/ss_$(GRADE_PERIOD),); \
	  $(call grade_run,$$layout/final.v,$$parasitics/FF.spef,FF,$(GRADE_PERIOD),$(GRADE_UNCERTAINTY),$$out/ff_$(GRADE_PERIOD),$$cone); \
	  $(PYTHON) scripts/cell_counts.py $$layout/final.v --depth 3 --instances $$cone \
	    $$(for lib in $(LIBS_SS); do echo --lib $$lib; done) > $$out/failing_units.txt || exit 1; \
	  cat $$out/ss_1000/summary.txt $$out/ss_$(GRADE_PERIOD)/summary.txt $$out/ff_$(GRADE_PERIOD)/summary.txt \
	    $$out/failing_units.txt; \
	done

# the testbench of both levels at core_clk periods from 0.9 to 1.0 ns
# Each level and period gets a scratch design description and configuration
# under build/periods, which differ from the level's own in the core_clk
# period alone, and its own sign-off folder.
BENCH_PERIODS ?= 0.9 0.909 0.95 1.0
.PHONY: bench-periods
bench-periods: eco-sources
	$(PYTHON) scripts/bench_periods.py --periods $(BENCH_PERIODS) --jobs $(THREADS)
