# DESIGN
# Every level carries the reset handshake mend, a patch that make applies to a
# copy of release 1.1's sources, which stay as they were. The copy is an
# included makefile's prerequisite, so make writes it and starts again before
# it reads the design's file list.
TOP ?= hoarfrost_me
SOURCE_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/models/*.sv model/*.py tests/cases/*.py tests/cases/*/*.hex)
MEND_BUILD := build/handshake_reset
MEND_SOURCE := $(MEND_BUILD)/src
MEND_DESIGN := $(MEND_BUILD)/design.json
MEND_PATCH := eco/handshake_reset.patch
DESIGN_JSON ?= $(MEND_DESIGN)

-include $(MEND_BUILD)/source.mk

$(MEND_BUILD)/keys/source.key: FORCE
	$(call content_key,$(MEND_PATCH) $(SOURCE_COPIED) eco/design.py,)

$(MEND_BUILD)/source.mk: $(MEND_BUILD)/keys/source.key
	rm -rf $(MEND_SOURCE)
	mkdir -p $(MEND_SOURCE)/tests
	cp -r rtl tb model design.json $(MEND_SOURCE)/
	cp -r tests/cases $(MEND_SOURCE)/tests/
	patch -p1 -s -d $(MEND_SOURCE) < $(MEND_PATCH)
	python3 eco/design.py $(MEND_SOURCE) > $(MEND_DESIGN).new
	mv -f $(MEND_DESIGN).new $(MEND_DESIGN)
	echo "MEND_COPIED := $(MEND_SOURCE)" > $@
FLOW_BUILD ?= build/flow
THREADS ?= 8

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
design_period = $(shell python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == sys.argv[2]))' $(2) $(1) 2>/dev/null)
export RTL_FILES := $(call design_list,files)
export RTL_INCLUDES := $(call design_list,inc)

# KIT
# Cells and technology come from the flow platform's copies, which are the
# ones sign-off reads. Each SRAM's LEF and GDS are taken where sign-off finds
# them by name, the platform first. SRAM timing comes from the kit, because
# the platform's copies give the read data's capacitance limit in farads.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
sram_view = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1).$(2) $(KIT)/sg13g2_sram/$(2)/$(1).$(2)))
sram_libs = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(1).lib)

export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export STD_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(call sram_view,$(sram),lef))
export STD_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(foreach sram,$(SRAMS),$(call sram_view,$(sram),gds))
export STD_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STD_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STD_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIBS_SLOW := $(call sram_libs,slow_1p08V_125C)
export SRAM_LIBS_TYP := $(call sram_libs,typ_1p20V_25C)
export SRAM_LIBS_FAST := $(call sram_libs,fast_1p32V_m55C)
export RC_FILE := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_FILES := $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(STD_LIB_SLOW) $(STD_LIB_FAST) $(SRAM_LIBS_SLOW) $(SRAM_LIBS_FAST) $(RC_FILE)

