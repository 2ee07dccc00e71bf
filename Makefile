# stage results depend on the content of their inputs: each input gets a
# sha256 stamp under build/sums that changes only when the content does
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SUMS := $(BUILD)/sums

$(SUMS)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

sums = $(patsubst %,$(SUMS)/%.sum,$(1))

FORCE:
.PHONY: FORCE help

help:
	@echo "targets: test ci model bench early place signoff views clean"

-include $(wildcard flow/*.mk)
-include $(wildcard tests/*.mk)
