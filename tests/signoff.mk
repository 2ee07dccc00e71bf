BUILD ?= build

# The top is rcc_top or a variant named by its sign-off run (rcc_top-eco). The variant's database folder
# spells the name with underscores, and its outputs go to a folder of their own (build/own_eco).
OWN_TOP ?= rcc_top
$(if $(filter rcc_top rcc_top-%,$(OWN_TOP)),,$(error OWN_TOP must be rcc_top or rcc_top-NAME, not $(OWN_TOP)))
OWN_TOP_FOLDER := $(subst -,_,$(OWN_TOP))
OWN := $(BUILD)/$(patsubst rcc_top%,own%,$(OWN_TOP_FOLDER))
OWN_PYTHON := env PYTHONDONTWRITEBYTECODE=1 $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OWN_ODB := env PYTHONDONTWRITEBYTECODE=1 openroad -threads 1 -python -exit
OWN_SELFTEST := tests/signoff/selftest.sh
OWN_QUIET := sed -u -e '/^\[WARNING ORD-0039\]/d' -e '/^OpenROAD [0-9]/d' -e '/^Features included/d' -e '/license/d'

# databases and netlists to judge; OWN_STAGE=placed judges the placed levels
OWN_STAGE ?= final
OWN_JOBS ?= 2

# A variant top has no views of its own, so it is judged on its sign-off run only. It keeps the released
# clock tree, and its new buffers are counted against the released top's cts.odb.
OWN_FROM ?= $(if $(filter rcc_top,$(OWN_TOP)),auto,signoff)
OWN_LEVELS := rcc_bank rcc_reqtab rcc_top
own_name = $(if $(filter rcc_top,$(1)),$(OWN_TOP),$(1))
own_folder = $(if $(filter rcc_top,$(1)),$(OWN_TOP_FOLDER),$(1))
own_databases = $(foreach level,$(OWN_LEVELS),$(call own_name,$(level))=$(BUILD)/$(call own_folder,$(level))/$(1).odb)
own_before = $(if $(filter-out cts,$(OWN_STAGE)),$(foreach level,$(OWN_LEVELS),$(if $(wildcard $(BUILD)/$(level)/cts.odb),--before $(call own_name,$(level))=$(BUILD)/$(level)/cts.odb)))
OWN_DESIGN = --from $(OWN_FROM) --build $(BUILD) --top-name $(OWN_TOP)

OWN_CHECKS := flat-timing clock-table clock-slew hold-share utilization slvt scan-shift handoff-rvt
OWN_ECO_CHECKS := flat-timing clock-table clock-slew hold-share slvt scan-shift-top
OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS)) views-check-selftest views-compare-selftest

.PHONY: own-checks own-checks-eco own-selftests $(OWN_CHECKS) $(OWN_SELFTESTS) scan-shift-bank scan-shift-reqtab scan-shift-top \
  handoff-rvt-selftest

$(OWN)/.dir:
	mkdir -p $(OWN)
	touch $@

# flat timing across both levels, one corner a session
flat-timing: | $(OWN)/.dir
	@set -o pipefail; $(OWN_PYTHON) tests/signoff/flat_timing.py --out $(OWN)/flat $(OWN_DESIGN) --jobs $(OWN_JOBS) \
	  2>&1 | tee $(OWN)/flat_timing.txt

flat-timing-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) flat-timing tests/cases/flat_timing_bad $(OWN)/selftest/flat_timing.txt \
	  $(OWN_PYTHON) tests/signoff/flat_timing.py --case tests/cases/flat_timing_bad --out $(OWN)/selftest/flat

# clock arrivals from the flat func sessions
clock-table: | $(OWN)/.dir
	@$(OWN_PYTHON) tests/signoff/flat_timing.py --run-only --out $(OWN)/flat $(OWN_DESIGN) --jobs $(OWN_JOBS)
	@set -o pipefail; $(OWN_PYTHON) tests/signoff/clock_table.py --table $(OWN)/clock_arrivals.tsv \
	  --summary $(OWN)/clock_table.txt SS=$(OWN)/flat/func_SS/arrivals.tsv FF=$(OWN)/flat/func_FF/arrivals.tsv

clock-table-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) clock-table tests/cases/clock_table_bad $(OWN)/selftest/clock_table.txt \
	  $(OWN_PYTHON) tests/signoff/clock_table.py --table $(OWN)/selftest/clock_arrivals.tsv \
	  --summary $(OWN)/selftest/clock_table_summary.txt \
	  SS=tests/cases/clock_table_bad/arrivals_SS.tsv FF=tests/cases/clock_table_bad/arrivals_FF.tsv

# clock-tree slew, wherever an SDC limits it
clock-slew: | $(OWN)/.dir
	@set -o pipefail; $(OWN_PYTHON) tests/signoff/clock_slew.py --flat $(OWN)/flat $(OWN_DESIGN) --jobs $(OWN_JOBS) \
	  2>&1 | tee $(OWN)/clock_slew.txt

clock-slew-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) clock-slew tests/cases/clock_slew_bad $(OWN)/selftest/clock_slew.txt \
	  $(OWN_PYTHON) tests/signoff/clock_slew.py --sdc rcc_top=tests/cases/clock_slew_bad/rcc_top.sdc \
	  $(foreach session,func_SS func_FF shift_SS shift_FF,$(session)=tests/cases/clock_slew_bad/$(session).tsv)

# hold buffers, by the names that hold repair gives them
hold-share: | $(OWN)/.dir
	@set -o pipefail; $(OWN_ODB) tests/signoff/hold_share.py $(call own_before) $(call own_databases,$(OWN_STAGE)) \
	  2>&1 | $(OWN_QUIET) | tee $(OWN)/hold_share.txt

hold-share-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) hold-share tests/cases/hold_share_bad $(OWN)/selftest/hold_share.txt \
	  $(OWN_ODB) tests/signoff/hold_share.py rcc_bank=tests/cases/hold_share_bad/rcc_bank.def

# placed utilization of the partitions and the top's channels
utilization: | $(OWN)/.dir
	@set -o pipefail; $(OWN_ODB) tests/signoff/utilization.py --top $(BUILD)/rcc_top/placed.odb \
	  --final rcc_bank=$(BUILD)/rcc_bank/final.odb --final rcc_reqtab=$(BUILD)/rcc_reqtab/final.odb \
	  rcc_bank=$(BUILD)/rcc_bank/placed.odb rcc_reqtab=$(BUILD)/rcc_reqtab/placed.odb \
	  2>&1 | $(OWN_QUIET) | tee $(OWN)/utilization.txt

utilization-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) utilization tests/cases/utilization_bad $(OWN)/selftest/utilization.txt \
	  $(OWN_ODB) tests/signoff/utilization.py --lef tests/cases/utilization_bad/partitions.lef \
	  --top tests/cases/utilization_bad/rcc_top.def \
	  rcc_bank=tests/cases/utilization_bad/rcc_bank.def rcc_reqtab=tests/cases/utilization_bad/rcc_reqtab.def

slvt: | $(OWN)/.dir
	@set -o pipefail; $(OWN_ODB) tests/signoff/slvt.py $(call own_databases,$(OWN_STAGE)) \
	  2>&1 | $(OWN_QUIET) | tee $(OWN)/slvt.txt

slvt-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) slvt tests/cases/slvt_bad $(OWN)/selftest/slvt.txt \
	  $(OWN_ODB) tests/signoff/slvt.py rcc_reqtab=tests/cases/slvt_bad/rcc_reqtab.def

# scan shift on the routed netlists of each partition and of the assembled top
scan-shift-bank scan-shift-reqtab scan-shift-top: scan-shift-%: | $(OWN)/.dir
	@set -o pipefail; $(OWN_PYTHON) tests/signoff/scan_shift.py --level rcc_$* $(OWN_DESIGN) \
	  --out $(OWN)/scan/rcc_$* 2>&1 | tee $(OWN)/scan_shift_$*.txt

scan-shift: | $(OWN)/.dir
	@failed=; for level in bank reqtab top; do \
	  $(MAKE) --no-print-directory scan-shift-$$level || failed="$$failed $$level"; done; \
	  if [ -n "$$failed" ]; then echo "scan-shift: FAIL at$$failed"; exit 1; fi; echo "scan-shift: PASS"

scan-shift-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) scan-shift tests/cases/scan_shift_bad $(OWN)/selftest/scan_shift.txt \
	  $(OWN_PYTHON) tests/signoff/scan_shift.py --top tiny_scan --chains 0,1 --out $(OWN)/selftest/scan \
	  tests/cases/scan_shift_bad/tiny_scan.v

# the hand-off SDC of each partition made from its views netlist with RVT cells: the netlist as it stands
# where the final stage chose RVT, else with one LVT hold buffer or delay cell made RVT
handoff-rvt: | $(OWN)/.dir
	@set -o pipefail; $(OWN_PYTHON) tests/signoff/handoff_rvt.py --out $(OWN)/handoff_rvt --build $(BUILD) \
	  --platform $(HANDOFF_PLATFORM) $(HANDOFF_PARTITIONS) 2>&1 | tee $(OWN)/handoff_rvt.txt

# The bad case is the hand-off SDC script without the RVT LEF. It needs the bank's views, so it is not among
# OWN_SELFTESTS, whose cases stand alone.
handoff-rvt-selftest: | $(OWN)/.dir
	@$(OWN_SELFTEST) handoff-rvt tests/cases/handoff_rvt_bad $(OWN)/selftest/handoff_rvt.txt \
	  $(OWN_PYTHON) tests/signoff/handoff_rvt.py --out $(OWN)/selftest/handoff_rvt --build $(BUILD) \
	  --platform $(HANDOFF_PLATFORM) --script tests/cases/handoff_rvt_bad/handoff_sdc.tcl rcc_bank

# every check runs, whatever the one before it gave
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks: FAIL at$$failed"; exit 1; fi; echo "own-checks: PASS"

# the same checks on the ECO top, with the released partitions
own-checks-eco:
	@failed=; for check in $(OWN_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check OWN_TOP=rcc_top-eco || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks-eco: FAIL at$$failed"; exit 1; fi; echo "own-checks-eco: PASS"

own-selftests:
	@failed=; for check in $(OWN_SELFTESTS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-selftests: FAIL at$$failed"; exit 1; fi; echo "own-selftests: PASS"
