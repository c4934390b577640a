SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# the placer and router split their work by thread, so a stage repeats exactly only at the
# same count: 6 up to global route, and ROUTE_CORES for detailed routing and the repair after it.
NUM_CORES ?= 6
BUILD ?= build/tessellator_backend

include flow/config.mk

# scan and placed timing scripts, replaceable while they are being brought up
SCAN_REPLACE_TCL ?= flow/scripts/scan_replace.tcl
SCAN_STITCH_TCL ?= flow/scripts/scan_stitch.tcl
TIMING_PLACED_TCL ?= flow/scripts/timing_placed.tcl

# slow corner views for the stages
LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(ADDITIONAL_LIBS)
export LIB_FILES PLATFORM_DIR NUM_CORES FLOW_HOME
export REPORTS_DIR = $(BUILD)/reports
export SCAN_CHAIN_LIST = $(BUILD)/scan_chains.txt
export TIMING_REPORT_DIR = $(BUILD)/reports/timing

# the platform's list is replaced on the command line, where it is not overwritten. DFFHQx4
# has no scan twin, and the RVT and SLVT cells are kept out of synthesis.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/base

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
COMMON := flow/scripts/common.tcl

.PHONY: synth floorplan place flow-ci clean FORCE
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_4_pdn.odb
flow-ci: $(BUILD)/3_3_detail_place.odb
place: $(BUILD)/3_3_detail_place.odb $(BUILD)/timing_placed.log $(BUILD)/placed.png
clean:
	rm -rf $(BUILD)

# content stamps
# a stamp holds a digest of its stage's inputs, the previous stage's stamp among them, and
# is rewritten only when that digest changes. Stages therefore rerun on changed content,
# never on file dates alone. The inputs are named relative to the checkout, so that a
# checkout in another folder keeps its stamps.
define stamp
$(BUILD)/$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(patsubst $(CURDIR)/%,%,$(2)) $(3)'; cat /dev/null $(2); } | md5sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(ASAP7_USE_VT) $(SYNTH_HIERARCHICAL) $(SYNTH_ARGS) $(ADDER_MAP_FILE)
$(eval $(call stamp,1_synth,$(VERILOG_FILES) $(SDC_FILE) flow/config.mk,$(SYNTH_SETTINGS)))
$(eval $(call stamp,2_1_floorplan,$(BUILD)/1_synth.stamp flow/scripts/floorplan.tcl $(COMMON) $(SDC_FILE)))
$(eval $(call stamp,2_2_pins,$(BUILD)/2_1_floorplan.stamp flow/scripts/pins.tcl $(COMMON)))
$(eval $(call stamp,2_3_tapcell,$(BUILD)/2_2_pins.stamp flow/scripts/tapcell.tcl $(COMMON)))
$(eval $(call stamp,2_4_pdn,$(BUILD)/2_3_tapcell.stamp flow/scripts/pdn.tcl $(COMMON)))
$(eval $(call stamp,2_5_scan_replace,$(BUILD)/2_4_pdn.stamp $(SCAN_REPLACE_TCL) $(wildcard flow/scripts/scan_*.tcl)))
$(eval $(call stamp,2_6_spares,$(BUILD)/2_5_scan_replace.stamp flow/scripts/spares.tcl flow/scripts/spare_plan.py $(COMMON)))
$(eval $(call stamp,3_1_global_place,$(BUILD)/2_6_spares.stamp flow/scripts/global_place.tcl $(COMMON) $(SDC_FILE)))
$(eval $(call stamp,3_2_scan_stitch,$(BUILD)/3_1_global_place.stamp $(SCAN_STITCH_TCL) $(wildcard flow/scripts/scan_*.tcl)))
$(eval $(call stamp,3_3_detail_place,$(BUILD)/3_2_scan_stitch.stamp flow/scripts/detail_place.tcl flow/scripts/margins.tcl $(COMMON) $(SDC_FILE)))
$(eval $(call stamp,timing_placed,$(BUILD)/3_3_detail_place.stamp $(TIMING_PLACED_TCL) $(wildcard constraints/*.sdc)))
$(eval $(call stamp,placed_image,$(BUILD)/3_3_detail_place.stamp flow/scripts/placed_image.tcl))

# synthesis
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.stamp
	$(if $(VERILOG_FILES),,$(error no RTL in rtl/))
	rm -rf $(BUILD)/orfs
	mkdir -p $(BUILD)/logs
	# serial: under a parallel make, two of the flow's Yosys steps write one memory dump
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth 2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Tcl stages
# each stage reads the previous database and writes its own. The previous database is an
# order-only prerequisite, since its stamp already stands for its content.
define stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp | $(BUILD)/$(2).odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	INPUT_DB=$(BUILD)/$(2).odb OUTPUT_DB=$$@ $$(OPENROAD) $(3) 2>&1 | tee $(BUILD)/logs/$(1).log
	test -f $$@
endef

$(eval $(call stage,2_1_floorplan,1_synth,flow/scripts/floorplan.tcl))
$(eval $(call stage,2_2_pins,2_1_floorplan,flow/scripts/pins.tcl))
$(eval $(call stage,2_3_tapcell,2_2_pins,flow/scripts/tapcell.tcl))
$(eval $(call stage,2_4_pdn,2_3_tapcell,flow/scripts/pdn.tcl))
$(eval $(call stage,2_5_scan_replace,2_4_pdn,$(SCAN_REPLACE_TCL)))
$(eval $(call stage,2_6_spares,2_5_scan_replace,flow/scripts/spares.tcl))
$(eval $(call stage,3_1_global_place,2_6_spares,flow/scripts/global_place.tcl))
$(eval $(call stage,3_2_scan_stitch,3_1_global_place,$(SCAN_STITCH_TCL)))
$(eval $(call stage,3_3_detail_place,3_2_scan_stitch,flow/scripts/detail_place.tcl))

# placed timing and picture
$(BUILD)/timing_placed.log: $(BUILD)/timing_placed.stamp | $(BUILD)/3_3_detail_place.odb
	rm -f $@
	INPUT_DB=$(BUILD)/3_3_detail_place.odb $(OPENROAD) $(TIMING_PLACED_TCL) 2>&1 | tee $@.next
	mv $@.next $@

$(BUILD)/placed.png: $(BUILD)/placed_image.stamp | $(BUILD)/3_3_detail_place.odb
	INPUT_DB=$(BUILD)/3_3_detail_place.odb IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/scripts/placed_image.tcl 2>&1 | tee $(BUILD)/logs/placed_image.log
	test $$(stat -c %s $@) -le 204800

# continuous integration
# The function checks and the flow through detailed placement run side by side. Each step
# writes its verdict to the summary, and the target fails if any step failed.
CI := build/ci
SIGNOFF_CONFIG := signoff/tessellator_backend.toml

.PHONY: ci ci-function ci-layout
ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	$(MAKE) -k -j 2 ci-function ci-layout || true
	cat $(CI)/*.verdict
	@passed=$$(cat $(CI)/*.verdict | grep -c ' passed$$' || true); \
	  failed=$$(cat $(CI)/*.verdict | grep -c ' failed$$' || true); \
	  test $$(cat $(CI)/*.verdict | wc -l) -eq 6 || failed=$$((failed + 1)); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

ci-function:
	if signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out $(CI)/function; \
	  then echo "signoff function passed" > $(CI)/function.verdict; \
	  else echo "signoff function failed" > $(CI)/function.verdict; fi
	if $(MAKE) bench-edge-units BENCH_UNITS_WORK=$(CI); \
	  then echo "bench with 1 and 3 edge setup units passed" > $(CI)/edge_units.verdict; \
	  else echo "bench with 1 and 3 edge setup units failed" > $(CI)/edge_units.verdict; fi
	if python3 tools/four_state_sim.py --work $(CI)/four_state; \
	  then echo "four-state simulation passed" > $(CI)/four_state.verdict; \
	  else echo "four-state simulation failed" > $(CI)/four_state.verdict; fi

ci-layout:
	if $(MAKE) flow-ci BUILD=$(CI)/flow NUM_CORES=8; \
	  then echo "flow through detailed placement passed" > $(CI)/flow.verdict; \
	  else echo "flow through detailed placement failed" > $(CI)/flow.verdict; fi
	if signoff run $(SIGNOFF_CONFIG) -j 8 --early $(CI)/flow/3_3_detail_place.odb --out $(CI)/early; \
	  then echo "signoff early passed" > $(CI)/early.verdict; \
	  else echo "signoff early failed" > $(CI)/early.verdict; fi
	if python3 tools/check_floorplan.py --placed $(CI)/flow/3_3_detail_place.odb \
	  --floorplan $(CI)/flow/2_1_floorplan.odb --settings flow/config.mk flow/scripts/*.tcl; \
	  then echo "floorplan and scan targets passed" > $(CI)/floorplan.verdict; \
	  else echo "floorplan and scan targets failed" > $(CI)/floorplan.verdict; fi

# later stages and the project's own checks
-include flow/backend.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/picture.mk
include flow/bench.mk
include flow/eco.mk
