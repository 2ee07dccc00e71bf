FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build

# sources of each level, as its design description lists them
DESIGN_rcc_bank = designs/rcc_bank.json
DESIGN_rcc_reqtab = designs/rcc_reqtab.json
DESIGN_rcc_top = design.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_FILES_rcc_bank := $(call design_files,$(DESIGN_rcc_bank))
RTL_FILES_rcc_reqtab := $(call design_files,$(DESIGN_rcc_reqtab))
RTL_FILES_rcc_top := $(call design_files,$(DESIGN_rcc_top))
# Thread counts are pinned, since the tools give other results with other counts.
override FLOW_THREADS := 5
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_MODE ?= func
export SIGNOFF_MODE

STAMP = flow/stamp.sh
OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -exit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_SCRIPTS = flow/scripts/open.tcl flow/scripts/report.tcl
LEVELS = rcc_bank rcc_reqtab rcc_top

.PHONY: FORCE
FORCE:

$(BUILD)/.dir:
	mkdir -p $(BUILD)
	touch $@

$(BUILD)/%/.dir:
	mkdir -p $(dir $@)logs
	touch $@

# synthesis
# The flow's two synthesis steps run in order, since under a parallel make the second one started before the
# first had written its output.
# The front end gives the partitions' black-box instances parameters that the partitions never declare, and
# the netlist reader refuses them, so they are stripped.
# $(1): level
define synth_rules
$(BUILD)/$(1)/synth.sha: FORCE | $(BUILD)/$(1)/.dir
	@test -n "$(RTL_FILES_$(1))" || { echo "no sources for $(1) in $(DESIGN_$(1))"; exit 1; }
	@$(STAMP) $$@ "$(DONT_USE) $(RTL_FILES_$(1))" $(RTL_FILES_$(1)) flow/$(1)/config.mk constraints/$(1).sdc

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	rm -rf $(BUILD)/$(1)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
	  ROOT=$(FLOW_ROOT) RTL_FILES="$(abspath $(RTL_FILES_$(1)))" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	  do-yosys-canonicalize do-yosys > $(BUILD)/$(1)/logs/synth.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	perl -0pe 's/\b(rcc_bank|rcc_reqtab) #\(.*?\n  \) /$$$$1 /gs' \
	  $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
	cp $$@ $(BUILD)/$(1)/1_synth.v
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# own stages after synthesis, each from the database of the stage before
# $(1): level, $(2): stage, $(3): stage before, $(4): extra inputs
define stage_rules
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3).sha FORCE
	@$(STAMP) $$@ "$(SIGNOFF_MODE)" $(BUILD)/$(1)/$(3).sha $(FLOW_SCRIPTS) flow/$(1)/settings.tcl flow/scripts/$(2).tcl constraints/$(1).sdc $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha | $(BUILD)/$(1)/$(3).$(if $(filter synth,$(3)),v,odb)
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^result " $(BUILD)/$(1)/logs/$(2).log || true
endef

# The top's outline and placement follow the partitions' abstracts. Their timing views are read at each stage,
# so they are inputs of the floorplan stamp too, and every later stage follows from it.
PARTITION_VIEWS = $(foreach level,rcc_bank rcc_reqtab,$(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(level)/views/$(level)_$(corner).lib))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,synth,flow/$(level)/floorplan.tcl $(if $(filter rcc_top,$(level)),$(PARTITION_VIEWS) flow/rcc_top/outline.tcl))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan,flow/$(level)/pdn.tcl)))
$(foreach level,$(filter-out rcc_top,$(LEVELS)),$(eval $(call stage_rules,$(level),scan,pdn,)))

# The scan stage replaces every flop by a new instance outside any group, so the top's fences are made in a
# second session after it.
$(BUILD)/rcc_top/scan.sha: $(BUILD)/rcc_top/pdn.sha FORCE
	@$(STAMP) $@ "$(SIGNOFF_MODE)" $(BUILD)/rcc_top/pdn.sha $(FLOW_SCRIPTS) flow/rcc_top/settings.tcl \
	  flow/scripts/scan.tcl constraints/rcc_top.sdc flow/rcc_top/fences.tcl

