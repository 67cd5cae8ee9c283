RTL_FILES = $(sort $(wildcard rtl/*.sv))
CELL_LIBS_SS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
LIBS_SS = $(CELL_LIBS_SS) $$(sed -n 's/^MEMORY_LIBS_SS = //p' $(MEMORIES:.tcl=.mk))

# synthesis
# the script reads PLATFORM_DIR, MEMORIES and NETLIST from the environment
# and writes the netlist, its stages and reports beside NETLIST. A netlist
# that holds the withdrawn memory, or more SLVT cells than the limit, fails
# the step. The cell counts by unit go to units.txt.
SYNTH_THREADS = $(THREADS)
SYNTH_SDC = $(FUNC_SDC)
SYNTH_SLVT_LIMIT = 28
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) constraints/prach_common.sdc \
  scripts/check_withdrawn.sh scripts/cell_counts.py
# the ECO synthesizes its patched copy with the same script, as
# $(call synth_command,RTL FILES,NETLIST)
synth_command = THREADS=$(SYNTH_THREADS) SDC=$(SYNTH_SDC) RTL_FILES="$(1)" NETLIST=$(2) gatesyn tools/synth.tcl && \
  scripts/check_withdrawn.sh $(2) && \
  python3 scripts/cell_counts.py $(2) --slvt-limit $(SYNTH_SLVT_LIMIT) \
    $$(for lib in $(LIBS_SS); do echo --lib $$lib; done) > $(dir $(2))units.txt
SYNTH_COMMAND = $(call synth_command,$(RTL_FILES),$(NETLIST))

# place and route
# a layout script runs as $(PNR) SCRIPT.tcl.
PNR_THREADS = $(THREADS)
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# simulation
# a testbench compiles and runs as $(SIM) -f FILES.f --top tb --seed N.
SIM = poppy sim
SIM_CHECKS = $(SIM) --threads 4

# equivalence
# the netlist of the last stage is proved against the RTL. eqcheck refuses
# inputs in its working folder and paths through a link, so it runs in the
# real folder behind build/eqcheck, with its inputs one folder below. Only
# exit 0 passes.
EQCHECK_THREADS = $(THREADS)
EQCHECK_BUDGET_S = 3600
EQCHECK_NETLIST = $(LAYOUT)/global_place.v
EQCHECK_DIR = build/eqcheck

EQCHECK_RTL = $(RTL_FILES)
EQCHECK_STAGES = $(dir $(NETLIST))stages

.PHONY: equivalence equivalence-run eco-equivalence
equivalence: global_place
	@$(MAKE) --no-print-directory equivalence-run

# the ECO's routed netlist against the patched RTL, with the hints of the
# patched synthesis. The 1.0 routed netlist, which lacks the change, must
# be refused first.
ECO_EQUIVALENCE = $(MAKE) --no-print-directory equivalence-run EQCHECK_RTL="$(ECO_RTL_FILES)" \
  EQCHECK_STAGES=$(ECO_SYNTH)/stages
eco-equivalence: eco-layout
	@if $(ECO_EQUIVALENCE) EQCHECK_NETLIST=$(LAYOUT)/final.v EQCHECK_DIR=$(ECO)/eqcheck_unchanged \
	    > $(ECO)/eqcheck_unchanged.log 2>&1; then \
	  cat $(ECO)/eqcheck_unchanged.log; echo "eco-equivalence: the 1.0 netlist passed against the patched RTL"; exit 1; \
	fi
	@grep "eqcheck: verdict: NOT-EQUIVALENT" $(ECO)/eqcheck_unchanged.log; \
	echo "eco-equivalence: the 1.0 netlist was refused against the patched RTL"
	@$(ECO_EQUIVALENCE) EQCHECK_NETLIST=$(ECO_LAYOUT)/final.v EQCHECK_DIR=$(ECO)/eqcheck

equivalence-run:
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/reference $(EQCHECK_DIR)/netlist
	@echo "eqcheck: reference from the RTL, log in $(EQCHECK_DIR)/reference.log"
	@libs="$(LIBS_SS)"; \
	gatesyn ref --top prach --threads $(EQCHECK_THREADS) $$(printf -- '--lib %s ' $$libs) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/reference/findings.txt \
	  -o $(EQCHECK_DIR)/reference/prach.v $(EQCHECK_RTL) > $(EQCHECK_DIR)/reference.log 2>&1 && \
	sed -e "s|@LIBS@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	@python3 scripts/netlist_without_port.py --top prach --port scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/netlist/prach.v
	@cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/stages
	@echo "eqcheck: $(EQCHECK_NETLIST) against the RTL, log in $(EQCHECK_DIR)/run.log"
	@cd $$(realpath $(EQCHECK_DIR)) && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict" run.log | tail -n 1 | sed 's/^.*Verdict/eqcheck: verdict/'; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
