# Model, testbench and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS := fru_tile karshi_fru

.PHONY: model model-test bench signoff-function signoff-function-tile signoff-early signoff signoff-top signoff-tile ci

model:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

bench:
	tests/tb/run.sh

signoff-function: signoff-function-tile
	$(SIGNOFF) run signoff/karshi_fru.toml --only lock,design,bench,mutants --out build/signoff/function_karshi_fru -j $(SIGNOFF_JOBS)

signoff-function-tile:
	$(SIGNOFF) run signoff/fru_tile.toml --only lock,design,bench,mutants --out build/signoff/function_fru_tile -j $(SIGNOFF_JOBS)

signoff-early:
	$(SIGNOFF) run signoff/fru_tile.toml --early build/fru_tile/place.def --out build/signoff/early_fru_tile -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/karshi_fru.toml --early build/karshi_fru/place.def --out build/signoff/early_karshi_fru -j $(SIGNOFF_JOBS)

signoff-tile:
	$(SIGNOFF) run signoff/fru_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/karshi_fru.toml -j $(SIGNOFF_JOBS)

signoff: handoff signoff-tile signoff-top

ci:
	scripts/ci.sh

# Placed and final timing of both levels, misses only where signoff/pending lists them
.PHONY: check-slack check-slack-case
check-slack:
	python3 scripts/check_slack.py --stage place --level fru_tile build/fru_tile/place.log --level karshi_fru build/karshi_fru/place.log
	python3 scripts/check_slack.py --stage final --level fru_tile build/fru_tile/final.log --level karshi_fru build/karshi_fru/final.log

check-slack-case:
	! python3 scripts/check_slack.py --level fru_tile tests/cases/slack_bad.log --pending /dev/null
