SIGNOFF_J ?= 8
# --record renews runs/signoff.csv from a release run
SIGNOFF_ARGS ?=

.PHONY: ci test bench-signoff early early-bank early-reqtab early-top check-floorplan model

test: ci

ci: bench-signoff bank-place early check-floorplan

bench-signoff:
	signoff run signoff/rcc_top.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-bench

early: early-bank early-reqtab early-top

early-bank: $(BUILD)/rcc_bank/placed.odb
	signoff run signoff/rcc_bank.toml -j $(SIGNOFF_J) --early $< --out $(BUILD)/signoff/rcc_bank.early

early-reqtab: $(BUILD)/rcc_reqtab/synth.v
	signoff run signoff/rcc_reqtab.toml -j $(SIGNOFF_J) --early $< --out $(BUILD)/signoff/rcc_reqtab.early

early-top: $(BUILD)/rcc_top/synth.v
	signoff run signoff/rcc_top.toml -j $(SIGNOFF_J) --early $< --out $(BUILD)/signoff/rcc_top.early

model:
	$(MAKE) -C model

# whole sign-off of every level from a clean checkout, partitions first, then the project's own checks;
# run with make -k to see every failure
.PHONY: signoff signoff-bank signoff-reqtab signoff-top views

signoff: signoff-bank signoff-reqtab signoff-top own-checks fourstate check-floorplan-all

signoff-bank: bank-final bank-views
	signoff run signoff/rcc_bank.toml -j $(SIGNOFF_J) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/rcc_bank

signoff-reqtab: reqtab-final reqtab-views
	signoff run signoff/rcc_reqtab.toml -j $(SIGNOFF_J) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/rcc_reqtab

signoff-top: signoff-bank signoff-reqtab top-final top-views top-bumps
	signoff run signoff/rcc_top.toml -j $(SIGNOFF_J) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/rcc_top

own-checks: signoff-top

# every view of every level, and the hand-off set made from them (per-mode SDC, clock arrivals, budgets);
# RUN_NAME names the run in each level's MANIFEST
views: bank-views reqtab-views top-views bank-final reqtab-final top-final handoff

# release bars on the sign-off's own folders; no pending item may stand
.PHONY: release
release: signoff
	signoff run signoff/rcc_bank.toml -j $(SIGNOFF_J) --release --out $(BUILD)/signoff/rcc_bank.release
	signoff run signoff/rcc_reqtab.toml -j $(SIGNOFF_J) --release --out $(BUILD)/signoff/rcc_reqtab.release
	signoff run signoff/rcc_top.toml -j $(SIGNOFF_J) --release --out $(BUILD)/signoff/rcc_top.release