# CONSTRAINTS
# The functional mode's file sets the core period; a speed grade names its
# own. Each mode's file, by name.
FUNC_SDC ?= constraints/func.sdc
export SDC := $(FUNC_SDC)
SDC_FILES := $(sort $(wildcard constraints/*.sdc) $(FUNC_SDC)) /opt/signoff/sdc.tcl
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := constraints/shift.sdc

export TOP THREADS
export PYTHONDONTWRITEBYTECODE := 1

# STAGES
SYNTH_DIR := $(FLOW_BUILD)/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR := $(FLOW_BUILD)/place
CTS_DIR := $(FLOW_BUILD)/cts
GRT_DIR := $(FLOW_BUILD)/grt
DRT_DIR := $(FLOW_BUILD)/drt
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(FLOW_BUILD)/views
EQUIV_DIR := $(FLOW_BUILD)/equivalence
KEYS := $(FLOW_BUILD)/keys

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACE_CHECKED := $(PLACE_DIR)/check_place.ok
CURSOR_CHECKED := $(PLACE_DIR)/cursor_inputs.ok
CTS_DB := $(CTS_DIR)/cts.odb
GRT_DB := $(GRT_DIR)/grt.odb
DRT_DB := $(DRT_DIR)/drt.odb
FINAL_DB := $(FINAL_DIR)/final.odb
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
MANUFACTURABILITY_RPT := $(FINAL_DIR)/manufacturability.rpt
EQUIV_PASSED := $(EQUIV_DIR)/equivalence.ok

LAYOUT_SCRIPTS := flow/rules.tcl flow/scan.tcl flow/checks.tcl flow/load.tcl flow/clocks.tcl

include tools/tools.mk

# A stage is redone when the content of its inputs changes. Each key file
# holds the checksums of those inputs and the settings, and is rewritten only
# when they differ, so its date moves only with the content.
define content_key
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(sort $(1)); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: synth floorplan place check-place cursor-inputs equivalence flow early cts grt drt final gds views manufacturability signoff-level FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
check-place: $(PLACE_CHECKED)
cursor-inputs: $(CURSOR_CHECKED)
equivalence: $(EQUIV_PASSED)
cts: $(CTS_DB) $(CTS_DIR)/clock_slow.rpt $(CTS_DIR)/clock_fast.rpt
grt: $(GRT_DB)
drt: $(DRT_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
VIEW_CORNERS := slow typ fast
manufacturability: $(MANUFACTURABILITY_RPT)
flow: check-place cursor-inputs equivalence reset-crossings

# SYNTHESIS
$(KEYS)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call content_key,$(RTL_FILES) $(SDC_FILES) $(KIT_FILES) $(SYNTH_SCRIPT),$(TOP) $(RTL_INCLUDES) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR))

# FLOORPLAN
# Pin registers that a grade leaves to the placer, by name pattern, and the
# table of pin positions taken from an earlier layout. The block keeps
# release 1.1's pins, which are release 1.2's, whatever its netlist, since
# the chip is routed to them.
FREE_PIN_REGISTERS ?=
PIN_POSITIONS ?= grades/release_1_2_pins.txt
# A derivative's outline (landscape or portrait), the pin table whose order
# its edges keep, and the reach of spare islands designed in (none: no
# spares at the floorplan).
PLAN_SHAPE ?= landscape
PLAN_PINS_FROM ?=
SPARE_RADIUS ?=
PLAN_OPTIONS := $(if $(filter portrait,$(PLAN_SHAPE)),--shape portrait --pins-from $(PLAN_PINS_FROM) --pin-table $(FLOORPLAN_DIR)/pins.txt) \
  $(if $(SPARE_RADIUS),--spare-radius $(SPARE_RADIUS))
PLAN_SETTINGS := $(if $(filter portrait,$(PLAN_SHAPE)), portrait)$(if $(SPARE_RADIUS), spares $(SPARE_RADIUS))
SPARE_SCRIPTS := $(if $(SPARE_RADIUS),flow/spares.tcl eco/spares.py)

$(KEYS)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call content_key,$(SYNTH_NETLIST) $(SDC_FILES) $(KIT_FILES) $(PIN_POSITIONS) $(PLAN_PINS_FROM) $(SPARE_SCRIPTS) flow/plan.py flow/lef.py flow/floorplan.tcl flow/pin_registers.tcl flow/pdn.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS)$(if $(FREE_PIN_REGISTERS), free $(FREE_PIN_REGISTERS))$(PLAN_SETTINGS))

$(FLOORPLAN_DB): $(KEYS)/floorplan.key
	@mkdir -p $(FLOORPLAN_DIR)
	python3 flow/plan.py --netlist $(SYNTH_NETLIST) --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
	  --json $(FLOORPLAN_DIR)/plan.json --tcl $(FLOORPLAN_DIR)/plan.tcl $(PLAN_OPTIONS)
	NETLIST=$(SYNTH_NETLIST) PLAN_TCL=$(FLOORPLAN_DIR)/plan.tcl STAGE_DIR=$(FLOORPLAN_DIR) FREE_PIN_REGISTERS='$(FREE_PIN_REGISTERS)' PIN_POSITIONS=$(PIN_POSITIONS) \
	  $(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	$(call draw_layout,$(FLOORPLAN_DIR)/floorplan.def,$(FLOORPLAN_DIR)/floorplan)

# GLOBAL PLACEMENT
$(KEYS)/place.key: $(FLOORPLAN_DB) FORCE
	$(call content_key,$(FLOORPLAN_DB) $(SDC_FILES) $(KIT_FILES) flow/place.tcl flow/pin_registers.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS)$(if $(FREE_PIN_REGISTERS), free $(FREE_PIN_REGISTERS)))

$(PLACE_DB): $(KEYS)/place.key
	@mkdir -p $(PLACE_DIR)
	INPUT_DB=$(FLOORPLAN_DB) STAGE_DIR=$(PLACE_DIR) FREE_PIN_REGISTERS='$(FREE_PIN_REGISTERS)' $(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log)
	$(call draw_layout,$(PLACE_DIR)/place.def,$(PLACE_DIR)/place)

# PLACEMENT CHECK
$(KEYS)/check_place.key: $(PLACE_DB) FORCE
	$(call content_key,$(PLACE_DB) $(FLOORPLAN_DB) flow/check_place.py flow/defread.py flow/lef.py $(wildcard flow/*.tcl),$(PLAN_SHAPE))

$(PLACE_CHECKED): $(KEYS)/check_place.key
	@rm -f $@
	python3 flow/check_place.py --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACE_DIR)/place.def \
	  --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) --scripts $(wildcard flow/*.tcl) --shape $(PLAN_SHAPE) > $(PLACE_DIR)/check_place.rpt; \
	  status=$$?; cat $(PLACE_DIR)/check_place.rpt; exit $$status
	touch $@

# CURSOR SRAM INPUTS
# No register with an asynchronous reset may drive u_cursor's pins or feed
# the registers that do, since its contents outlive a core reset.
$(CURSOR_CHECKED): $(PLACE_DB) tests/netlist/cursor_inputs.py tests/netlist/netlist.py
	@rm -f $@
	python3 tests/netlist/cursor_inputs.py $(PLACE_DIR)/place.v > $(PLACE_DIR)/cursor_inputs.rpt; \
	  status=$$?; cat $(PLACE_DIR)/cursor_inputs.rpt; exit $$status
	touch $@

# EQUIVALENCE
$(KEYS)/equivalence.key: $(PLACE_DB) FORCE
	$(call content_key,$(PLACE_DIR)/place.v $(RTL_FILES) $(KIT_FILES) $(EQUIV_SCRIPTS),$(TOP) $(EQUIV_VERSION) $(THREADS))

$(EQUIV_PASSED): $(KEYS)/equivalence.key
	@mkdir -p $(EQUIV_DIR)
	@rm -f $@
	$(call run_equivalence,$(PLACE_DIR)/place.v,$(EQUIV_DIR))
	touch $@

# CLOCK TREE
# The offsets by which an SRAM's late clock must come before the early clock
# of its input registers, for each size at each corner: the SRAM's hold time
# less the register's clock to output, with the hold uncertainty. The taps aim
# 0.03 ns further, for the difference between the clock tree stage's wire
# estimates and the extracted wires, and the clock report judges the offsets
# themselves on the extracted wires.
SRAM_OFFSETS_slow := 256x64:0.71 64x64:0.71 256x32:0.57 256x16:0.57
SRAM_OFFSETS_fast := 256x64:0.30 64x64:0.30 256x32:0.24 256x16:0.24
SRAM_TAP_MARGIN := 0.03

$(KEYS)/cts.key: $(PLACE_DB) FORCE
	$(call content_key,$(PLACE_DB) $(SDC_FILES) $(KIT_FILES) flow/cts.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS) $(SRAM_OFFSETS_slow) $(SRAM_OFFSETS_fast) $(SRAM_TAP_MARGIN))

$(CTS_DB): $(KEYS)/cts.key
	@mkdir -p $(CTS_DIR)
	INPUT_DB=$(PLACE_DB) STAGE_DIR=$(CTS_DIR) CORNERS="slow fast" SRAM_OFFSETS_SLOW="$(SRAM_OFFSETS_slow)" SRAM_OFFSETS_FAST="$(SRAM_OFFSETS_fast)" SRAM_TAP_MARGIN=$(SRAM_TAP_MARGIN) \
	  $(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log)
	$(call draw_layout,$(CTS_DIR)/cts.def,$(CTS_DIR)/cts)

# GLOBAL ROUTE
$(KEYS)/grt.key: $(CTS_DB) FORCE
	$(call content_key,$(CTS_DB) $(SDC_FILES) $(KIT_FILES) flow/grt.tcl flow/congestion_map.py $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS))

$(GRT_DB): $(KEYS)/grt.key
	@mkdir -p $(GRT_DIR)
	INPUT_DB=$(CTS_DB) STAGE_DIR=$(GRT_DIR) CORNERS="slow fast" $(call run_layout,flow/grt.tcl,$(GRT_DIR)/grt.log)
	$(call draw_layout,$(GRT_DIR)/grt.def,$(GRT_DIR)/grt)
	python3 flow/congestion_map.py --def $(GRT_DIR)/grt.def --guide $(GRT_DIR)/grt.guide \
	  --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) --png $(GRT_DIR)/grt_routes.png

# DETAILED ROUTE
$(KEYS)/drt.key: $(GRT_DB) FORCE
	$(call content_key,$(GRT_DB) $(SDC_FILES) $(KIT_FILES) flow/drt.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS))

$(DRT_DB): $(KEYS)/drt.key
	@mkdir -p $(DRT_DIR)
	INPUT_DB=$(GRT_DB) STAGE_DIR=$(DRT_DIR) CORNERS="slow fast" $(call run_layout,flow/drt.tcl,$(DRT_DIR)/drt.log)

# FILL AND FINAL DATABASE
# An ECO build takes its final database from the ECO stages instead.
ifndef ECO
$(KEYS)/final.key: $(DRT_DB) FORCE
	$(call content_key,$(DRT_DB) $(SDC_FILES) $(KIT_FILES) flow/final.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(THREADS))

$(FINAL_DB): $(KEYS)/final.key
	@mkdir -p $(FINAL_DIR)
	INPUT_DB=$(DRT_DB) STAGE_DIR=$(FINAL_DIR) CORNERS="slow fast" $(call run_layout,flow/final.tcl,$(FINAL_DIR)/final.log)
	cp $(PLACE_DIR)/scan_chains.rpt $(FINAL_DIR)/scan_chains.rpt
	$(call draw_layout,$(FINAL_DIR)/final.def,$(FINAL_DIR)/final)
endif

# GDS
# KLayout streams the final DEF with the platform's layer map and takes the
# cells' and SRAMs' own layouts.
$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(FINAL_DIR)/final.def -rd lef_files="$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)" \
	  -rd gds_files="$(STD_GDS) $(SRAM_GDS)" -rd layer_map=$(PLATFORM)/sg13g2.map -rd top=$(TOP) \
	  -rd out_file=$@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# HAND-OFF VIEWS
# Everything comes from the final database. One extraction by the kit's
# rules, scaled in capacitance for the slow (max) and fast (min) corners as
# sign-off scales it. The constraints of each mode are read on the final
# database with both corners' parasitics and written with every figure
# resolved. Each timing model is written in a session of its own corner, from
# the functional constraints without the input drivers, which the model would
# count into every arc. The abstract takes the router's pins and draws its own
# obstructions, which leave the reserved Metal5 tracks open.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88
VIEW_MODES := func shift
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_MODEL_SDC := $(VIEWS_DIR)/sdc/func_model.sdc
HANDOFF_VIEWS := $(FINAL_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS)
views: $(HANDOFF_VIEWS)

$(VIEWS_DIR)/nominal.spef $(VIEWS_DIR)/abstract_written.lef &: $(FINAL_DB) flow/extract.tcl
	@mkdir -p $(VIEWS_DIR)
	INPUT_DB=$(FINAL_DB) STAGE_DIR=$(VIEWS_DIR) $(call run_layout,flow/extract.tcl,$(VIEWS_DIR)/extract.log)

$(VIEWS_DIR)/%.spef: $(VIEWS_DIR)/nominal.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "no capacitance unit in $<"; rm -f $@; exit 1; }

$(VIEW_LEF): $(VIEWS_DIR)/abstract_written.lef flow/abstract.py flow/rules_check.py flow/defread.py
	python3 flow/abstract.py --def $(FINAL_DIR)/final.def --abstract $(VIEWS_DIR)/abstract_written.lef \
	  --tech $(TECH_LEF) --top $(TOP) --out $@.new
	mv -f $@.new $@

$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DB) $(VIEWS_DIR)/slow.spef $(VIEWS_DIR)/fast.spef $(SDC_FILES) flow/mode_sdc.tcl
	@mkdir -p $(@D)
	@test -f "$(MODE_SDC_$*)" || { echo "no constraints for mode $*"; exit 1; }
	INPUT_DB=$(FINAL_DB) SPEF_SLOW=$(VIEWS_DIR)/slow.spef SPEF_FAST=$(VIEWS_DIR)/fast.spef MODE_SDC=$(MODE_SDC_$*) \
	  OUTPUT=$@ $(call run_layout,flow/mode_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log)

$(VIEW_MODEL_SDC): $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DB) $(VIEWS_DIR)/%.spef $(VIEW_MODEL_SDC) flow/views.tcl
	INPUT_DB=$(FINAL_DB) STAGE_DIR=$(VIEWS_DIR) CORNER=$* SPEF=$(VIEWS_DIR)/$*.spef VIEW_SDC=$(VIEW_MODEL_SDC) \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEW_NETLIST): $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/final.v $@

# HAND-OFF FOLDER
# The views, the manufacturability report and the rule scripts with the
# readers that the checker imports, and a manifest of sizes, checksums and the
# commit. The folder is made anew each time.
HANDOFF_DIR ?= build/handoff
HANDOFF_REPORTS ?=
RULE_SCRIPTS := flow/rules.tcl flow/rules_check.py flow/defread.py flow/lef.py

.PHONY: handoff-level
handoff-level: $(HANDOFF_VIEWS) $(MANUFACTURABILITY_RPT) $(RULE_SCRIPTS) $(HANDOFF_REPORTS) flow/manifest.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef \
	  $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/rules
	cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/
	cp $(VIEW_LEF) $(HANDOFF_DIR)/lef/
	cp $(VIEW_LIBS) $(HANDOFF_DIR)/lib/
	cp $(VIEW_NETLIST) $(HANDOFF_DIR)/netlist/
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_DIR)/$(corner).spef $(HANDOFF_DIR)/spef/$(TOP)_$(corner).spef;)
	cp $(VIEW_SDCS) $(HANDOFF_DIR)/sdc/
	cp $(MANUFACTURABILITY_RPT) $(HANDOFF_DIR)/reports/
	cp $(RULE_SCRIPTS) $(HANDOFF_DIR)/rules/
	$(if $(HANDOFF_REPORTS),cp $(HANDOFF_REPORTS) $(HANDOFF_DIR)/reports/)
	python3 flow/manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/MANIFEST.txt

# VIEW CHECKS
# Each view against the layout, by the project's own scripts in tests/views/.
# Every corner's timing model is judged: the model's slack at each port
# through a wrapper against flat timing of the final database at the same
# corner, within VIEW_TOLERANCE ns once the flat path's common-path credit is
# taken out. Each check fails when it cannot run.
VIEW_CHECK_DIR := $(FLOW_BUILD)/view_checks
VIEW_TOLERANCE := 0.020
MODEL_CHECK_CORNERS := $(VIEW_CORNERS)
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)
# The netlist that sign-off compared (its export of the final DEF), where a
# sign-off run left one.
SIGNOFF_NETLIST = $(wildcard build/signoff/$(SIGNOFF_NAME)/layout/final.v)

.PHONY: view-checks view-check-abstract view-check-model view-check-netlist view-check-gds view-check-sdc
view-checks:
	@status=0; \
	for check in abstract model netlist gds sdc; do \
	  $(MAKE) --no-print-directory view-check-$$check || status=1; \
	done; \
	exit $$status

view-check-abstract: $(VIEW_LEF)
	@mkdir -p $(VIEW_CHECK_DIR)
	python3 tests/views/check_abstract.py --lef $(VIEW_LEF) --def $(FINAL_DIR)/final.def --tech $(TECH_LEF) --top $(TOP) \
	  --report $(VIEW_CHECK_DIR)/abstract.rpt

view-check-model: $(foreach corner,$(MODEL_CHECK_CORNERS),view-check-model-$(corner))

# Four sessions a corner: flat and through the model, each with the hand-off
# constraints and with those that the model was written from.
view-check-model-%: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/%.spef $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEW_MODEL_SDC) $(VIEW_LEF) $(VIEW_NETLIST)
	@mkdir -p $(VIEW_CHECK_DIR)/$*
	@rm -f $(VIEW_CHECK_DIR)/$*/*.txt $(VIEW_CHECK_DIR)/model_$*.rpt
	python3 tests/views/check_model.py wrapper --netlist $(VIEW_NETLIST) --top $(TOP) --out $(VIEW_CHECK_DIR)/$*/wrapper.v
	SESSION=flat CORNER=$* INPUT_DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/$*.spef VIEW_SDC=$(VIEW_MODEL_SDC) OUTPUT=$(VIEW_CHECK_DIR)/$*/flat_ideal.txt \
	  $(call run_layout,tests/views/model_timing.tcl,$(VIEW_CHECK_DIR)/$*/flat_ideal.log)
	SESSION=flat CORNER=$* INPUT_DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/$*.spef VIEW_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc OUTPUT=$(VIEW_CHECK_DIR)/$*/flat_drivers.txt \
	  $(call run_layout,tests/views/model_timing.tcl,$(VIEW_CHECK_DIR)/$*/flat_drivers.log)
	python3 tests/views/check_model.py resolve --sdc $(VIEW_MODEL_SDC) --flat $(VIEW_CHECK_DIR)/$*/flat_ideal.txt --out $(VIEW_CHECK_DIR)/$*/wrapper_ideal.sdc
	python3 tests/views/check_model.py resolve --sdc $(VIEWS_DIR)/$(TOP)_func.sdc --flat $(VIEW_CHECK_DIR)/$*/flat_drivers.txt --out $(VIEW_CHECK_DIR)/$*/wrapper_drivers.sdc
	SESSION=wrapper CORNER=$* MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib BLOCK_LEF=$(VIEW_LEF) WRAPPER=$(VIEW_CHECK_DIR)/$*/wrapper.v WRAPPER_TOP=$(TOP)_wrapper \
	  VIEW_SDC=$(VIEW_CHECK_DIR)/$*/wrapper_ideal.sdc OUTPUT=$(VIEW_CHECK_DIR)/$*/model_ideal.txt \
	  $(call run_layout,tests/views/model_timing.tcl,$(VIEW_CHECK_DIR)/$*/model_ideal.log)
	SESSION=wrapper CORNER=$* MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib BLOCK_LEF=$(VIEW_LEF) WRAPPER=$(VIEW_CHECK_DIR)/$*/wrapper.v WRAPPER_TOP=$(TOP)_wrapper \
	  VIEW_SDC=$(VIEW_CHECK_DIR)/$*/wrapper_drivers.sdc OUTPUT=$(VIEW_CHECK_DIR)/$*/model_drivers.txt \
	  $(call run_layout,tests/views/model_timing.tcl,$(VIEW_CHECK_DIR)/$*/model_drivers.log)
	python3 tests/views/check_model.py compare --corner $* --lib $(VIEWS_DIR)/$(TOP)_$*.lib --sdc $(VIEW_MODEL_SDC) \
	  --ideal $(VIEW_CHECK_DIR)/$*/flat_ideal.txt $(VIEW_CHECK_DIR)/$*/model_ideal.txt \
	  --drivers $(VIEW_CHECK_DIR)/$*/flat_drivers.txt $(VIEW_CHECK_DIR)/$*/model_drivers.txt \
	  --tolerance $(VIEW_TOLERANCE) --record-ports rec_tvalid --report $(VIEW_CHECK_DIR)/model_$*.rpt

view-check-netlist: $(VIEW_NETLIST) $(VIEW_SPEFS)
	@mkdir -p $(VIEW_CHECK_DIR)
	python3 tests/views/check_netlist.py --netlist $(VIEW_NETLIST) --top $(TOP) \
	  $(if $(SIGNOFF_NETLIST),--reference $(SIGNOFF_NETLIST),--def $(FINAL_DIR)/final.def) \
	  --spef $(VIEW_SPEFS) --report $(VIEW_CHECK_DIR)/netlist.rpt

view-check-gds: $(FINAL_GDS) $(VIEW_LEF)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(VIEW_PYTHON) tests/views/check_gds.py --gds $(FINAL_GDS) --lef $(VIEW_LEF) --layer-map $(PLATFORM)/sg13g2.map \
	  --report $(VIEW_CHECK_DIR)/gds.rpt

# The shift constraints are read alone on the final database, as the
# functional ones are in the timing model check.
view-check-sdc: $(VIEW_SDCS)
	@mkdir -p $(VIEW_CHECK_DIR)/slow
	SESSION=flat CORNER=slow INPUT_DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/slow.spef VIEW_SDC=$(VIEWS_DIR)/$(TOP)_shift.sdc \
	  OUTPUT=$(VIEW_CHECK_DIR)/slow/flat_shift.txt $(call run_layout,tests/views/model_timing.tcl,$(VIEW_CHECK_DIR)/slow/flat_shift.log)
	python3 tests/views/check_sdc.py $(foreach mode,$(VIEW_MODES),--mode $(mode) $(VIEWS_DIR)/$(TOP)_$(mode).sdc $(MODE_SDC_$(mode))) \
	  --report $(VIEW_CHECK_DIR)/sdc.rpt

# MANUFACTURABILITY
# The three rules, checked on the routed layout against the kit's LEFs.

$(MANUFACTURABILITY_RPT): $(FINAL_DB) flow/rules_check.py flow/defread.py flow/lef.py
	@rm -f $@
	python3 flow/rules_check.py --def $(FINAL_DIR)/final.def --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
	  --sdc constraints/clocks.sdc --report $@.new
	mv -f $@.new $@

# RESET CROSSINGS
# No register or clock gate enable of a domain may take data from a register
# that a reset foreign to the domain clears at once, unless that reset clears
# it too or it is a synchronizer's first stage (flow/reset_crossings.py). The
# node's output word alone takes the ring's view of the core reset directly,
# each bit in one register, as the interface gives for STATUS bits 0 to 18, 21
# and 23 and the shape refusal. Checked on the synthesized netlist in the flow
# and on the routed one at sign-off; the test mode pin is held low there.
RESET_CROSSINGS_ARGS := --liberty $(STD_LIB_SLOW) --domain core_clk=core_rst_n --domain ring_clk=ring_rst_n \
  --static test_mode
RESET_CROSSINGS_ALLOW := --allow 'u_core_running_reset.second_stage*:u_ring.ring_out_data*:the node output word takes the ring view of the core reset directly, one register a bit, as the interface gives for STATUS and the refusal'

.PHONY: reset-crossings reset-crossings-bad-input
reset-crossings: $(SYNTH_NETLIST) flow/reset_crossings.py
	python3 flow/reset_crossings.py $(SYNTH_NETLIST) $(RESET_CROSSINGS_ARGS) $(RESET_CROSSINGS_ALLOW) \
	  --report $(SYNTH_DIR)/reset_crossings.rpt

# The hand-written ring half of release 1.7's snapshot handshake: the check
# must fail on it with exactly the expected crossings.
reset-crossings-bad-input:
	@mkdir -p build/reset_crossings_bad_input
	python3 flow/reset_crossings.py tests/reset_crossings/snapshot_r70.v $(RESET_CROSSINGS_ARGS) \
	  > build/reset_crossings_bad_input/report.txt; test $$? = 1
	diff tests/reset_crossings/expected.txt build/reset_crossings_bad_input/report.txt

# BAD INPUT OF THE RULES CHECK
# A small DEF with signal wires 0.21 um and 0.11 um from a clock trunk on the
# double rule, a 1 um stub of the trunk at default width and a tapered piece
# inside the trunk's own wire. The target fails unless the check reports
# exactly the two wires and the stub.
.PHONY: rules-bad-input
rules-bad-input:
	python3 tests/rules/clock_spacing.py --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) --sdc constraints/clocks.sdc \
	  --out build/rules_bad_input

# CLOCK REPORT
# Insertion of the core clock over every register and SRAM clock pin, skew
# over the registers, and each SRAM clock pin's offset ahead of the registers
# that drive its inputs, judged against the offset above, one corner a
# session.
CLOCK_INSERTION_LIMIT := 2.7
CLOCK_SKEW_LIMIT := 0.6

# A report that fails stays as REPORT.new, so that the next run judges again.
define clock_report
	@rm -f $(4)
	INPUT_DB=$(1) SPEF=$(3) CORNER=$(2) REPORT=$(4).new JUDGED_CLOCK=core_clk INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) SRAM_OFFSETS="$(SRAM_OFFSETS_$(2))" SRAM_COUNT=9 \
	  $(call run_layout,flow/clock_report.tcl,$(basename $(4)).log)
	mv -f $(4).new $(4)
