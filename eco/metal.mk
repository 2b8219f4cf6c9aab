# METAL-ONLY CHANGES
# The spares layout adds spare cells to eco1's routed database in free sites,
# and eco2 is a functional change made on it in metal alone. Each has its own
# build folder and sign-off configuration.
SPARES_BUILD := build/spares
ECO2_NAME := eco2
ECO2_BUILD := build/$(ECO2_NAME)
ECO2_SOURCE := $(ECO2_BUILD)/src
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_PATCH := eco/$(ECO2_NAME).patch

.PHONY: eco2-source eco2-cases-check eco2-function

ifndef ECO
# PATCHED COPY
# eco2's patch applies after eco1's, on a copy of eco1's patched sources.
$(ECO2_BUILD)/keys/source.key: FORCE
	$(call content_key,$(ECO_PATCH) $(ECO2_PATCH) $(ECO_COPIED) eco/design.py,)

$(ECO2_DESIGN): $(ECO2_BUILD)/keys/source.key $(ECO_DESIGN)
	rm -rf $(ECO2_SOURCE)
	cp -r $(ECO_SOURCE) $(ECO2_SOURCE)
	patch -p1 -s -d $(ECO2_SOURCE) < $(ECO2_PATCH)
	python3 eco/design.py $(ECO2_SOURCE) > $@.new
	mv -f $@.new $@

eco2-source: $(ECO2_DESIGN)

eco2-cases-check: $(ECO2_DESIGN)
	cd $(ECO2_SOURCE) && python3 -m model.selftest
	rm -rf $(ECO2_BUILD)/cases_check && cp -r $(ECO2_SOURCE) $(ECO2_BUILD)/cases_check
	cd $(ECO2_BUILD)/cases_check && python3 tests/cases/generate.py > /dev/null
	diff -r -q $(ECO2_SOURCE)/tests/cases $(ECO2_BUILD)/cases_check/tests/cases

eco2-function: $(ECO2_DESIGN)
	signoff run signoff/$(TOP)_$(ECO2_NAME).toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/$(ECO2_NAME)_function

# LEVELS
SPARES_MAKE = $(MAKE) --no-print-directory ECO=spares DESIGN_JSON=$(ECO_DESIGN) FLOW_BUILD=$(SPARES_BUILD) \
  SIGNOFF_NAME=$(TOP)_spares START_BUILD=$(ECO_BUILD) HANDOFF_DIR=build/handoff_spares \
  HANDOFF_REPORTS=$(SPARES_BUILD)/changes/spare_map.txt
ECO2_MAKE = $(MAKE) --no-print-directory ECO=$(ECO2_NAME) DESIGN_JSON=$(ECO2_DESIGN) FLOW_BUILD=$(ECO2_BUILD) \
  SIGNOFF_NAME=$(TOP)_$(ECO2_NAME) START_BUILD=$(SPARES_BUILD) HANDOFF_DIR=build/handoff_$(ECO2_NAME)

.PHONY: spares spares-signoff spares-handoff eco2 eco2-signoff eco2-handoff

spares: eco
	$(SPARES_MAKE) final

spares-signoff: spares
	$(SPARES_MAKE) signoff-level

spares-handoff: spares
	$(SPARES_MAKE) view-checks handoff-level

eco2: spares $(ECO2_DESIGN)
	$(ECO2_MAKE) synth final

eco2-signoff: eco2
	$(ECO2_MAKE) signoff-level

eco2-handoff: eco2
	$(ECO2_MAKE) view-checks handoff-level
endif

# METAL LEVELS
# Under ECO=spares, ECO=eco2 or ECO=eco3, FLOW_BUILD is the level's folder
# and the start comes from START_BUILD. Each level writes a patched DEF that
# changes placement or connections only, and the nets that the router must
# add; the router holds every other wire. eco3 takes the portrait
# derivative's spare map, written at its floorplan, as SPARE_MAP.
METAL_LEVELS := spares $(ECO2_NAME) eco3
ifneq ($(filter $(ECO),$(METAL_LEVELS)),)
START_FINAL := $(START_BUILD)/final
ROUTE_DIR := $(FLOW_BUILD)/route
ROUTE_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
METAL_CHANGES := $(FLOW_BUILD)/changes

# Lattice radius and the bound on the distance from a cell to a full island,
# in um, from the plan's Spare cells section.
SPARE_RADIUS := 135
SPARE_BOUND := 150
# The mapping's bound: the islands' own, but eco3's (eco/eco3.mk).
MAP_BOUND = $(if $(filter eco3,$(ECO)),$(ECO3_MAP_BOUND),$(SPARE_BOUND))
SPARE_MAP := $(if $(filter spares,$(ECO)),$(METAL_CHANGES),$(START_BUILD)/changes)/spare_map.txt

ifeq ($(ECO),spares)
# SPARE ISLANDS
# The leaf nets that take a spare flop are routed anew on the layers they had.
METAL_LAYERS := Metal1-Metal5

