include flow/flow.mk
include eco/eco.mk
include eco/metal.mk
include grades/grades.mk
include derivatives/portrait.mk
include eco/eco3.mk

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

.PHONY: model-check cases-check bench function release-defs signoff ci

# MODEL AND CASES
# The committed cases must be what the generator writes today, and the
# mended copy's generator must write exactly the mended copy's cases.
model-check: $(MEND_BUILD)/source.mk
	python3 -m model.selftest
	cd $(MEND_SOURCE) && python3 -m model.selftest

cases-check: $(MEND_BUILD)/source.mk
	python3 tests/cases/generate.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	rm -rf $(MEND_BUILD)/cases_check && cp -r $(MEND_SOURCE) $(MEND_BUILD)/cases_check
	cd $(MEND_BUILD)/cases_check && python3 tests/cases/generate.py > /dev/null
	diff -r -q $(MEND_SOURCE)/tests/cases $(MEND_BUILD)/cases_check/tests/cases

# FUNCTION
bench: $(MEND_BUILD)/source.mk
	cd $(MEND_SOURCE) && BUILD_DIR=$(abspath build/bench/verilator) tb/run.sh all

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/function

# RELEASE
# Release 1.1's level and its sign-off, the eco1 ECO's, the 160 MHz grade's,
# the spares layout's, eco2's, the portrait derivative's and eco3's on it.
# The six levels before eco3 must rebuild to release 1.9's final DEFs
# (signoff/release_defs.sha256), the grade's pin table must be release 1.2's,
# and eco3's mapping must stop on a delta that the islands cannot hold.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(ECO_MAKE) signoff-level || status=1; \
	$(MAKE) --no-print-directory grade || status=1; \
	$(GRADE_MAKE) signoff-level || status=1; \
	$(MAKE) --no-print-directory grade-latency || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(SPARES_MAKE) signoff-level || status=1; \
	$(MAKE) --no-print-directory eco2 || status=1; \
	$(ECO2_MAKE) signoff-level || status=1; \
	$(MAKE) --no-print-directory portrait || status=1; \
	$(MAKE) --no-print-directory release-defs || status=1; \
	$(PORTRAIT_MAKE) signoff-level || status=1; \
	$(MAKE) --no-print-directory eco3 || status=1; \
	$(MAKE) --no-print-directory eco3-map-stop || status=1; \
	$(ECO3_MAKE) signoff-level || status=1; \
	exit $$status

release-defs:
	sha256sum -c signoff/release_defs.sha256
	python3 flow/pin_positions.py build/eco1/final/final.def build/release_1_2_pins.txt --source "release 1.2's final DEF"
	diff build/release_1_2_pins.txt grades/release_1_2_pins.txt

# CONTINUOUS INTEGRATION
# The model, the cases and every copy of the sources come first. Then the
# function checks and the layout flows run side by side, since the checks are
# mostly single-threaded simulation; the checks' output follows the flows'.
# A lane that fails, or whose status is missing, fails the target.
CI_CHECKS := rules-bad-input reset-crossings-bad-input function eco-cases-check eco-function eco2-cases-check eco2-function \
  eco3-cases-check eco3-function grade-function grade-latency
CI_LAYOUT := flow early grade-flow portrait-flow
CI_DIR := build/ci

.PHONY: ci-checks ci-layout

ci: model-check cases-check
	$(MAKE) --no-print-directory $(ECO_DESIGN) $(ECO2_DESIGN) $(ECO3_DESIGN) $(GRADE_DESIGN)
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/checks.rc $(CI_DIR)/checks.log
	@( $(MAKE) --no-print-directory ci-checks > $(CI_DIR)/checks.log 2>&1; echo $$? > $(CI_DIR)/checks.rc ) & \
	status=0; \
	$(MAKE) --no-print-directory ci-layout || status=1; \
	wait; \
	echo "== function checks, run beside the layout flows ($(CI_DIR)/checks.log) =="; \
	cat $(CI_DIR)/checks.log; \
	checks=$$(cat $(CI_DIR)/checks.rc 2> /dev/null); \
	echo "function checks: exit $${checks:-missing}"; \
	[ "$$checks" = 0 ] || status=1; \
	exit $$status

ci-checks: $(CI_CHECKS)

ci-layout: $(CI_LAYOUT)
