# project checks that the sign-off command does not make
# CHECK_DESIGN is the database or netlist under test. It names the placed database until the routed one exists.
CHECK_DESIGN ?= $(BUILD)/3_3_detail_place.odb
CHECK_WORK ?= $(BUILD)/checks
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
SPARE_PLACED ?= $(BUILD)/2_6_spares.odb

.PHONY: own-checks check-bist-netlist check-scan-shift check-four-state check-slvt check-collar check-spares

# every check runs, and the target fails if any of them failed
own-checks:
	$(MAKE) -k check-four-state check-slvt check-collar check-scan-shift check-bist-netlist check-spares bench-edge-units

check-bist-netlist:
	mkdir -p $(CHECK_WORK)
	python3 tools/bist_netlist_sim.py $(CHECK_DESIGN) --work $(CHECK_WORK)/bist_netlist 2>&1 | \
	  tee $(CHECK_WORK)/bist_netlist.log

check-scan-shift:
	mkdir -p $(CHECK_WORK)
	python3 tools/scan_shift_sim.py $(CHECK_DESIGN) --chains $(CHECK_CHAINS) --work $(CHECK_WORK)/scan_shift 2>&1 | \
	  tee $(CHECK_WORK)/scan_shift.log

check-spares:
	mkdir -p $(CHECK_WORK)
	python3 tools/spare_report.py $(CHECK_DESIGN) --placed $(SPARE_PLACED) --work $(CHECK_WORK)/spare_report 2>&1 | \
	  tee $(CHECK_WORK)/spare_report.log

check-four-state:
	mkdir -p $(CHECK_WORK)
	python3 tools/four_state_sim.py --work $(CHECK_WORK)/four_state 2>&1 | tee $(CHECK_WORK)/four_state.log

check-slvt:
	mkdir -p $(CHECK_WORK)
	python3 tools/slvt_share.py $(CHECK_DESIGN) --work $(CHECK_WORK)/slvt_share 2>&1 | tee $(CHECK_WORK)/slvt_share.log

check-collar:
	mkdir -p $(CHECK_WORK)
	python3 tools/collar_levels.py $(CHECK_DESIGN) --work $(CHECK_WORK)/collar_levels 2>&1 | \
	  tee $(CHECK_WORK)/collar_levels.log

# clock and hold-cell trace
# clock arrivals by branch at SS, TT and FF in func mode, and each hold cell's worst path in
# every mode at FF and in func mode at TT and SS, on the sign-off run's database and its
# extracted parasitics, whose net names are those of that database.
# Where the sign-off run holds its own copy of a library (the register libraries, whose clock
# gates then pass the clock with the enable held), the copy is read.
TRACE_DESIGN ?= $(SIGNOFF_OUT)/layout/final.odb
TRACE_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
TRACE_WORK ?= $(BUILD)/clock_trace
TRACE_RUNS := func_SS func_TT func_FF bist_FF shift_FF
trace_role_SS := slow
trace_role_TT := typical
trace_role_FF := fast

.PHONY: clock-trace $(addprefix clock-trace-,$(TRACE_RUNS))
clock-trace: $(addprefix clock-trace-,$(TRACE_RUNS))
	HOLD_DB=$(TRACE_DESIGN) HOLD_LIST=$(TRACE_WORK)/kinds.tsv \
	  openroad -no_init -exit -threads 1 tools/hold_cells.tcl 2>&1 | tee $(TRACE_WORK)/kinds.log
	python3 tools/clock_trace_report.py $(TRACE_WORK) --kinds $(TRACE_WORK)/kinds.tsv | tee $(TRACE_WORK)/report.txt

$(addprefix clock-trace-,$(TRACE_RUNS)): clock-trace-%:
	mkdir -p $(TRACE_WORK)/$*
	TRACE_DB=$(TRACE_DESIGN) TRACE_SPEF=$(TRACE_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef \
	  TRACE_LIBS="$(foreach library,$(subst _SS_,_$(lastword $(subst _, ,$*))_,$(LIB_FILES)),$(or \
	    $(wildcard $(SIGNOFF_OUT)/liberty$(library)),$(library)))" \
	  TRACE_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	  TRACE_ROLE=$(trace_role_$(lastword $(subst _, ,$*))) TRACE_OUT=$(TRACE_WORK)/$* \
	  openroad -no_init -exit -threads 2 tools/clock_trace.tcl > $(TRACE_WORK)/$*/trace.log 2>&1
	grep "hold cells traced" $(TRACE_WORK)/$*/trace.log

# hold slack moved by the routed repair's reroute
# the routed repair stage writes each endpoint's fast corner hold slack before its reroute, and
# the same endpoints are timed again on its database and extraction
HOLD_BEFORE ?= $(REPORTS_DIR)/hold_before_reroute.tsv
HOLD_AFTER_DESIGN ?= $(BUILD)/6_1_eco.odb

.PHONY: hold-reroute
hold-reroute:
	mkdir -p $(CHECK_WORK)
	HOLD_DB=$(HOLD_AFTER_DESIGN) HOLD_OUT=$(CHECK_WORK)/hold_after_reroute.tsv \
	  openroad -no_init -exit -threads 4 tools/hold_reroute.tcl 2>&1 | tee $(CHECK_WORK)/hold_after_reroute.log
	python3 tools/hold_reroute.py $(HOLD_BEFORE) $(CHECK_WORK)/hold_after_reroute.tsv | \
	  tee $(CHECK_WORK)/hold_reroute.txt
