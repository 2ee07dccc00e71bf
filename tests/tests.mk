SIGNOFF_J ?= 8

.PHONY: ci test bench-signoff early early-bank early-reqtab early-top check-floorplan model

test: ci

ci: bench-signoff bank-place early check-floorplan

bench-signoff:
	signoff run signoff/rcc_top.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench

early: early-bank early-reqtab early-top

early-bank: $(BUILD)/rcc_bank/placed.odb
	signoff run signoff/rcc_bank.toml -j $(SIGNOFF_J) --early $< --out $(BUILD)/signoff/rcc_bank.early

early-reqtab: $(BUILD)/rcc_reqtab/synth.v
	signoff run signoff/rcc_reqtab.toml -j $(SIGNOFF_J) --early $< --out $(BUILD)/signoff/rcc_reqtab.early

early-top: $(BUILD)/rcc_top/synth.v
	signoff run signoff/rcc_top.toml -j $(SIGNOFF_J) --early $< --out $(BUILD)/signoff/rcc_top.early

model:
	$(MAKE) -C model
