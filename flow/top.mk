# back-end stages of the top, each from the database of the stage before
# The top builds its own tree and global route, and shares the detailed route and final stages with the
# partitions.
override TOP_THREADS := 8
TOP_OPENROAD = openroad -threads $(TOP_THREADS) -no_init -exit
TOP_PLATFORM ?= /opt/orfs/flow/platforms/asap7
TOP_BUILD = $(BUILD)/rcc_top
TOP_SCRIPTS = flow/scripts/open.tcl flow/scripts/report.tcl flow/scripts/backend.tcl flow/rcc_top/settings.tcl \
  constraints/rcc_top.sdc
TOP_PARTITIONS = rcc_bank rcc_reqtab
# the routed database that the final stage starts from: route, or eco after the top's own repair stage
TOP_ROUTED ?= eco

# $(1): stage, $(2): stage before, $(3): script, $(4): other scripts it runs
define top_stage
$(TOP_BUILD)/$(1).sha: $(TOP_BUILD)/$(2).sha FORCE
	@flow/stamp.sh $$@ "$(SIGNOFF_MODE) $(if $(filter final,$(1)),$(TOP_ROUTED))" $(TOP_BUILD)/$(2).sha $(TOP_SCRIPTS) $(3) $(4)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sha | $(TOP_BUILD)/$(2).odb
	LEVEL=rcc_top STAGE=$(1) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FINAL_SOURCE=$(TOP_ROUTED) \
	  $(TOP_OPENROAD) $(3) > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^result " $(TOP_BUILD)/logs/$(1).log || true
endef
# The tree stage builds the tree in one session, repairs in a second, and ends with a session at the fast
# corner alone for hold between clk and clk_reg.
# The tree aims each partition pin from the partition's mean insertion, which its final stage logs, so those
# lines are an input of the stage too.
$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/placed.sha FORCE
	@for level in $(TOP_PARTITIONS); do echo "$$level $$(grep -h "result final slow insertion_mean_ps" \
	  $(BUILD)/$$level/logs/final.log)"; done > $(TOP_BUILD)/partition_insertion.txt
	@flow/stamp.sh $@ "$(SIGNOFF_MODE)" $(TOP_BUILD)/placed.sha $(TOP_SCRIPTS) flow/rcc_top/cts.tcl \
	  flow/rcc_top/cts_repair.tcl flow/rcc_top/crossing_hold.tcl $(TOP_BUILD)/partition_insertion.txt

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha | $(TOP_BUILD)/placed.odb
	LEVEL=rcc_top STAGE=cts BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
	  $(TOP_OPENROAD) flow/rcc_top/cts.tcl > $(TOP_BUILD)/logs/cts.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/cts.log; exit 1; }
	LEVEL=rcc_top STAGE=cts BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
	  $(TOP_OPENROAD) flow/rcc_top/cts_repair.tcl > $(TOP_BUILD)/logs/cts_repair.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/cts_repair.log; rm -f $@; exit 1; }
	LEVEL=rcc_top STAGE=cts VIEW_CORNER=fast BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
	  $(TOP_OPENROAD) flow/rcc_top/crossing_hold.tcl > $(TOP_BUILD)/logs/crossing_hold.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/crossing_hold.log; rm -f $@; exit 1; }
	@grep -h "^result " $(TOP_BUILD)/logs/cts.log $(TOP_BUILD)/logs/cts_repair.log $(TOP_BUILD)/logs/crossing_hold.log || true

$(eval $(call top_stage,groute,cts,flow/rcc_top/groute.tcl))
$(eval $(call top_stage,route,groute,flow/scripts/route.tcl))
$(eval $(call top_stage,eco,route,flow/rcc_top/eco.tcl,flow/rcc_top/eco_swap.tcl))
$(eval $(call top_stage,final,$(TOP_ROUTED),flow/scripts/final.tcl))

# The partitions' own layouts replace their abstracts in the top's GDS.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/scripts/top_gds.py $(foreach level,$(TOP_PARTITIONS),$(BUILD)/$(level)/final.gds)
	klayout -zz -r flow/scripts/top_gds.py -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ -rd top=rcc_top \
	  -rd platform=$(TOP_PLATFORM) \
	  -rd partitions="$(foreach level,$(TOP_PARTITIONS),$(level)=$(BUILD)/$(level)/views/$(level).lef=$(BUILD)/$(level)/final.gds)" \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep "^top_gds.py" $(TOP_BUILD)/logs/gds.log

top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds
.PHONY: top-cts top-groute top-route top-eco top-final

# bump model for the top's drop analysis, from the grid of the power stage
signoff/rcc_top.power.toml: $(TOP_BUILD)/pdn.odb flow/scripts/bumps.py
	openroad -python -exit flow/scripts/bumps.py $(TOP_BUILD)/pdn.odb $@ > $(TOP_BUILD)/logs/bumps.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/logs/bumps.log; exit 1; }
	@grep "^bumps.py" $(TOP_BUILD)/logs/bumps.log

top-bumps: signoff/rcc_top.power.toml
.PHONY: top-bumps
