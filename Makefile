include flow/flow.mk
include eco/eco.mk

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

.PHONY: model-check cases-check bench function ci

# MODEL AND CASES
model-check:
	python3 -m model.selftest

# The committed cases must be what the generator writes today.
cases-check:
	python3 tests/cases/generate.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# FUNCTION
bench:
	tb/run.sh all

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# CONTINUOUS INTEGRATION
ci: model-check cases-check function eco-cases-check eco-function flow early
