SHELL := /bin/bash
CONFIG := signoff/qe_engine.toml
JOBS ?= 8

.PHONY: all bench mutants coverage early ci signoff lock sim bench-eight clean

all: bench

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# quick own run of one bench test
TEST ?= peak
SIM_DIR := build/sim
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

sim:
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module qe_engine_tb -Mdir $(SIM_DIR)/obj \
	  $(BENCH_FILES) $(RTL_FILES) macros/*.sv tb/cells/*.sv
	$(SIM_DIR)/obj/Vqe_engine_tb +test=$(TEST) +period_ns=0.943

# bench runs at eight lanes, each of which must end with BENCH PASS
EIGHT_DIR ?= build/bench_eight
EIGHT_TESTS = skipfar limits

bench-eight:
	mkdir -p $(EIGHT_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module qe_engine_tb -Mdir $(EIGHT_DIR)/obj +define+QE_LANES=8 \
	  $(BENCH_FILES) $(RTL_FILES) macros/*.sv tb/cells/*.sv > $(EIGHT_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(EIGHT_DIR)/build.log; exit 1; }
	@failed=0; \
	for test in $(EIGHT_TESTS); do \
	  $(EIGHT_DIR)/obj/Vqe_engine_tb +test=$$test +period_ns=0.943 > $(EIGHT_DIR)/$$test.log 2>&1; \
	  grep -E "^(SKIP FAR|SMALL BLOCKS) " $(EIGHT_DIR)/$$test.log; \
	  if [ "$$(grep '^BENCH ' $(EIGHT_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "+test=$$test at eight lanes: pass"; \
	  else \
	    echo "+test=$$test at eight lanes: failed (log $(EIGHT_DIR)/$$test.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk

# the whole flow to the GDS with the top mesh, then every check of
# sign-off, recorded in runs/signoff.csv, with the own checks beside it
# The timing repair (make eco) is left out until its routing completes.
# The target fails when sign-off fails, or when an own check fails or does
# not report and its key (the check's name with underscores) is not in
# signoff/pending.
SIGNOFF_RESULTS = $(GRID_RESULTS)
OWN_CHECKS = vt-share clock-skew power-ratio ir-estimate fourstate enable-count scan-shift skip-rate
OWN_LOGS = build/own_checks

signoff: grid
	rm -rf $(OWN_LOGS) && mkdir -p $(OWN_LOGS)
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; \
	  echo "$$check $$?" >> $(OWN_LOGS)/status.txt; \
	done & own=$$!; \
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/qe_engine; status=$$?; \
	wait $$own; \
	$(MAKE) --no-print-directory own-checks-verdict || status=1; \
	exit $$status

# every own check in the status list passed or is pending
PENDING = signoff/pending
own-checks-list:
	@echo $(OWN_CHECKS)

own-checks-verdict:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  key=$${check//-/_}; \
	  code=$$(awk -v check=$$check '$$1 == check {print $$2}' $(OWN_LOGS)/status.txt 2>/dev/null); \
	  if [ "$$code" = 0 ]; then echo "own check $$check: pass"; \
	  elif grep -q "^$$key " $(PENDING); then echo "own check $$check: miss, listed in $(PENDING)"; \
	  else echo "own check $$check: failed or no status, not in $(PENDING) (log $(OWN_LOGS)/$$check.log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# own checks
SCAN_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_RESULTS)/6_final.odb))
.PHONY: fourstate fourstate-selftest enable-count enable-count-selftest scan-shift scan-shift-selftest skip-rate skip-rate-selftest

skip-rate:
	python3 scripts/skip_rate.py --work build/skip_rate

skip-rate-selftest:
	bash tests/skip_rate_selftest.sh

fourstate:
	bash scripts/fourstate/run.sh --work build/fourstate

fourstate-selftest:
	bash tests/fourstate_selftest.sh

enable-count:
	python3 scripts/enable_count/run.py --work build/enable_count

enable-count-selftest:
	bash tests/enable_count_selftest.sh

scan-shift:
	python3 scripts/scan_shift/run.py $(SCAN_ODB) --chains $(FLOW_REPORTS)/3_scan_chains.txt --work build/scan_shift

scan-shift-selftest:
	bash tests/scan_shift_selftest.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_scan_chains.txt

# own checks on the newest database, a repaired one once it exists
CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb) \
  $(SIGNOFF_RESULTS)/6_final.odb))
CHECK_SPEF = $(if $(filter %/6_final.odb,$(CHECK_ODB)),--spef $(dir $(CHECK_ODB))6_final.spef)
CHECK_SOURCES = $(if $(filter-out $(FLOW_RESULTS)/%,$(CHECK_ODB)),--sources $(subst /results/,/reports/,$(dir $(CHECK_ODB)))6_bump_sources.txt)

.PHONY: power-ratio ir-estimate clock-skew vt-share own-checks own-checks-selftest own-checks-verdict own-checks-verdict-selftest own-checks-list

power-ratio:
	python3 scripts/power_ratio.py $(CHECK_ODB) $(CHECK_SPEF) --work $(CURDIR)/build/power

ir-estimate:
	python3 scripts/ir_estimate.py $(CHECK_ODB) $(CHECK_SPEF) $(CHECK_SOURCES) --work $(CURDIR)/build/ir

# scan chain starts against the mean clock arrival, at the tree or global
# routing (SCAN_STAGE = 4_cts or 5_1_grt)
SCAN_STAGE ?= 4_cts
.PHONY: scan-starts
scan-starts:
	SCAN_STAGE=$(SCAN_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_starts.tcl RUN_LOG_NAME_STEM=$(SCAN_STAGE)_scan_starts
	cat $(FLOW_REPORTS)/$(SCAN_STAGE)_scan_starts.txt

clock-skew:
	python3 scripts/clock_skew.py $(CHECK_ODB) $(CHECK_SPEF)

vt-share:
	openroad -python -exit -no_splash -no_init scripts/vt_share.py $(CHECK_ODB)

own-checks: $(OWN_CHECKS)

own-checks-verdict-selftest:
	bash tests/own_checks_verdict_selftest.sh

own-checks-selftest:
	bash tests/vt_share_selftest.sh $(CHECK_ODB)
	bash tests/clock_skew_selftest.sh $(CHECK_ODB)
	bash tests/power_ratio_selftest.sh $(CHECK_ODB) build/power
	bash tests/ir_estimate_selftest.sh $(CHECK_ODB) build/ir/peak/activity.tsv

# continuous integration
# The steps run in order and stop at the first failure. CI reads the last
# line, which counts the steps that passed and failed.
CI_STEPS = ci-bench bench-eight ci-mutants ci-coverage gp ci-checks ci-early ci-floorplan ci-floorplan-selftest ci-checks-selftest own-checks-verdict-selftest skip-rate-selftest floorplan-verdict-selftest
CI_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
CI_SDC = constraints/func.sdc
CI_LEGAL = $(FLOW_RESULTS)/ci_legal.odb

.PHONY: ci-bench ci-mutants ci-coverage ci-checks ci-early ci-floorplan ci-floorplan-selftest ci-checks-selftest floorplan-verdict floorplan-verdict-selftest

ci:
	@passed=0; failed=0; number=0; left="$(CI_STEPS)"; \
	for step in $(CI_STEPS); do \
	  number=$$((number + 1)); \
	  left=$${left#*$$step}; \
	  echo "step $$number of $(words $(CI_STEPS)): make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=1; \
	    echo "make $$step failed$${left:+, not run:$$left}"; \
	    break; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/ci-bench

ci-mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/ci-mutants

ci-coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/ci-coverage

ci-checks:
	CI_ODB=$(abspath $(CI_ODB)) CI_SDC=$(abspath $(CI_SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

ci-early:
	signoff run $(CONFIG) --early $(CI_ODB) -j $(JOBS) --out build/signoff/ci-early

# legal copy of the global placement
$(CI_LEGAL): $(FLOW_RESULTS)/3_3_place_gp.odb flow/ci_legalize.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=ci_legalize

# A failed item passes only when signoff/pending lists it as floorplan_ITEM;
# a run that fails with no FAIL line fails.
FLOORPLAN_REPORT = build/floorplan_check.txt
ci-floorplan: $(CI_LEGAL)
	mkdir -p $(dir $(FLOORPLAN_REPORT))
	openroad -python -exit -no_splash -no_init scripts/check_floorplan.py $(CI_LEGAL) > $(FLOORPLAN_REPORT) 2>&1; \
	status=$$?; cat $(FLOORPLAN_REPORT); \
	$(MAKE) --no-print-directory floorplan-verdict FLOORPLAN_STATUS=$$status

floorplan-verdict:
	@failed=0; \
	if ! grep -q "^PASS " $(FLOORPLAN_REPORT); then echo "floorplan check: no item reported"; failed=1; fi; \
	for item in $$(awk '$$1 == "FAIL" {print $$2}' $(FLOORPLAN_REPORT) | sort -u); do \
	  if grep -q "^floorplan_$$item " $(PENDING); then echo "floorplan check $$item: miss, listed in $(PENDING)"; \
	  else echo "floorplan check $$item: failed, not in $(PENDING)"; failed=1; fi; \
	done; \
	if [ "$(FLOORPLAN_STATUS)" != 0 ] && ! grep -q "^FAIL " $(FLOORPLAN_REPORT); then echo "floorplan check: exit $(FLOORPLAN_STATUS) with no FAIL line"; failed=1; fi; \
	test $$failed -eq 0

ci-floorplan-selftest: $(CI_LEGAL)
	bash tests/check_floorplan_selftest.sh $(CI_LEGAL)

floorplan-verdict-selftest:
	bash tests/floorplan_verdict_selftest.sh

ci-checks-selftest:
	bash tests/ci_checks_selftest.sh $(CI_ODB)

clean:
	rm -rf build/signoff build/sim
