# hand-off views of the top, one session a corner, as for the partitions
VIEWS_OPENROAD = openroad -threads 4 -no_init -exit
VIEWS_PLATFORM ?= /opt/orfs/flow/platforms/asap7

$(BUILD)/rcc_top/views.sha: $(BUILD)/rcc_top/final.sha FORCE
	@flow/stamp.sh $@ "" $(BUILD)/rcc_top/final.sha flow/scripts/open.tcl flow/scripts/report.tcl \
	  flow/scripts/views.tcl flow/scripts/rvt.tcl constraints/rcc_top.sdc

$(BUILD)/rcc_top/views/rcc_top.spef: $(BUILD)/rcc_top/views.sha | $(BUILD)/rcc_top/final.gds
	for corner in fast typical slow; do \
	  LEVEL=rcc_top VIEW_CORNER=$$corner BUILD_DIR=$(BUILD)/rcc_top PLATFORM_DIR=$(VIEWS_PLATFORM) \
	    $(VIEWS_OPENROAD) flow/scripts/views.tcl > $(BUILD)/rcc_top/logs/views_$$corner.log 2>&1 || \
	    { tail -30 $(BUILD)/rcc_top/logs/views_$$corner.log; exit 1; }; \
	done
	@# the SPEF is copied with the final stage's date, which is older than the stamp
	touch $@

top-views: $(BUILD)/rcc_top/views/rcc_top.spef
.PHONY: top-views

# pictures of the final layouts for the run records
# The top's partitions are drawn from their own final databases, placed by each instance's orientation.
# $(1): level, $(2): width in pixels, $(3): partitions
define layout_picture
runs/$(1)_layout.png: $(BUILD)/$(1)/final.odb $(foreach level,$(3),$(BUILD)/$(level)/final.odb) $(PICTURE_SCRIPTS)
	$(PICTURE_BOXES) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.boxes \
	  $(foreach level,$(3),$(level)=$(BUILD)/$(level)/final.odb) > $(BUILD)/$(1)/logs/layout_boxes.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/layout_boxes.log; exit 1; }
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(BUILD)/$(1)/final.boxes -rd png=$$@ -rd width=$(2)
endef
$(eval $(call layout_picture,rcc_bank,1000,))
$(eval $(call layout_picture,rcc_reqtab,400,))
$(eval $(call layout_picture,rcc_top,1400,$(TOP_PARTITIONS)))

layout-pictures: runs/rcc_bank_layout.png runs/rcc_reqtab_layout.png runs/rcc_top_layout.png
.PHONY: layout-pictures
