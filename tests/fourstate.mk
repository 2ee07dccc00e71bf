BUILD ?= build

.PHONY: fourstate fourstate-eco fourstate-selftest

fourstate:
	tests/fourstate/run.sh --out $(BUILD)/fourstate/rcc_top

# the patched sources of the ECO top, from eco_tree.py
fourstate-eco:
	tests/fourstate/run.sh --out $(BUILD)/fourstate/rcc_top_eco --tree $(BUILD)/eco/tree

fourstate-selftest:
	tests/fourstate/run.sh --out $(BUILD)/fourstate/selftest --case tests/cases/fourstate_bad --expect-unknown
