# unit picture
# the final database with its cells coloured by unit and its spare groups and metal revision
# pairs marked, committed as doc/floorplan.png. It is drawn into the build first, so a picture
# over the size limit never replaces the one in doc/.
UNIT_IMAGE := $(BUILD)/floorplan.png
UNIT_IMAGE_LIMIT := 153600

.PHONY: picture
picture: doc/floorplan.png

$(eval $(call stamp,unit_image,$(BUILD)/$(FINAL_STAGE).stamp flow/scripts/unit_image.py))

doc/floorplan.png: $(BUILD)/unit_image.stamp | $(BUILD)/$(FINAL_STAGE).odb
	mkdir -p $(BUILD)/logs
	rm -f $(UNIT_IMAGE)
	UNIT_DB=$(BUILD)/$(FINAL_STAGE).odb IMAGE=$(UNIT_IMAGE) $(PYTHON_EXE) flow/scripts/unit_image.py \
	  2>&1 | tee $(BUILD)/logs/unit_image.log
	test -s $(UNIT_IMAGE)
	test $$(stat -c %s $(UNIT_IMAGE)) -le $(UNIT_IMAGE_LIMIT)
	cp $(UNIT_IMAGE) $@

# routed and congestion pictures
# each is checked against a size limit, so a change of style that bloats it fails the rule.
ROUTED_IMAGE_LIMIT := 204800
CONGESTION_IMAGE_LIMIT := 204800

.PHONY: pictures
pictures: $(BUILD)/routed.png $(BUILD)/congestion.png

$(eval $(call stamp,routed_image,$(BUILD)/$(FINAL_STAGE)_gds.stamp flow/scripts/routed_image.py $(ADDITIONAL_LEFS)))
$(eval $(call stamp,congestion_image,$(BUILD)/5_1_global_route.stamp flow/scripts/congestion_image.py))

$(BUILD)/routed.png: $(BUILD)/routed_image.stamp | $(BUILD)/$(FINAL_STAGE).gds
	mkdir -p $(BUILD)/logs
	GDS=$(BUILD)/$(FINAL_STAGE).gds MACRO_LEFS="$(ADDITIONAL_LEFS)" IMAGE=$@ \
	  $(PYTHON_EXE) flow/scripts/routed_image.py 2>&1 | tee $(BUILD)/logs/routed_image.log
	test -s $@
	test $$(stat -c %s $@) -le $(ROUTED_IMAGE_LIMIT)

$(BUILD)/congestion.png: $(BUILD)/congestion_image.stamp | $(BUILD)/5_1_global_route.odb
	mkdir -p $(BUILD)/logs
	ROUTE_DB=$(BUILD)/5_1_global_route.odb IMAGE=$@ \
	  $(PYTHON_EXE) flow/scripts/congestion_image.py 2>&1 | tee $(BUILD)/logs/congestion_image.log
	test -s $@
	test $$(stat -c %s $@) -le $(CONGESTION_IMAGE_LIMIT)
