# metal-only ECOs
# each ECO applies one change description from eco/ to a copy of the base's final database and
# its extraction, and routes the changed nets. Its results lie in build/eco/NAME, and its views
# are written there by the view rules with BUILD set to that folder.
ECO_ROOT := build/eco
ECO_SCRIPT := flow/scripts/metal_eco.tcl
ECO_SOURCES := $(ECO_SCRIPT) $(BACKEND) $(wildcard constraints/*.sdc)

# the view rules, run again with BUILD in an ECO folder, include this file too
ifeq ($(filter $(ECO_ROOT)/%,$(BUILD)),)

define eco_stamp
$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(2)'; cat /dev/null $(2); } | md5sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

define metal_eco
.PHONY: eco-$(1) eco-$(1)-layout eco-$(1)-views
eco-$(1): eco-$(1)-layout eco-$(1)-views
eco-$(1)-layout: $(ECO_ROOT)/$(1)/6_final.gds

# start
$(ECO_ROOT)/$(1)/start.odb: $(BUILD)/6_final.odb
	mkdir -p $$(@D)
	cp $(BUILD)/6_final.spef $(ECO_ROOT)/$(1)/start.spef
	cp $$< $$@

# an odb file is not byte for byte the same from one write to the next, but a DEF written from
# it is, and equals the DEF that the base wrote beside its database. Its digest stands for the
# start, and a start that differs from the base stops here.
$(ECO_ROOT)/$(1)/start.md5: $(ECO_ROOT)/$(1)/start.odb
	echo 'read_db $$<; write_def $(ECO_ROOT)/$(1)/start.def' | openroad -no_init -no_splash -threads 1
	md5sum $(ECO_ROOT)/$(1)/start.def $(BUILD)/6_final.def > $$@.next
	test $$$$(cut -d ' ' -f 1 $$@.next | uniq | wc -l) -eq 1
	mv $$@.next $$@

# change and repair
$(eval $(call eco_stamp,$(ECO_ROOT)/$(1)/6_final,$(ECO_ROOT)/$(1)/start.md5 $(2) $(ECO_SOURCES)))
$(ECO_ROOT)/$(1)/6_final.odb: private NUM_CORES = $(ROUTE_CORES)
$(ECO_ROOT)/$(1)/6_final.odb: $(ECO_ROOT)/$(1)/6_final.stamp
	mkdir -p $(ECO_ROOT)/$(1)/logs
	INPUT_DB=$(ECO_ROOT)/$(1)/start.odb OUTPUT_DB=$$@ ECO_CHANGE=$(2) REPORTS_DIR=$(ECO_ROOT)/$(1)/reports \
	  $$(OPENROAD) $(ECO_SCRIPT) 2>&1 | tee $(ECO_ROOT)/$(1)/logs/6_final.log
	test -f $$@

# layout stream, as the base's
$(ECO_ROOT)/$(1)/6_final.gds: $(ECO_ROOT)/$(1)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_ROOT)/$(1)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_ROOT)/$(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_ROOT)/$(1)/6_final.def -rd in_files="$(STDCELL_GDS)" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$(ECO_ROOT)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_ROOT)/$(1)/logs/6_final_gds.log
	test -f $$@

# hand-off views
# the ECO's database and stream are taken as they are: the base's rules for them, which the
# view rules would otherwise follow, are not run in the ECO folder
eco-$(1)-views: $(ECO_ROOT)/$(1)/6_final.gds
	$(MAKE) views BUILD=$(ECO_ROOT)/$(1) -o $(ECO_ROOT)/$(1)/6_final.odb -o $(ECO_ROOT)/$(1)/6_final.gds
endef

$(eval $(call metal_eco,trial,eco/trial_inverter_pair.tcl))

endif
