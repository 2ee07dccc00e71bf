BUILD ?= build

.PHONY: fourstate fourstate-selftest

fourstate:
	tests/fourstate/run.sh --out $(BUILD)/fourstate/rcc_top

fourstate-selftest:
	tests/fourstate/run.sh --out $(BUILD)/fourstate/selftest --case tests/cases/fourstate_bad --expect-unknown
