# ECO3 ON THE PORTRAIT DERIVATIVE
# eco3 is a functional change made in metal alone on the portrait
# derivative's routed database, with the spare islands that its floorplan
# placed. Its patch applies after eco1's and eco2's, on a copy of eco2's
# patched sources. It builds in build/portrait_eco3.
ECO3_NAME := eco3
ECO3_LEVEL := portrait_eco3
ECO3_BUILD := build/$(ECO3_LEVEL)
ECO3_SOURCE := $(ECO3_BUILD)/src
ECO3_DESIGN := $(ECO3_BUILD)/design.json
ECO3_PATCH := eco/$(ECO3_NAME).patch

# The mapping's bound on the distance from a spare to the mean of its cells,
# in um. On release 1.8's portrait the ID change's gates beside the ring
# registers have one island within the plan's 150 um, so eco3 maps within
# 180 um, the least bound of those tried (150, 160, 170, 180) at which its
# mapping completes. The plan's aim stays 150 um, and the miss is listed.
ECO3_MAP_BOUND := 180

.PHONY: eco3-source eco3-cases-check eco3-function

ifndef ECO
# PATCHED COPY
$(ECO3_BUILD)/keys/source.key: FORCE
	$(call content_key,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO_COPIED) eco/design.py,)

$(ECO3_DESIGN): $(ECO3_BUILD)/keys/source.key $(ECO2_DESIGN)
	rm -rf $(ECO3_SOURCE)
	cp -r $(ECO2_SOURCE) $(ECO3_SOURCE)
	find $(ECO3_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(ECO3_SOURCE) < $(ECO3_PATCH)
	python3 eco/design.py $(ECO3_SOURCE) > $@.new
	mv -f $@.new $@

eco3-source: $(ECO3_DESIGN)

eco3-cases-check: $(ECO3_DESIGN)
	cd $(ECO3_SOURCE) && python3 -m model.selftest
	rm -rf $(ECO3_BUILD)/cases_check && cp -r $(ECO3_SOURCE) $(ECO3_BUILD)/cases_check
	cd $(ECO3_BUILD)/cases_check && python3 tests/cases/generate.py > /dev/null
	diff -r -q $(ECO3_SOURCE)/tests/cases $(ECO3_BUILD)/cases_check/tests/cases

eco3-function: $(ECO3_DESIGN)
	signoff run signoff/$(TOP)_$(ECO3_LEVEL).toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/$(ECO3_LEVEL)_function
endif

# LEVEL
# The metal stages are those of eco/metal.mk under ECO=eco3, started from the
# portrait derivative's final database with the spare map of its floorplan.
ECO3_MAKE = $(MAKE) --no-print-directory ECO=$(ECO3_NAME) DESIGN_JSON=$(ECO3_DESIGN) FLOW_BUILD=$(ECO3_BUILD) \
  SIGNOFF_NAME=$(TOP)_$(ECO3_LEVEL) START_BUILD=$(PORTRAIT_BUILD) SPARE_MAP=$(PORTRAIT_SPARE_MAP) \
  FEED_POINTS=signoff/$(TOP)_$(ECO3_LEVEL).power.toml HANDOFF_DIR=build/handoff_$(ECO3_LEVEL) \
  HANDOFF_REPORTS="$(ECO3_BUILD)/final/spare_check.rpt $(ECO3_BUILD)/final/spare_map_left.txt $(ECO3_BUILD)/changes/map.rpt"

.PHONY: eco3-synth eco3-delta eco3-map eco3 eco3-signoff eco3-handoff

ifndef ECO
eco3-synth: $(ECO3_DESIGN)
	$(ECO3_MAKE) synth

eco3-delta: $(ECO3_DESIGN)
	$(ECO3_MAKE) synth $(ECO3_BUILD)/delta/edits.tcl

eco3-map: portrait $(ECO3_DESIGN)
	$(ECO3_MAKE) synth $(ECO3_BUILD)/changes/patched.def

eco3: portrait $(ECO3_DESIGN)
	$(ECO3_MAKE) synth final

eco3-signoff: eco3
	$(ECO3_MAKE) signoff-level

eco3-handoff: eco3
	$(ECO3_MAKE) view-checks handoff-level
endif

# STOP ON A DELTA THAT THE ISLANDS CANNOT HOLD
# eco3's delta with six more copies of its a22oi_1 near the ring registers
# must stop the mapping, naming the cell type and the place that lacks one.
# The copies read the holding flop's output, so the stop may come at that
# flop, whose loads they move.
# The gate is found by its type, since synthesis names it anew, and the
# mapping runs with eco3's own options.
ECO3_STOP := $(ECO3_BUILD)/map_stop
ECO3_STOP_COPIES := 6

.PHONY: eco3-map-stop

eco3-map-stop: eco3-map
	rm -rf $(ECO3_STOP) && mkdir -p $(ECO3_STOP)
	python3 eco/overload_delta.py --edits $(ECO3_BUILD)/delta/edits.tcl --master sg13g2_a22oi_1 --copies $(ECO3_STOP_COPIES) --out $(ECO3_STOP)/edits.tcl
	if python3 eco/map_spares.py --edits $(ECO3_STOP)/edits.tcl --def $(PORTRAIT_BUILD)/final/final.def \
	  --spare-map $(PORTRAIT_SPARE_MAP) --chains $(PORTRAIT_BUILD)/final/scan_chains.rpt --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
	  --liberty $(STD_LIB_SLOW) --bound $(ECO3_MAP_BOUND) --alternatives --load-cost --out $(ECO3_STOP)/changes > $(ECO3_STOP)/map.log 2>&1; then \
	  echo "eco3-map-stop: the mapping took a delta with six more a22oi_1"; exit 1; fi
	grep -E "^map_spares: no free sg13g2_[a-z0-9_]+ spare within $(ECO3_MAP_BOUND) um of \([0-9.]+, [0-9.]+\)" $(ECO3_STOP)/map.log