endef

$(CTS_DIR)/clock_%.rpt: $(CTS_DB) flow/clock_report.tcl flow/clocks.tcl
	$(call clock_report,$(CTS_DB),$*,,$@)

$(FINAL_DIR)/clock_%.rpt: $(FINAL_DB) $(VIEWS_DIR)/%.spef flow/clock_report.tcl flow/clocks.tcl
	$(call clock_report,$(FINAL_DB),$*,$(VIEWS_DIR)/$*.spef,$@)

# SIGN-OFF
# From a clean checkout this builds every stage to GDS and the hand-off
# views, then runs the sign-off command and the project's own checks: the
# clock report at both corners, the manufacturability rules, the netlist
# simulations and the checks of each hand-off view against the layout. All of
# them run, and the target fails if any fails.
FINAL_CLOCK_REPORTS := $(FINAL_DIR)/clock_slow.rpt $(FINAL_DIR)/clock_fast.rpt
# The reset simulation clocks the core at the design file's period; scan
# shift has its own clock of 40 ns.
NETLIST_CHECKS := tests/netlist/scan_shift.sh tests/netlist/reset_x.sh tests/netlist/cursor_inputs.py
NETLIST_ARGS_reset_x.sh = +core_period_ns=$(or $(call design_period,core_clk,$(DESIGN_JSON)),$(error no core_clk period in $(DESIGN_JSON)))

