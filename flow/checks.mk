# project checks that the sign-off command does not make
# CHECK_DESIGN is the database or netlist under test. It names the placed database until the routed one exists.
CHECK_DESIGN ?= $(BUILD)/3_3_detail_place.odb
CHECK_WORK ?= $(BUILD)/checks
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt

.PHONY: own-checks check-bist-netlist check-scan-shift check-four-state check-slvt check-collar

# every check runs, and the target fails if any of them failed
own-checks:
	$(MAKE) -k check-four-state check-slvt check-collar check-scan-shift check-bist-netlist

check-bist-netlist:
	mkdir -p $(CHECK_WORK)
	python3 tools/bist_netlist_sim.py $(CHECK_DESIGN) --work $(CHECK_WORK)/bist_netlist 2>&1 | \
	  tee $(CHECK_WORK)/bist_netlist.log

check-scan-shift:
	mkdir -p $(CHECK_WORK)
	python3 tools/scan_shift_sim.py $(CHECK_DESIGN) --chains $(CHECK_CHAINS) --work $(CHECK_WORK)/scan_shift 2>&1 | \
	  tee $(CHECK_WORK)/scan_shift.log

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