$(KEYS)/changes.key: FORCE
	$(call content_key,$(START_FINAL)/final.def $(ROUTE_LEFS) eco/spares.py flow/defread.py flow/lef.py flow/rules_check.py,$(SPARE_RADIUS) $(SPARE_BOUND))

$(METAL_CHANGES)/patched.def: $(KEYS)/changes.key
	@mkdir -p $(METAL_CHANGES)
	python3 eco/spares.py --def $(START_FINAL)/final.def --lef $(ROUTE_LEFS) --radius $(SPARE_RADIUS) --bound $(SPARE_BOUND) \
	  --out-def $@.new --map $(METAL_CHANGES)/spare_map.txt --nets $(METAL_CHANGES)/nets.txt --reroute $(METAL_CHANGES)/reroute.txt \
	  --report $(METAL_CHANGES)/spares.rpt \
	  > $(METAL_CHANGES)/spares.log 2>&1 || { tail -5 $(METAL_CHANGES)/spares.log; exit 1; }
	cp $(START_FINAL)/scan_chains.rpt $(METAL_CHANGES)/scan_chains.rpt
	: > $(METAL_CHANGES)/extend.txt
	: > $(METAL_CHANGES)/trim.txt
	mv -f $@.new $@
endif

ifneq ($(filter $(ECO),$(ECO2_NAME) eco3),)
# DELTA AND ITS SPARES
# The delta justifies the rare nets of the changed cones, which the STATUS
# read decode needs, and the mapping puts it onto free spares within the
# mapping's bound (MAP_BOUND), in metal on the layers that the plan lets the
# change use. eco2 and eco3 change Metal1 to Metal4. Nets that gain loads may
# run on Metal5, and the router keeps a net's wires only within its range, so
# its range takes Metal5 in, while nets are routed anew or cut back only
# within Metal1 to Metal4. The global router gets no capacity above Metal4,
# Via4 is blocked on every Metal5 track, an extended net's old wiring is held,
# and the route fails where a net still gains wiring on Metal5 after six rounds.
# Sign-off holds Metal5 and above unchanged.
MAP_LAYERS := Metal1-Metal4
METAL_LAYERS := Metal1-Metal5
DELTA_DIR := $(FLOW_BUILD)/delta

# eco3's delta may also give a moved gate pin a constant, which takes a tie
# of the islands (the ID bits that turn to 0).
DELTA_OPTIONS := --justify-rare $(if $(filter eco3,$(ECO)),--constant-mends)

$(KEYS)/delta.key: $(SYNTH_NETLIST) FORCE
	$(call content_key,$(SYNTH_NETLIST) $(START_FINAL)/final.v $(START_FINAL)/final.def $(STD_LIB_SLOW) eco/delta.py tests/netlist/netlist.py flow/defread.py,$(ECO) $(DELTA_OPTIONS))

$(DELTA_DIR)/edits.tcl: $(KEYS)/delta.key
	@mkdir -p $(DELTA_DIR)
	python3 eco/delta.py $(DELTA_OPTIONS) --routed $(START_FINAL)/final.v --def $(START_FINAL)/final.def --synthesized $(SYNTH_NETLIST) \
	  --liberty $(STD_LIB_SLOW) --prefix $(ECO) --edits $@.new --report $(DELTA_DIR)/delta.rpt
	mv -f $@.new $@

# eco3's cones need more inverters and a21oi gates than the islands near them
# hold, so an inverter may also take a spare nor2 or xnor2 with its B input
# left low, and a cell that finds no spare takes an alternative network. Its
# spares are chosen by the distance to each load as well as to the mean of
# their cells, since its cones run from the record stream's registers to the
# ring registers.
MAP_OPTIONS := $(if $(filter eco3,$(ECO)),--alternatives --load-cost)

$(KEYS)/changes.key: $(DELTA_DIR)/edits.tcl FORCE
	$(call content_key,$(DELTA_DIR)/edits.tcl $(START_FINAL)/final.def $(SPARE_MAP) $(START_FINAL)/scan_chains.rpt $(ROUTE_LEFS) $(STD_LIB_SLOW) \
	  eco/map_spares.py flow/defread.py flow/lef.py flow/rules_check.py,$(MAP_BOUND) $(MAP_LAYERS)$(if $(MAP_OPTIONS), $(MAP_OPTIONS)))

$(METAL_CHANGES)/patched.def: $(KEYS)/changes.key
	rm -rf $(METAL_CHANGES) $(METAL_CHANGES).new
	python3 eco/map_spares.py --edits $(DELTA_DIR)/edits.tcl --def $(START_FINAL)/final.def --spare-map $(SPARE_MAP) \
	  --chains $(START_FINAL)/scan_chains.rpt --lef $(ROUTE_LEFS) --liberty $(STD_LIB_SLOW) --bound $(MAP_BOUND) \
	  --layers $(MAP_LAYERS) $(MAP_OPTIONS) --out $(METAL_CHANGES).new > $(FLOW_BUILD)/map.log 2>&1 || { tail -20 $(FLOW_BUILD)/map.log; exit 1; }
	mv $(METAL_CHANGES).new $(METAL_CHANGES)
endif

# ROUTING OF THE CHANGED NETS
$(KEYS)/route.key: $(METAL_CHANGES)/patched.def FORCE
	$(call content_key,$(METAL_CHANGES)/patched.def $(METAL_CHANGES)/nets.txt $(METAL_CHANGES)/extend.txt $(METAL_CHANGES)/reroute.txt $(METAL_CHANGES)/trim.txt \
	  $(START_FINAL)/final.def $(ROUTE_LEFS) eco/route_nets.py eco/route_nets.tcl flow/defread.py flow/lef.py flow/rules_check.py,$(LAYOUT_VERSION) $(THREADS) $(METAL_LAYERS) $(MAP_LAYERS))

$(ROUTE_DIR)/routed.def: $(KEYS)/route.key
	@mkdir -p $(ROUTE_DIR)
	python3 eco/route_nets.py --def $(METAL_CHANGES)/patched.def --nets $(METAL_CHANGES)/nets.txt \
	  --extend $(METAL_CHANGES)/extend.txt --reroute $(METAL_CHANGES)/reroute.txt --trimmed $(METAL_CHANGES)/trim.txt --layers $(METAL_LAYERS) \
	  $(if $(MAP_LAYERS),--new-layers $(MAP_LAYERS)) \
	  --lef $(ROUTE_LEFS) --work $(ROUTE_DIR)/work --out $@ --router "$(ROUTE_COMMAND)" --reference $(START_FINAL)/final.def \
	  > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }

$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/routed.def eco/read_def.tcl
	LEF_FILES="$(ROUTE_LEFS)" DEF_FILE=$< OUTPUT_DB=$@ $(call run_layout,eco/read_def.tcl,$(ROUTE_DIR)/read_def.log)

# FILL AND FINAL DATABASE
$(KEYS)/final.key: $(ROUTE_DIR)/routed.odb FORCE
	$(call content_key,$(ROUTE_DIR)/routed.def $(SDC_FILES) $(KIT_FILES) flow/final.tcl eco/read_def.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS))

$(FINAL_DB): $(KEYS)/final.key
	@mkdir -p $(FINAL_DIR)
	INPUT_DB=$(ROUTE_DIR)/routed.odb STAGE_DIR=$(FINAL_DIR) CORNERS="slow fast" $(call run_layout,flow/final.tcl,$(FINAL_DIR)/final.log)
	cp $(METAL_CHANGES)/scan_chains.rpt $(FINAL_DIR)/scan_chains.rpt
	$(call draw_layout,$(FINAL_DIR)/final.def,$(FINAL_DIR)/final)

# SPARES LEFT
# The spare map against the final layout, the spares still free, and the
# distance from each cell to the nearest island with every type free. eco3's
# report lists each island that it used, and its hand-off takes the map of the
# spares left free.
SPARE_CHECK_OPTIONS := $(if $(filter eco3,$(ECO)),--by-island --left $(FINAL_DIR)/spare_map_left.txt)

$(FINAL_DIR)/spare_check.rpt: $(FINAL_DB) $(SPARE_MAP) eco/spare_check.py flow/defread.py flow/lef.py
	python3 eco/spare_check.py --def $(FINAL_DIR)/final.def --lef $(ROUTE_LEFS) --map $(SPARE_MAP) --bound $(SPARE_BOUND) \
	  $(SPARE_CHECK_OPTIONS) --report $@.new
	mv -f $@.new $@

reports: $(FINAL_DIR)/spare_check.rpt

$(FINAL_DIR)/spare_map_left.txt: $(FINAL_DIR)/spare_check.rpt ;

ifneq ($(filter $(ECO),$(ECO2_NAME) eco3),)
# PICTURE OF THE USED SPARES AND THE NETS ROUTED
$(FINAL_DIR)/used_spares.txt: $(FINAL_DIR)/spare_check.rpt
	python3 eco/spare_check.py --def $(FINAL_DIR)/final.def --lef $(ROUTE_LEFS) --map $(SPARE_MAP) --bound $(SPARE_BOUND) \
	  $(SPARE_CHECK_OPTIONS) --report $(FINAL_DIR)/spare_check.rpt --used $@

$(FINAL_DIR)/eco_cells.png: $(FINAL_DIR)/used_spares.txt eco/picture.py
	cat $(METAL_CHANGES)/nets.txt $(METAL_CHANGES)/extend.txt $(METAL_CHANGES)/reroute.txt > $(FINAL_DIR)/changed_nets.txt
	python3 eco/picture.py --def $(FINAL_DIR)/final.def --lef $(ROUTE_LEFS) --new-cells $< --nets $(FINAL_DIR)/changed_nets.txt --png $@

reports: $(FINAL_DIR)/eco_cells.png
endif
endif
