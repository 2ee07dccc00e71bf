# functional ECO on the released top: the patched sources, their synthesis, and the stages on the top's
# routed database
ECO_TREE = $(BUILD)/eco
ECO_BUILD = $(BUILD)/rcc_top_eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
override ECO_THREADS := 8
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_init -exit
ECO_SOURCES = $(shell git ls-files rtl sim tb model tests/cases design.json 2>/dev/null)

# patched copy of the sources
$(ECO_TREE)/tree.sha: FORCE
	@mkdir -p $(ECO_TREE)
	@$(STAMP) $@ "" $(ECO_PATCHES) flow/scripts/eco_tree.py $(ECO_SOURCES)

$(ECO_TREE)/design.json: $(ECO_TREE)/tree.sha
	python3 flow/scripts/eco_tree.py --out $(ECO_TREE)

ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_TREE)/design.json 2>/dev/null)

# synthesis of the patched top, with the settings of the released one
$(ECO_BUILD)/synth.sha: $(ECO_TREE)/design.json FORCE
	@mkdir -p $(ECO_BUILD)/logs
	@$(STAMP) $@ "$(DONT_USE) $(notdir $(ECO_RTL))" $(ECO_RTL) flow/rcc_top/config.mk constraints/rcc_top.sdc

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.sha
	rm -rf $(ECO_BUILD)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/rcc_top/config.mk \
	  WORK_HOME=$(abspath $(ECO_BUILD)/orfs) \
	  ROOT=$(FLOW_ROOT) RTL_FILES="$(abspath $(ECO_RTL))" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	  do-yosys-canonicalize do-yosys > $(ECO_BUILD)/logs/synth.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/synth.log; exit 1; }
	perl -0pe 's/\b(rcc_bank|rcc_reqtab) #\(.*?\n  \) /$$1 /gs' \
	  $(ECO_BUILD)/orfs/results/asap7/rcc_top/base/1_2_yosys.v > $@
	cp $(ECO_BUILD)/orfs/reports/asap7/rcc_top/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt

eco-tree: $(ECO_TREE)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
.PHONY: eco-tree eco-synth

# the cones of the added and changed registers, on the released top's netlist
ECO_START = $(TOP_BUILD)/eco.odb
ECO_LEF = $(PLATFORM_DIR)/lef
ECO_SCRIPTS = $(TOP_SCRIPTS) flow/rcc_top/function_eco.tcl flow/rcc_top/function_eco_hold.tcl \
  flow/rcc_top/function_eco_route.tcl flow/scripts/final.tcl

$(ECO_BUILD)/cones.sha: $(ECO_BUILD)/synth.sha $(TOP_BUILD)/final.sha FORCE | $(ECO_BUILD)/1_synth.v $(TOP_BUILD)/final.odb
	@$(STAMP) $@ "" $(ECO_BUILD)/synth.sha $(TOP_BUILD)/final.sha flow/scripts/eco_cones.py eco/high_water_registers.txt

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.sha
	python3 flow/scripts/eco_cones.py --old-synth $(TOP_BUILD)/synth.v --new-synth $(ECO_BUILD)/1_synth.v \
	  --layout $(TOP_BUILD)/final.v --registers eco/high_water_registers.txt \
	  --lef $(ECO_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ECO_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(foreach level,$(TOP_PARTITIONS),--block-lef $(BUILD)/$(level)/views/$(level).lef) \
	  $(foreach memory,fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64,--block-lef $(ECO_LEF)/$(memory).lef) \
	  --out $@ > $(ECO_BUILD)/logs/cones.log 2>&1 || { cat $(ECO_BUILD)/logs/cones.log; rm -f $@; exit 1; }
	@cat $(ECO_BUILD)/logs/cones.log

# The edit and route sessions work on both corners, the hold session between them on the fast corner alone,
# since hold between clk and clk_reg reads up to 250 ps worse with both loaded; final is the released top's
# own stage.
$(ECO_BUILD)/eco.sha: $(ECO_BUILD)/cones.sha FORCE
	@$(STAMP) $@ "$(SIGNOFF_MODE)" $(ECO_BUILD)/cones.sha $(ECO_SCRIPTS)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sha | $(ECO_BUILD)/cones.tcl
	LEVEL=rcc_top BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) ECO_START=$(ECO_START) \
	  $(ECO_OPENROAD) flow/rcc_top/function_eco.tcl > $(ECO_BUILD)/logs/eco_edit.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/eco_edit.log; exit 1; }
	@grep -h "^result " $(ECO_BUILD)/logs/eco_edit.log || true
	LEVEL=rcc_top VIEW_CORNER=fast BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
	  $(ECO_OPENROAD) flow/rcc_top/function_eco_hold.tcl > $(ECO_BUILD)/logs/eco_hold.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/eco_hold.log; exit 1; }
	@grep -h "^result " $(ECO_BUILD)/logs/eco_hold.log || true
	LEVEL=rcc_top BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
	  $(ECO_OPENROAD) flow/rcc_top/function_eco_route.tcl > $(ECO_BUILD)/logs/eco_route.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/eco_route.log; exit 1; }
	@grep -h "^result " $(ECO_BUILD)/logs/eco_route.log || true

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb
	LEVEL=rcc_top STAGE=final BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FINAL_SOURCE=eco \
	  $(ECO_OPENROAD) flow/scripts/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/logs/final.log; exit 1; }
	@grep -h "^result " $(ECO_BUILD)/logs/final.log || true

# The partitions' own layouts replace their abstracts in the GDS, as in the released top's.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/scripts/top_gds.py | $(foreach level,$(TOP_PARTITIONS),$(BUILD)/$(level)/final.gds)
	klayout -zz -r flow/scripts/top_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -rd top=rcc_top \
	  -rd platform=$(TOP_PLATFORM) \
	  -rd partitions="$(foreach level,$(TOP_PARTITIONS),$(level)=$(BUILD)/$(level)/views/$(level).lef=$(BUILD)/$(level)/final.gds)" \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep "^top_gds.py" $(ECO_BUILD)/logs/gds.log

eco-cones: $(ECO_BUILD)/cones.tcl
eco-route: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/final.gds
.PHONY: eco-cones eco-route eco-final

# the frozen check's table, from the names that the ECO stage lets go
signoff/rcc_top_eco.frozen.toml: $(ECO_BUILD)/eco.odb flow/scripts/eco_frozen.py
	python3 flow/scripts/eco_frozen.py --except-file $(ECO_BUILD)/frozen_except.txt --start $(TOP_BUILD)/final.odb --out $@

# sign-off of the ECO top, after the released levels' own
signoff-eco: signoff-top eco-final eco-tree signoff/rcc_top_eco.frozen.toml
	signoff run signoff/rcc_top_eco.toml -j $(SIGNOFF_J) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/rcc_top-eco

# the patched design's bench and mutants, for CI
bench-eco: eco-tree
	signoff run signoff/rcc_top_eco.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench-eco

.PHONY: signoff-eco bench-eco