# The timed run of the snapshot load runs twice: with the layout's delays, and
# with the holding registers' clock gate taking its clock this much later, the
# skew at which release 1.7's block set the flag without loading the set.
SNAPSHOT_GATE_LATE_NS := 1.1

# The release bars: nothing may stand open.
SIGNOFF_FLAGS := --release
SIGNOFF_NAME ?= $(TOP)

# FEED POINTS
# Sign-off feeds the grid where the chip's straps would cross the block's.
FEED_POINTS ?= signoff/$(TOP).power.toml

$(FEED_POINTS): $(FINAL_GDS) flow/feed_points.py
	python3 flow/feed_points.py $(FINAL_DIR)/final.def $@

signoff-level: $(HANDOFF_VIEWS) $(FEED_POINTS)
	@status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory $(FINAL_CLOCK_REPORTS) || status=1; \
	$(MAKE) --no-print-directory $(MANUFACTURABILITY_RPT) || status=1; \
	$(foreach check,$(NETLIST_CHECKS),$(check) $(FINAL_DIR)/final.v $(NETLIST_ARGS_$(notdir $(check))) || status=1;) \
	python3 flow/reset_crossings.py $(FINAL_DIR)/final.v $(RESET_CROSSINGS_ARGS) $(RESET_CROSSINGS_ALLOW) \
	  --report $(FINAL_DIR)/reset_crossings.rpt || status=1; \
	tests/netlist/snapshot_hold_timed.sh $(FINAL_DIR)/final.v $(VIEWS_DIR)/slow.spef $(NETLIST_ARGS_reset_x.sh) || status=1; \
	GATE_CLOCK_LATE_NS=$(SNAPSHOT_GATE_LATE_NS) NETSIM_DIR=build/netsim/snapshot_hold_timed_late \
	  tests/netlist/snapshot_hold_timed.sh $(FINAL_DIR)/final.v $(VIEWS_DIR)/slow.spef $(NETLIST_ARGS_reset_x.sh) || status=1; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	$(MAKE) --no-print-directory handoff-level reports || status=1; \
	exit $$status

