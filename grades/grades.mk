# SPEED GRADES
# A grade lays release 1.2's function out anew at a shorter core period. Its
# sources are the ECO's patched copy with the grade's own RTL patch where it
# has one, its settings are grades/GRADE.mk, it builds in build/GRADE and
# signs off with signoff/TOP_GRADE.toml.
GRADE_NAME := s160
include grades/$(GRADE_NAME).mk

GRADE_BUILD := build/$(GRADE_NAME)
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_PATCH := $(wildcard grades/$(GRADE_NAME).patch)

GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME) DESIGN_JSON=$(GRADE_DESIGN) FLOW_BUILD=$(GRADE_BUILD) \
  SIGNOFF_NAME=$(TOP)_$(GRADE_NAME) FEED_POINTS=signoff/$(TOP)_$(GRADE_NAME).power.toml \
  HANDOFF_DIR=build/handoff_$(GRADE_NAME) $($(GRADE_NAME)_SETTINGS)

.PHONY: grade-source grade-place grade grade-views grade-signoff grade-handoff grade-function grade-flow grade-latency

ifndef GRADE
# SOURCES OF THE GRADE
$(GRADE_BUILD)/keys/source.key: FORCE
	$(call content_key,$(ECO_PATCH) $(ECO_COPIED) eco/design.py $(GRADE_PATCH) grades/design.py grades/$(GRADE_NAME).mk,)

$(GRADE_DESIGN): $(GRADE_BUILD)/keys/source.key $(ECO_DESIGN)
	rm -rf $(GRADE_SOURCE)
	cp -r $(ECO_SOURCE) $(GRADE_SOURCE)
	$(if $(GRADE_PATCH),patch -p1 -s -d $(GRADE_SOURCE) < $(GRADE_PATCH))
	python3 eco/design.py $(GRADE_SOURCE) | python3 grades/design.py --core-period $($(GRADE_NAME)_CORE_PERIOD) \
	  --sdc $($(GRADE_NAME)_FUNC_SDC) > $@.new
	mv -f $@.new $@

grade-source: $(GRADE_DESIGN)

grade-place: $(GRADE_DESIGN)
	$(GRADE_MAKE) place

grade: $(GRADE_DESIGN)
	$(GRADE_MAKE) final

grade-views: grade
	$(GRADE_MAKE) views

grade-signoff: grade
	$(GRADE_MAKE) signoff-level

grade-handoff: grade
	$(GRADE_MAKE) view-checks handoff-level

grade-function: $(GRADE_DESIGN)
	signoff run signoff/$(TOP)_$(GRADE_NAME).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(GRADE_NAME)_function

grade-flow: $(GRADE_DESIGN)
	$(GRADE_MAKE) flow early

# FABRIC LATENCY IN TIME
# The copy's workload run at the first-beat latency that the bench's 64 cycles
# at 133 MHz become at the grade's clock, and at 96 cycles, each within 240
# cycles a macroblock.
GRADE_LATENCIES := 77 96
WORKLOAD_RUN := python3 -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+case=workload" in run.split()))'

grade-latency: $(GRADE_DESIGN)
	cd $(GRADE_SOURCE) && BUILD_DIR=$(abspath $(GRADE_BUILD))/latency tb/run.sh build
	@status=0; \
	run=$$($(WORKLOAD_RUN) $(GRADE_SOURCE)/design.json) || exit 1; \
	for latency in $(GRADE_LATENCIES); do \
	  arguments=$$(echo "$$run" | sed "s/+latency=[0-9]*/+latency=$$latency/"); \
	  case " $$arguments " in *" +latency=$$latency "*) ;; *) echo "no latency in the workload run: $$run"; exit 1 ;; esac; \
	  (cd $(GRADE_SOURCE) && BUILD_DIR=$(abspath $(GRADE_BUILD))/latency \
	    PERIOD_NS=$(call design_period,core_clk,$(GRADE_DESIGN)) tb/run.sh run $$arguments) \
	    > $(GRADE_BUILD)/latency/workload_$$latency.log 2>&1 || status=1; \
	  cycles=$$(sed -n 's/^FIGURE mb_cycles //p' $(GRADE_BUILD)/latency/workload_$$latency.log); \
	  grep -q '^BENCH PASS' $(GRADE_BUILD)/latency/workload_$$latency.log || status=1; \
	  echo "latency $$latency cycles: $${cycles:-none} cycles a macroblock"; \
	  awk -v cycles="$$cycles" 'BEGIN { exit !(cycles != "" && cycles <= 240) }' || status=1; \
	done; \
	exit $$status
endif
