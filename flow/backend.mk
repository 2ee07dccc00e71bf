# back-end stages after placement, each from the database of the stage before
# This file is read ahead of flow.mk, so it names its own tools and paths.
override BACKEND_THREADS := 5
BACKEND_OPENROAD = openroad -threads $(BACKEND_THREADS) -no_init -exit
BACKEND_STAMP = flow/stamp.sh
BACKEND_PLATFORM ?= /opt/orfs/flow/platforms/asap7
BACKEND_SCRIPTS = flow/scripts/open.tcl flow/scripts/report.tcl flow/scripts/backend.tcl
SIGNOFF_MODE ?= func
KLAYOUT ?= klayout
BACKEND_LEVELS = rcc_bank rcc_reqtab

# A level whose routed database needs repair names eco here, and final then starts from eco.odb.
ROUTED_rcc_bank ?= eco
ROUTED_rcc_reqtab ?= eco

# Only the stages after routing depend on which routed database final starts from.
# $(1): level, $(2): stage, $(3): stage before
define backend_stage
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3).sha FORCE
	@$(BACKEND_STAMP) $$@ "$(SIGNOFF_MODE) $(if $(filter eco final,$(2)),$(ROUTED_$(1)),route)" $(BUILD)/$(1)/$(3).sha \
	  $(BACKEND_SCRIPTS) flow/$(1)/settings.tcl flow/scripts/$(2).tcl constraints/$(1).sdc \
	  $(if $(filter final,$(2)),flow/scripts/final_swap.tcl flow/scripts/rvt.tcl)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha | $(BUILD)/$(1)/$(3).odb
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(BACKEND_PLATFORM) FINAL_SOURCE=$(ROUTED_$(1)) \
	  $(BACKEND_OPENROAD) flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^result " $(BUILD)/$(1)/logs/$(2).log || true
endef

# $(1): level
define backend_rules
$(call backend_stage,$(1),cts,placed)
$(call backend_stage,$(1),groute,cts)
$(call backend_stage,$(1),route,groute)
$(call backend_stage,$(1),eco,route)
$(call backend_stage,$(1),final,$(ROUTED_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/scripts/gds.py
	$(KLAYOUT) -zz -r flow/scripts/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd gds_file=$$@ \
	  -rd top=$(1) -rd platform=$(BACKEND_PLATFORM) > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@grep "^gds.py" $(BUILD)/$(1)/logs/gds.log

# views for the top, one session a corner
$(BUILD)/$(1)/views.sha: $(BUILD)/$(1)/final.sha FORCE
	@$(BACKEND_STAMP) $$@ "" $(BUILD)/$(1)/final.sha $(BACKEND_SCRIPTS) flow/scripts/views.tcl flow/scripts/rvt.tcl constraints/$(1).sdc

$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/views.sha | $(BUILD)/$(1)/final.odb
	for corner in fast typical slow; do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(BACKEND_PLATFORM) \
	    $(BACKEND_OPENROAD) flow/scripts/views.tcl > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 || \
	    { tail -30 $(BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	@# the SPEF is copied with the final stage's date, which is older than the stamp
	touch $$@
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

# short names
$(foreach level,$(BACKEND_LEVELS),$(eval $(patsubst rcc_%,%,$(level))-cts: $(BUILD)/$(level)/cts.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(patsubst rcc_%,%,$(level))-route: $(BUILD)/$(level)/route.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(patsubst rcc_%,%,$(level))-eco: $(BUILD)/$(level)/eco.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval $(patsubst rcc_%,%,$(level))-final: $(BUILD)/$(level)/final.gds))
$(foreach level,$(BACKEND_LEVELS),$(eval $(patsubst rcc_%,%,$(level))-views: $(BUILD)/$(level)/views/$(level).spef))
.PHONY: $(foreach short,bank reqtab,$(short)-cts $(short)-route $(short)-eco $(short)-final $(short)-views)
