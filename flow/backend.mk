# fast corner views, for hold repair beside the slow corner
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
export FAST_LIB_FILES

BACKEND := flow/scripts/corners.tcl flow/scripts/margins.tcl $(COMMON)

# the database that is streamed, pictured and handed off: the routed timing repair's
FINAL_STAGE := 6_final

.PHONY: cts global-route route eco gds
cts: $(BUILD)/4_1_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
eco: $(BUILD)/6_final.odb
gds: $(BUILD)/$(FINAL_STAGE).gds


$(eval $(call stamp,4_1_cts,$(BUILD)/3_3_detail_place.stamp flow/scripts/clock_tree.tcl flow/scripts/port_balance.tcl flow/scripts/chain_order.tcl flow/scripts/scan_clocks.tcl $(BACKEND) $(SDC_FILE)))
$(eval $(call stamp,5_1_global_route,$(BUILD)/4_1_cts.stamp flow/scripts/global_route.tcl flow/scripts/port_balance.tcl $(BACKEND) $(SDC_FILE)))
$(eval $(call stamp,5_2_detail_route,$(BUILD)/5_1_global_route.stamp flow/scripts/detail_route.tcl $(COMMON)))
$(eval $(call stamp,6_1_eco,$(BUILD)/5_2_detail_route.stamp flow/scripts/eco.tcl flow/scripts/port_balance.tcl $(BACKEND) $(SDC_FILE)))
$(eval $(call stamp,6_final,$(BUILD)/6_1_eco.stamp flow/scripts/timing_eco.tcl flow/scripts/clock_balance.tcl flow/scripts/port_balance.tcl $(BACKEND) $(SDC_FILE)))
$(eval $(call stamp,$(FINAL_STAGE)_gds,$(BUILD)/$(FINAL_STAGE).stamp))

$(eval $(call stage,4_1_cts,3_3_detail_place,flow/scripts/clock_tree.tcl))
$(eval $(call stage,5_1_global_route,4_1_cts,flow/scripts/global_route.tcl))
ROUTE_CORES := 10
$(BUILD)/5_2_detail_route.odb $(BUILD)/6_1_eco.odb: private NUM_CORES = $(ROUTE_CORES)

$(eval $(call stage,5_2_detail_route,5_1_global_route,flow/scripts/detail_route.tcl))

# the repair on the routed database, which routes the design again
$(eval $(call stage,6_1_eco,5_2_detail_route,flow/scripts/eco.tcl))

# the last timing misses, by threshold-voltage swaps that leave the wiring as it is, and by
# delay cells, routed around every other wire, for hold misses that no swap mends
$(eval $(call stage,6_final,6_1_eco,flow/scripts/timing_eco.tcl))

# layout stream
# the macros have no layout in the kit, so their cells stay empty in the stream.
STDCELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STDCELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/$(FINAL_STAGE).gds: $(BUILD)/$(FINAL_STAGE)_gds.stamp | $(BUILD)/$(FINAL_STAGE).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD)/$(FINAL_STAGE).def -rd in_files="$(STDCELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/$(FINAL_STAGE)_gds.log
	test -f $@
