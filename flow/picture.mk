# unit picture
# the final database with its cells coloured by unit, committed as doc/floorplan.png. It is
# drawn into the build first, so a picture over the size limit never replaces the one in doc/.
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