# PATHS AND CELLS
# The worst setup and hold path of each class at the slow and fast corners,
# on the hand-off parasitics, and the cells counted by what put them there,
# before the clock tree and routed. Reports for the run records.
PATH_REPORTS := $(FINAL_DIR)/paths_slow.rpt $(FINAL_DIR)/paths_fast.rpt
CELL_COUNTS := $(if $(ECO),,$(PLACE_DIR)/cell_count.rpt) $(FINAL_DIR)/cell_count.rpt

.PHONY: reports
reports: $(PATH_REPORTS) $(CELL_COUNTS) $(FINAL_DIR)/hold_cells.rpt

$(FINAL_DIR)/paths_%.rpt: $(FINAL_DB) $(VIEWS_DIR)/%.spef flow/path_report.tcl
	INPUT_DB=$(FINAL_DB) CORNER=$* SPEF=$(VIEWS_DIR)/$*.spef REPORT=$@.new \
	  $(call run_layout,flow/path_report.tcl,$(FINAL_DIR)/paths_$*.log)
	mv -f $@.new $@

# The same classes at placement, on its estimates with ideal clocks.
.PHONY: place-paths
place-paths: $(PLACE_DIR)/paths_slow.rpt

$(PLACE_DIR)/paths_slow.rpt: $(PLACE_DB) flow/path_report.tcl
	INPUT_DB=$(PLACE_DB) CORNER=slow REPORT=$@.new $(call run_layout,flow/path_report.tcl,$(PLACE_DIR)/paths_slow.log)
	mv -f $@.new $@

$(PLACE_DIR)/cell_count.rpt: $(PLACE_DB) flow/cell_count.py flow/defread.py
	python3 flow/cell_count.py $(PLACE_DIR)/place.def --report $@

$(FINAL_DIR)/cell_count.rpt: $(FINAL_DB) flow/cell_count.py flow/defread.py
	python3 flow/cell_count.py $(FINAL_DIR)/final.def --report $@

$(FINAL_DIR)/hold_cells.rpt: $(FINAL_DB) flow/hold_report.py flow/defread.py
	python3 flow/hold_report.py $(FINAL_DIR)/final.def --report $@

# SIGN-OFF BEFORE ROUTING
early: $(PLACE_DB)
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACE_DIR)/place.def

FORCE:
