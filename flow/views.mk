# hand-off views
# they are written from the last stage's database and stream, which a later stage can name here.
FINAL_DB ?= $(BUILD)/$(FINAL_STAGE).odb
FINAL_GDS ?= $(BUILD)/$(FINAL_STAGE).gds
VIEWS := $(BUILD)/views
VIEW_SCRIPT := flow/scripts/write_views.tcl
VIEW_SOURCES := $(VIEW_SCRIPT) flow/scripts/corners.tcl $(COMMON)
export SLOW_SPEF = $(VIEWS)/$(DESIGN_NAME)_slow.spef
export FAST_SPEF = $(VIEWS)/$(DESIGN_NAME)_fast.spef

# the constraints are written for each mode and corner, since the reference register of the
# port budgets and the macro derates differ between the corners.
VIEW_MODES := func bist shift
view_suffix_slow := ss
view_suffix_fast := ff

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_NAME), \
  .gds .lef .v .pins.csv .spares.csv _slow.spef _fast.spef _ss.lib _ff.lib \
  $(foreach mode,$(VIEW_MODES),_$(mode)_ss.sdc _$(mode)_ff.sdc))

.PHONY: views
views: $(VIEW_FILES)

# content stamps
# the final database is read once for its digest, and every view's stamp holds that digest.
$(eval $(call stamp,view_database,$(FINAL_DB)))
$(eval $(call stamp,view_gds,$(FINAL_GDS)))
$(eval $(call stamp,view_lef,$(BUILD)/view_database.stamp $(VIEW_SOURCES)))
$(eval $(call stamp,view_netlist,$(BUILD)/view_database.stamp $(VIEW_SOURCES)))
$(foreach corner,slow fast,$(eval $(call stamp,view_$(corner)_spef,$(BUILD)/view_database.stamp \
  $(VIEW_SOURCES) $(PLATFORM_DIR)/rcx_patterns.rules)))
$(eval $(call stamp,view_slow_lib,$(BUILD)/view_slow_spef.stamp $(VIEW_SOURCES) $(SDC_FILE),$(LIB_FILES)))
$(eval $(call stamp,view_fast_lib,$(BUILD)/view_fast_spef.stamp $(VIEW_SOURCES) $(SDC_FILE),$(FAST_LIB_FILES)))
$(foreach mode,$(VIEW_MODES),$(eval $(call stamp,view_$(mode)_slow_sdc,$(BUILD)/view_slow_spef.stamp \
  $(VIEW_SOURCES) constraints/$(mode).sdc,$(LIB_FILES))))
$(foreach mode,$(VIEW_MODES),$(eval $(call stamp,view_$(mode)_fast_sdc,$(BUILD)/view_fast_spef.stamp \
  $(VIEW_SOURCES) constraints/$(mode).sdc,$(FAST_LIB_FILES))))
$(eval $(call stamp,view_pins,$(BUILD)/view_database.stamp flow/scripts/pins_view.tcl))
$(eval $(call stamp,view_spares,$(BUILD)/view_database.stamp flow/scripts/spares_view.tcl))

# routed stream
$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD)/view_gds.stamp
	mkdir -p $(@D)
	cp $(FINAL_GDS) $@

# one openroad session for each view
define view
$(VIEWS)/$(DESIGN_NAME)$(1): $(BUILD)/view_$(2).stamp | $(FINAL_DB) $(4)
	mkdir -p $$(@D) $(BUILD)/logs $(REPORTS_DIR)
	INPUT_DB=$(FINAL_DB) OUTPUT=$$@ $(3) $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee $(BUILD)/logs/view_$(2).log
	test -f $$@
endef

$(eval $(call view,.lef,lef,VIEW=lef))
$(eval $(call view,.v,netlist,VIEW=netlist))
$(eval $(call view,_slow.spef,slow_spef,VIEW=spef CORNER=slow))
$(eval $(call view,_fast.spef,fast_spef,VIEW=spef CORNER=fast))
$(eval $(call view,_ss.lib,slow_lib,VIEW=timing_model CORNER=slow,$(SLOW_SPEF)))
$(eval $(call view,_ff.lib,fast_lib,VIEW=timing_model CORNER=fast,$(FAST_SPEF)))
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call view,_$(mode)_$(view_suffix_$(corner)).sdc,$(mode)_$(corner)_sdc, \
  VIEW=sdc MODE=$(mode) CORNER=$(corner),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef))))

