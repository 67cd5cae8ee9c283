# speed grade 1.1 GHz (level prach_1g1)
# The release 1.1 sources that eco-sources builds are implemented afresh in
# build/grade by the stages of release 1.0, run with the grade's
# constraints, the pins of the 1.0 floorplan and the grade's SLVT plan.
# grade-TARGET runs TARGET of this Makefile with those settings, for
# example grade-finish, grade-views or grade-check-floorplan.
GRADE := build/grade
GRADE_PERIOD_NS = 0.909
GRADE_SDC = constraints/prach_1g1_func.sdc
GRADE_SHIFT_SDC = constraints/prach_1g1_shift.sdc
GRADE_VT_PLAN = flow/vt_plan.tcl
GRADE_PORT_BUFFER_UM = 20
GRADE_SETTINGS = SYNTH=$(GRADE)/synth LAYOUT=$(GRADE)/layout STAMPS=$(GRADE)/stamps VIEWS=$(GRADE)/views \
  CHECKS_DIR=$(GRADE)/checks EQCHECK_DIR=$(GRADE)/eqcheck X_CHECK_RTL=$(ECO_SOURCES)/rtl \
  RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
  PIN_DEF=$(LAYOUT)/floorplan.def VT_PLAN=$(GRADE_VT_PLAN) PORT_BUFFER_UM=$(GRADE_PORT_BUFFER_UM) VIEW_LEVELS= \
  CHECK_GDS_SIGNOFF=signoff/prach_1g1.toml PICTURE_RUNS=runs/prach_1g1_floorplan.png
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

grade-%: eco-sources floorplan
	@$(GRADE_MAKE) $*