$(BUILD)/rcc_top/scan.odb: $(BUILD)/rcc_top/scan.sha | $(BUILD)/rcc_top/pdn.odb
	LEVEL=rcc_top STAGE=scan BUILD_DIR=$(BUILD)/rcc_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/scripts/scan.tcl > $(BUILD)/rcc_top/logs/scan.log 2>&1 || \
	  { tail -30 $(BUILD)/rcc_top/logs/scan.log; exit 1; }
	LEVEL=rcc_top STAGE=scan BUILD_DIR=$(BUILD)/rcc_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/rcc_top/fences.tcl > $(BUILD)/rcc_top/logs/fences.log 2>&1 || \
	  { tail -30 $(BUILD)/rcc_top/logs/fences.log; rm -f $@; exit 1; }
	@grep -h "^result " $(BUILD)/rcc_top/logs/scan.log $(BUILD)/rcc_top/logs/fences.log || true
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),global,scan,)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),placed,global,)))

# The top is built on the routed partitions' views (backend.mk), one session a corner. Its floorplan stamp
# reads their abstracts, so the views come first.
$(BUILD)/rcc_top/floorplan.sha: | $(BUILD)/rcc_bank/views/rcc_bank.spef $(BUILD)/rcc_reqtab/views/rcc_reqtab.spef

# short names
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-floorplan: $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-pdn: $(BUILD)/$(level)/pdn.odb))
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-scan: $(BUILD)/$(level)/scan.odb))
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-global: $(BUILD)/$(level)/global.odb))
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-place: $(BUILD)/$(level)/placed.odb))
.PHONY: $(foreach short,bank reqtab top,$(short)-synth $(short)-floorplan $(short)-pdn $(short)-scan $(short)-global $(short)-place)

# floorplan and scan targets of the placed levels
CHECK_FLOORPLAN = openroad -python -exit tests/check_floorplan.py

check-floorplan: $(BUILD)/rcc_bank/placed.odb
	$(CHECK_FLOORPLAN) rcc_bank $< > $(BUILD)/rcc_bank/logs/check_floorplan.log 2>&1 || \
	  { grep -v "^\[\|^OpenROAD\|^Features\|license" $(BUILD)/rcc_bank/logs/check_floorplan.log; exit 1; }
	@grep "^check_floorplan" $(BUILD)/rcc_bank/logs/check_floorplan.log

check-floorplan-all: check-floorplan $(BUILD)/rcc_reqtab/placed.odb $(BUILD)/rcc_top/placed.odb
	$(CHECK_FLOORPLAN) rcc_reqtab $(BUILD)/rcc_reqtab/placed.odb > $(BUILD)/rcc_reqtab/logs/check_floorplan.log 2>&1; \
	  reqtab=$$?; grep "^MISS\|^check_floorplan" $(BUILD)/rcc_reqtab/logs/check_floorplan.log; \
	  $(CHECK_FLOORPLAN) rcc_top $(BUILD)/rcc_top/placed.odb > $(BUILD)/rcc_top/logs/check_floorplan.log 2>&1; \
	  top=$$?; grep "^MISS\|^check_floorplan" $(BUILD)/rcc_top/logs/check_floorplan.log; \
	  test $$reqtab = 0 -a $$top = 0

# The broken case must fail, and with each of its expected misses.
check-floorplan-bad: | $(BUILD)/.dir
	@if $(CHECK_FLOORPLAN) rcc_bank tests/cases/floorplan_bad/bank.def > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the broken case"; exit 1; fi
	@while read -r line; do \
	  grep -qF "$$line" $(BUILD)/check_floorplan_bad.log || { echo "check_floorplan missed: $$line"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected
	@echo "check_floorplan caught every fault of tests/cases/floorplan_bad"

.PHONY: check-floorplan check-floorplan-all check-floorplan-bad

# pictures of the placed levels for the run records
PICTURE_BOXES = openroad -threads 1 -no_init -python -exit flow/scripts/boxes.py
PICTURE_SCRIPTS = flow/scripts/boxes.py flow/scripts/picture.py

# $(1): level
define picture_rules
runs/$(1)_placed.png: $(BUILD)/$(1)/placed.odb $(PICTURE_SCRIPTS)
	$(PICTURE_BOXES) $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.boxes > $(BUILD)/$(1)/logs/boxes.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/boxes.log; exit 1; }
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(BUILD)/$(1)/placed.boxes -rd png=$$@ -rd width=1400 -rd height=700
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png)
.PHONY: pictures

# global-route overflow of a placed level, for the run records
$(foreach level,$(LEVELS),$(eval $(patsubst rcc_%,%,$(level))-congestion: $(BUILD)/$(level)/placed.odb ; \
  LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) flow/scripts/congestion.tcl > $(BUILD)/$(level)/logs/congestion.log 2>&1 && \
  grep -A12 "Final congestion report" $(BUILD)/$(level)/logs/congestion.log | tail -12))
.PHONY: bank-congestion reqtab-congestion top-congestion
