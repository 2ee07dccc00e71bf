# hand-off set for chip integration, one folder a level
HANDOFF_FROM ?= $(BUILD)
HANDOFF_OUT ?= $(BUILD)/handoff
RUN_NAME ?= unnamed
HANDOFF_PLATFORM ?= /opt/orfs/flow/platforms/asap7
HANDOFF_OPENROAD = openroad -threads 1 -no_init -exit
HANDOFF_PYTHON = env PYTHONDONTWRITEBYTECODE=1 python3
HANDOFF_LEVELS = rcc_bank rcc_reqtab rcc_top
HANDOFF_PARTITIONS = rcc_bank rcc_reqtab
HANDOFF_VARIANTS =
HANDOFF_SETS = $(HANDOFF_LEVELS) $(HANDOFF_VARIANTS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
# the flavors of synthesis, and RVT, which the partitions' final stage may choose for hold
HANDOFF_VT = $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/rcc_top/config.mk) RVT

handoff_where = $(or $(realpath $(1)),$(abspath $(1)))
handoff_design = $(if $(filter $(HANDOFF_VARIANTS),$(1)),rcc_top,$(1))
handoff_views = $(HANDOFF_FROM)/$(1)/views/$(call handoff_design,$(1))
handoff_level = $(HANDOFF_OUT)/$(1)/$(call handoff_design,$(1))

# source views
# The views of this build folder are made first. A folder named in HANDOFF_FROM is taken as it stands and no
# layout stage is run for it.
ifeq ($(call handoff_where,$(HANDOFF_FROM)),$(call handoff_where,$(BUILD)))
HANDOFF_VIEWS = bank-views reqtab-views top-views
$(BUILD)/own/clock_arrivals.tsv: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)).spef)
	$(MAKE) --no-print-directory clock-table
endif

$(HANDOFF_OUT)/logs $(foreach set,$(HANDOFF_SETS),$(HANDOFF_OUT)/$(set)):
	mkdir -p $@

# The views rule touches the SPEF last, so the SPEF stands for every file of the set. The ECO top's database
# is taken as it stands, and its views stamp covers the GDS too, so its GDS is copied after its views.
# $(1): folder, $(2): design, $(3): variant
define handoff_rules
$(call handoff_level,$(1)).gds: $(if $(3),$(call handoff_views,$(1)).spef,$(HANDOFF_FROM)/$(1)/final.gds) | $(HANDOFF_OUT)/$(1)
	cp $(HANDOFF_FROM)/$(1)/final.gds $$@

$(call handoff_level,$(1)).lef $(call handoff_level,$(1)).v: $(call handoff_level,$(1)).%: $(call handoff_views,$(1)).spef | $(HANDOFF_OUT)/$(1)
	cp $(call handoff_views,$(1)).$$* $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,$(1))_$(corner).lib): $(call handoff_level,$(1))_%.lib: $(call handoff_views,$(1)).spef | $(HANDOFF_OUT)/$(1)
	cp $(call handoff_views,$(1))_$$*.lib $$@

# one extraction under each corner's name
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,$(1))_$(corner).spef): $(call handoff_views,$(1)).spef | $(HANDOFF_OUT)/$(1)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_level,$(1))_$(mode).sdc): $(call handoff_level,$(1))_%.sdc: \
  $(call handoff_views,$(1)).spef constraints/$(2).sdc flow/scripts/handoff_sdc.tcl flow/scripts/open.tcl flow/scripts/rvt.tcl \
  $(if $(filter rcc_top,$(2)),$(foreach partition,$(HANDOFF_PARTITIONS),$(call handoff_views,$(partition)).spef)) \
  | $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/logs
	LEVEL=$(2) SDC_MODE=$$* SDC_OUT=$$@ BUILD_DIR=$(HANDOFF_FROM)/$(1) PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_OUT)/logs/$(1)_$$*_sdc.log 2>&1 || \
	  { tail -30 $(HANDOFF_OUT)/logs/$(1)_$$*_sdc.log; rm -f $$@; exit 1; }

$(call handoff_level,$(1))_clock_arrivals.tsv: $(HANDOFF_FROM)/$(if $(3),own_$(3),own)/clock_arrivals.tsv \
  flow/scripts/handoff_files.py tests/signoff/targets.toml | $(HANDOFF_OUT)/$(1)
	$(HANDOFF_PYTHON) flow/scripts/handoff_files.py table --level $(2) $(if $(3),--variant $(3) )--out $$@ $$<

$(call handoff_level,$(1))_budgets.toml: $(foreach mode,$(HANDOFF_MODES),$(call handoff_level,$(1))_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,$(1))_$(corner).lib) \
  $(call handoff_level,$(1))_clock_arrivals.tsv flow/scripts/handoff_files.py tests/signoff/targets.toml
	$(HANDOFF_PYTHON) flow/scripts/handoff_files.py budgets --level $(2) --out $$@ \
	  --table $(call handoff_level,$(1))_clock_arrivals.tsv \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(call handoff_level,$(1))_$(mode).sdc) \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level,$(1))_$(corner).lib)

# The manifest carries the commit and the run name, so it is written on every run.
$(HANDOFF_OUT)/$(1)/MANIFEST: $(addprefix $(call handoff_level,$(1)),.gds .lef .v _budgets.toml \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) FORCE
	$(HANDOFF_PYTHON) flow/scripts/handoff_files.py manifest --level $(2) --out $(HANDOFF_OUT) --run "$(RUN_NAME)" \
	  --source $(HANDOFF_FROM)$(if $(3), --variant $(3) --database $(HANDOFF_FROM)/$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),$(level),)))
$(foreach set,$(HANDOFF_VARIANTS),$(eval $(call handoff_rules,$(set),$(call handoff_design,$(set)),$(patsubst rcc_top_%,%,$(set)))))

handoff: $(HANDOFF_VIEWS) $(foreach set,$(HANDOFF_SETS),$(HANDOFF_OUT)/$(set)/MANIFEST)

# read-back of the hand-off set in the tools that use it
views-check: handoff
	@set -o pipefail; status=0; \
	  $(OWN_PYTHON) tests/signoff/views_check.py --out $(HANDOFF_OUT)/views_check \
	  --platform $(HANDOFF_PLATFORM) --vt "$(HANDOFF_VT)" --jobs $(OWN_JOBS) --top rcc_top \
	  $(foreach set,$(HANDOFF_VARIANTS),--variant $(set)=$(call handoff_design,$(set))) \
	  $(HANDOFF_OUT) $(HANDOFF_LEVELS) 2>&1 | tee $(HANDOFF_OUT)/views_check.txt || status=1; \
	  exit $$status

views-check-selftest: | $(BUILD)/own/.dir
	@$(OWN_SELFTEST) views-check tests/cases/views_bad $(OWN)/selftest/views_check.txt \
	  $(OWN_PYTHON) tests/signoff/views_check.py --out $(OWN)/selftest/views --platform $(HANDOFF_PLATFORM) \
	  --vt "$(HANDOFF_VT)" --jobs 1 --top tiny_top tests/cases/views_bad tiny_top

views-compare-selftest: | $(BUILD)/own/.dir
	@$(OWN_SELFTEST) views-compare tests/cases/eco_lef_bad $(OWN)/selftest/views_compare.txt \
	  $(OWN_PYTHON) tests/signoff/views_compare.py --design tiny_top \
	  tests/cases/eco_lef_bad/tiny_top tests/cases/eco_lef_bad/tiny_top_eco

.PHONY: handoff views-check views-check-selftest views-compare-selftest
