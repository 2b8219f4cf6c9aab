# ECO
# A functional change after the layout is closed. Release 1.1's RTL and
# scripts stay as they are and make rebuilds its final database, which is the
# start. The RTL and test change is a patch that is applied to a copy of the
# sources, and the ECO stages edit the start database with the netlist delta
# between a synthesis of that copy and the routed netlist.
ECO_NAME := eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_COPIED := $(MEND_PATCH) $(SOURCE_COPIED)
START_BUILD := build/flow

ECO_MAKE = $(MAKE) --no-print-directory ECO=$(ECO_NAME) DESIGN_JSON=$(ECO_DESIGN) FLOW_BUILD=$(ECO_BUILD) \
  SIGNOFF_NAME=$(TOP)_$(ECO_NAME) START_BUILD=$(START_BUILD)

.PHONY: eco-source eco-synth eco eco-views eco-signoff handoff

ifndef ECO
# PATCHED COPY
$(ECO_BUILD)/keys/source.key: FORCE
	$(call content_key,$(ECO_PATCH) $(ECO_COPIED) eco/design.py,)

$(ECO_DESIGN): $(ECO_BUILD)/keys/source.key $(MEND_BUILD)/source.mk
	rm -rf $(ECO_SOURCE)
	cp -r $(MEND_SOURCE) $(ECO_SOURCE)
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 eco/design.py $(ECO_SOURCE) > $@.new
	mv -f $@.new $@

eco-source: $(ECO_DESIGN)

# The patched model passes its self-test, and the patched generator writes
# exactly the patched cases.
eco-cases-check: $(ECO_DESIGN)
	cd $(ECO_SOURCE) && python3 -m model.selftest
	rm -rf $(ECO_BUILD)/cases_check && cp -r $(ECO_SOURCE) $(ECO_BUILD)/cases_check
	cd $(ECO_BUILD)/cases_check && python3 tests/cases/generate.py > /dev/null
	diff -r -q $(ECO_SOURCE)/tests/cases $(ECO_BUILD)/cases_check/tests/cases

eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

eco: eco-synth final
	$(ECO_MAKE) final

eco-views: eco
	$(ECO_MAKE) views

handoff: eco
	$(ECO_MAKE) handoff-level

# eco2's copy holds eco1's change, and CI draws the mutants on eco2's RTL.
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_$(ECO_NAME).toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(ECO_NAME)_function

else ifeq ($(ECO),$(ECO_NAME))
# ECO STAGES
# Under ECO, FLOW_BUILD is the ECO's folder and the start comes from
# START_BUILD.
START_FINAL := $(START_BUILD)/final
DELTA_DIR := $(FLOW_BUILD)/delta
EDIT_DIR := $(FLOW_BUILD)/edit
REPAIR_DIR := $(FLOW_BUILD)/repair
EDITS := $(DELTA_DIR)/edits.tcl

$(KEYS)/delta.key: $(SYNTH_NETLIST) FORCE
	$(call content_key,$(SYNTH_NETLIST) $(START_FINAL)/final.v $(START_FINAL)/final.def $(STD_LIB_SLOW) eco/delta.py tests/netlist/netlist.py flow/defread.py,$(ECO) --justify-rare)

# Random patterns alone matched two bits of a frame count to the wrong layout
# nets, so the rare conditions of the changed cones are held as well.
$(EDITS): $(KEYS)/delta.key
	@mkdir -p $(DELTA_DIR)
	python3 eco/delta.py --justify-rare --routed $(START_FINAL)/final.v --def $(START_FINAL)/final.def --synthesized $(SYNTH_NETLIST) \
	  --liberty $(STD_LIB_SLOW) --prefix $(ECO) --edits $@.new --report $(DELTA_DIR)/delta.rpt
	mv -f $@.new $@

$(KEYS)/edit.key: $(EDITS) FORCE
	$(call content_key,$(EDITS) $(START_FINAL)/final.odb $(START_FINAL)/scan_chains.rpt $(SDC_FILES) $(KIT_FILES) eco/edit.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS) $(ECO))