# pin placement
$(VIEWS)/$(DESIGN_NAME).pins.csv: $(BUILD)/view_pins.stamp | $(FINAL_DB)
	mkdir -p $(@D) $(BUILD)/logs
	INPUT_DB=$(FINAL_DB) OUTPUT=$@ $(OPENROAD) flow/scripts/pins_view.tcl 2>&1 | tee $(BUILD)/logs/view_pins.log
	test -f $@

# spare list
$(VIEWS)/$(DESIGN_NAME).spares.csv: $(BUILD)/view_spares.stamp | $(FINAL_DB)
	mkdir -p $(@D) $(BUILD)/logs
	INPUT_DB=$(FINAL_DB) OUTPUT=$@ $(OPENROAD) flow/scripts/spares_view.tcl 2>&1 | tee $(BUILD)/logs/view_spares.log
	test -f $@

# read-back
# the layout views are compared with each other and with the pin view, and the models' port
# arcs are set beside the flat block's timing at the same corner.
.PHONY: views-read-back
views-read-back: $(VIEW_FILES)
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) tools/read_back_views.py $(VIEWS) $(FINAL_DB) --work $(BUILD)/read_back \
	  2>&1 | tee $(BUILD)/logs/views_read_back.log

# scan chain list
# it is read as the scan stitch stage left it, and a missing list fails the target.
.PHONY: scan-chain-list
scan-chain-list:
	python3 tools/scan_chain_list.py $(SCAN_CHAIN_LIST) doc/scan_chains.rst

# full sign-off
# every stage is built from the checkout to the final stream, then the views are written and
# read back, and the sign-off command and the project's own checks run. Each step leaves a
# verdict and the run goes on past a failed step, except that the views, pictures and own
# checks wait for a final database, which an older database left by a failed stage must not
# stand in for.
# SIGNOFF_FLAGS passes options to the sign-off command, such as --record.
SIGNOFF_OUT := build/signoff_full
SIGNOFF_STEPS := build/signoff_full_steps
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	if $(MAKE) -k route gds $(FINAL_DB) $(FINAL_GDS); \
	  then echo "layout to final stream passed" > $(SIGNOFF_STEPS)/1_layout.verdict; \
	  else echo "layout to final stream failed" > $(SIGNOFF_STEPS)/1_layout.verdict; fi
	if ! grep -q ' passed$$' $(SIGNOFF_STEPS)/1_layout.verdict; \
	  then echo "hand-off views skipped, no final database" > $(SIGNOFF_STEPS)/2_views.verdict; \
	  elif $(MAKE) -k views views-read-back scan-chain-list pictures; \
	  then echo "hand-off views passed" > $(SIGNOFF_STEPS)/2_views.verdict; \
	  else echo "hand-off views failed" > $(SIGNOFF_STEPS)/2_views.verdict; fi
	if signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_STEPS)/signoff.log; \
	  then echo "sign-off command gave $$(tail -n 1 $(SIGNOFF_STEPS)/signoff.log)" > $(SIGNOFF_STEPS)/3_signoff.verdict; \
	  else echo "sign-off command failed with $$(tail -n 1 $(SIGNOFF_STEPS)/signoff.log)" > $(SIGNOFF_STEPS)/3_signoff.verdict; fi
	if ! grep -q ' passed$$' $(SIGNOFF_STEPS)/1_layout.verdict; \
	  then echo "own checks skipped, no final database" > $(SIGNOFF_STEPS)/4_own_checks.verdict; \
	  elif $(MAKE) -k own-checks CHECK_DESIGN=$(FINAL_DB); \
	  then echo "own checks passed" > $(SIGNOFF_STEPS)/4_own_checks.verdict; \
	  else echo "own checks failed" > $(SIGNOFF_STEPS)/4_own_checks.verdict; fi
	cat $(SIGNOFF_STEPS)/*.verdict
	! grep -q ' failed\| skipped' $(SIGNOFF_STEPS)/*.verdict
