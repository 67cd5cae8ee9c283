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

x-check:
	SIM="$(CHECK_SIM)" PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/x_check.py --work $(CHECKS_DIR)/x_rtl
	@test -f $(CHECK_NETLIST) || { echo "x-check: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	SIM="$(CHECK_SIM)" PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/x_check.py $(CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/x_netlist

# every asynchronous reset assertion must stop at the next synchronizer
# stage or at an output port, so that no register input sees it between
# two edges
reset-fanout:
	@test -f $(CHECK_NETLIST) || { echo "reset-fanout: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/reset_fanout.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset
