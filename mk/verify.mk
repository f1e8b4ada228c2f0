# Model, testbench and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS := fru_tile karshi_fru

.PHONY: model model-test bench tile-unit signoff-function signoff-function-tile signoff-early signoff signoff-top signoff-tile ci

model:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Every testbench line runs in the simulator. The lines that start from a
# random state do so there as well, and run once more in Verilator, which
# sign-off uses.
BENCH_TESTS := $(shell sed -n 's/^+test=\([a-z_]*\).*/\1/p' tests/tb/runs.txt)
BENCH_RANDOM_START := $(shell sed -n 's/^+test=\([a-z_]*\) .*+verilator+rand+reset.*/\1/p' tests/tb/runs.txt)
BENCH_ZERO_START := $(filter-out $(BENCH_RANDOM_START),$(BENCH_TESTS))

bench:
	@status=0; \
	$(if $(BENCH_ZERO_START),$(run_bench) $(BENCH_ZERO_START) || status=1;) \
	$(if $(BENCH_RANDOM_START),$(run_bench_random) $(BENCH_RANDOM_START) || status=1;) \
	$(if $(BENCH_RANDOM_START),tests/tb/run.sh $(BENCH_RANDOM_START) || status=1;) \
	exit $$status

# The testbench's status timing checks on synchronizers of four flops
# (tests/cases/status_sync_slow.sv). The errors run must fail the bound of
# CLEAR_ERRORS, and the apb run those of PENDING and FRAME_COUNT.
STATUS_CASE := build/bench/status_case

.PHONY: bench-status-case
bench-status-case:
	mkdir -p $(STATUS_CASE)
	BENCH_DIR=$(STATUS_CASE) tests/tb/run.sh --files-only
	sed 's#^rtl/common/fru_sync.sv$$#tests/cases/status_sync_slow.sv#' $(STATUS_CASE)/files.f > $(STATUS_CASE)/slow.f
	grep -q '^tests/cases/status_sync_slow.sv$$' $(STATUS_CASE)/slow.f
	$(call run_bench_files,$(STATUS_CASE)/slow.f,+test=errors +seed=6) > $(STATUS_CASE)/errors.log 2>&1 || true
	$(call run_bench_files,$(STATUS_CASE)/slow.f,+test=apb +seed=12) > $(STATUS_CASE)/apb.log 2>&1 || true
	grep -q '^BENCH FAIL' $(STATUS_CASE)/errors.log
	grep -q 'after CLEAR_ERRORS, 0 expected' $(STATUS_CASE)/errors.log
	grep -q '^BENCH FAIL' $(STATUS_CASE)/apb.log
	grep -q 'STATUS.PENDING read 1 on pclk edge' $(STATUS_CASE)/apb.log
	grep -q 'FRAME_COUNT [0-9]* on pclk edge [0-9]* after the frame-start beat' $(STATUS_CASE)/apb.log
	grep -h 'CHECK FAIL' $(STATUS_CASE)/errors.log $(STATUS_CASE)/apb.log | sed 's/ at [0-9.]* ns, cycle [0-9]*//' | sort | uniq -c

tile-unit:
	$(MAKE) -C tests/unit/tile all

signoff-function: signoff-function-tile
	$(SIGNOFF) run signoff/karshi_fru.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_karshi_fru -j $(SIGNOFF_JOBS)

signoff-function-tile:
	$(SIGNOFF) run signoff/fru_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_fru_tile -j $(SIGNOFF_JOBS)

signoff-early:
	$(SIGNOFF) run signoff/fru_tile.toml --early build/fru_tile/place.def --out build/signoff/early_fru_tile -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/karshi_fru.toml --early build/karshi_fru/place.def --out build/signoff/early_karshi_fru -j $(SIGNOFF_JOBS)

# SIGNOFF_FLAGS takes --record, and --release for a release run
SIGNOFF_FLAGS ?=

signoff-tile:
	$(SIGNOFF) run signoff/fru_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/karshi_fru.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Every level rebuilt to GDS and signed off, the project's own checks of
# the final layouts, and the hand-off views. Run it with make -k, so that a
# level that fails still leaves the rest to run.
.PHONY: own-checks
own-checks: checks check-scan scan-sim reset-sim equivalence check-slack
signoff: signoff-tile signoff-top own-checks handoff

ci:
	scripts/ci.sh

# Placed and final timing of both levels, and the final top in the shift
# mode, misses only where signoff/pending lists them
.PHONY: check-slack check-slack-case
check-slack:
	python3 scripts/check_slack.py --stage place --level fru_tile build/fru_tile/place.log --level karshi_fru build/karshi_fru/place.log
	python3 scripts/check_slack.py --stage final --level fru_tile build/fru_tile/final.log --level karshi_fru build/karshi_fru/final.log
	python3 scripts/check_slack.py --stage final_shift --level karshi_fru build/karshi_fru/final_shift.log

# The shift-mode case must fail on its negative hold
check-slack-case:
	! python3 scripts/check_slack.py --level fru_tile tests/cases/slack_bad.log --pending /dev/null
	mkdir -p build/checks
	! python3 scripts/check_slack.py --stage final_shift --level karshi_fru tests/cases/slack_shift_bad.log --pending /dev/null \
	  > build/checks/slack_shift_case.txt
	cat build/checks/slack_shift_case.txt
	grep -q "^karshi_fru_final_shift_hold_slack -4.6 ps FAIL$$" build/checks/slack_shift_case.txt

# Delivery-plan unit bench, and its entry-reuse check on an expectation in
# which one value overwrites an entry that its own group's task reads
.PHONY: plan-unit plan-unit-case
plan-unit:
	PLAN_OUT=$(CURDIR)/build/plan sh tests/unit/plan/run.sh

plan-unit-case: plan-unit
	! $(call run_simulation,tests/unit/plan/plan.f,plan_tb,1) +run=tests/cases/plan_reader_early.txt > build/plan/reader_early.log 2>&1
	grep -q "its entries' last reader" build/plan/reader_early.log