$(EDIT_DIR)/edit.odb: $(KEYS)/edit.key
	@mkdir -p $(EDIT_DIR)
	INPUT_DB=$(START_FINAL)/final.odb STAGE_DIR=$(EDIT_DIR) EDITS=$(EDITS) ECO_NAME=$(ECO) START_CHAINS=$(START_FINAL)/scan_chains.rpt \
	  CORNERS="slow fast" $(call run_layout,eco/edit.tcl,$(EDIT_DIR)/edit.log)

# Before repair, sign-off's equivalence check proves the edit stage's layout
# against the ECO's synthesis, so that a wrong match of the delta stops the
# ECO here. The proof folder holds the two files that the check reads.
EDIT_PROOF := $(EDIT_DIR)/proof

$(KEYS)/edit_equivalence.key: $(EDIT_DIR)/edit.odb FORCE
	$(call content_key,$(EDIT_DIR)/edit.def $(SYNTH_NETLIST) signoff/$(SIGNOFF_NAME).toml,$(ECO))

$(EDIT_DIR)/equivalence.ok: $(KEYS)/edit_equivalence.key
	@rm -f $@
	rm -rf $(EDIT_PROOF)
	mkdir -p $(EDIT_PROOF)/final $(EDIT_PROOF)/synth
	cp $(EDIT_DIR)/edit.def $(EDIT_PROOF)/final/final.def
	cp $(SYNTH_NETLIST) $(EDIT_PROOF)/synth/$(TOP).v
	signoff run signoff/$(SIGNOFF_NAME).toml --only equiv -D flow=$(EDIT_PROOF) --out $(SIGNOFF_OUT)/$(ECO)_edit_equiv \
	  > $(EDIT_DIR)/equivalence.log 2>&1 || { cat $(EDIT_DIR)/equivalence.log; exit 1; }
	grep -q "^PASS  equiv" $(EDIT_DIR)/equivalence.log || { cat $(EDIT_DIR)/equivalence.log; exit 1; }
	touch $@

$(KEYS)/repair.key: $(EDIT_DIR)/edit.odb $(EDIT_DIR)/equivalence.ok FORCE
	$(call content_key,$(EDIT_DIR)/edit.odb $(EDIT_DIR)/eco_cells.txt $(SDC_FILES) $(KIT_FILES) eco/repair.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS))

$(REPAIR_DIR)/repair.odb: $(KEYS)/repair.key
	@mkdir -p $(REPAIR_DIR)
	INPUT_DB=$(EDIT_DIR)/edit.odb NEW_CELLS=$(EDIT_DIR)/eco_cells.txt STAGE_DIR=$(REPAIR_DIR) CORNERS="slow fast" \
	  $(call run_layout,eco/repair.tcl,$(REPAIR_DIR)/repair.log)

$(KEYS)/final.key: $(REPAIR_DIR)/repair.odb FORCE
	$(call content_key,$(REPAIR_DIR)/repair.odb $(SDC_FILES) $(KIT_FILES) flow/final.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS))

$(FINAL_DB): $(KEYS)/final.key
	@mkdir -p $(FINAL_DIR)
	INPUT_DB=$(REPAIR_DIR)/repair.odb STAGE_DIR=$(FINAL_DIR) CORNERS="slow fast" $(call run_layout,flow/final.tcl,$(FINAL_DIR)/final.log)
	cp $(EDIT_DIR)/scan_chains.rpt $(FINAL_DIR)/scan_chains.rpt
	$(call draw_layout,$(FINAL_DIR)/final.def,$(FINAL_DIR)/final)
endif

ifneq ($(filter $(ECO),$(ECO_NAME) spares),)
# PICTURE OF THE NEW CELLS
$(FINAL_DIR)/new_cells.txt: $(FINAL_DB) eco/new_cells.py
	python3 eco/new_cells.py $(START_FINAL)/final.def $(FINAL_DIR)/final.def > $@.new
	mv -f $@.new $@

$(FINAL_DIR)/eco_cells.png: $(FINAL_DIR)/new_cells.txt eco/picture.py
	python3 eco/picture.py --def $(FINAL_DIR)/final.def --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
	  --new-cells $(FINAL_DIR)/new_cells.txt --png $@

reports: $(FINAL_DIR)/eco_cells.png
endif
