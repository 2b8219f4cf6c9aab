# THE PORTRAIT DERIVATIVE
# Release 1.4's function, eco2's patched copy synthesized anew, laid out in a
# 1:1.4 outline of the block's area for an upright slot, with its spare
# islands designed in at the floorplan. Its settings are passed by name to the
# shared stage scripts; it builds in build/portrait and signs off with
# signoff/hoarfrost_me_portrait.toml.
PORTRAIT_NAME := portrait
PORTRAIT_BUILD := build/$(PORTRAIT_NAME)
PORTRAIT_PINS := $(PORTRAIT_BUILD)/final/pin_table.txt
PORTRAIT_SPARE_MAP := $(PORTRAIT_BUILD)/floorplan/spare_map.txt
PORTRAIT_SPARE_REPORT := $(PORTRAIT_BUILD)/final/spare_check.rpt

# SETTINGS
# The outline and its arrangement (flow/plan.py), the pins moved from release
# 1.2's table edge by edge, and spare islands within 136 um of every row
# point, which keeps every cell within the 150 um bound (flow/plan.py, SPARE
# ISLANDS DESIGNED IN, gives the margins).
portrait_SETTINGS := PLAN_SHAPE=portrait PLAN_PINS_FROM=grades/release_1_2_pins.txt PIN_POSITIONS= SPARE_RADIUS=136

PORTRAIT_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO2_DESIGN) FLOW_BUILD=$(PORTRAIT_BUILD) \
  SIGNOFF_NAME=$(TOP)_$(PORTRAIT_NAME) FEED_POINTS=signoff/$(TOP)_$(PORTRAIT_NAME).power.toml \
  HANDOFF_DIR=build/handoff_$(PORTRAIT_NAME) HANDOFF_REPORTS="$(PORTRAIT_PINS) $(PORTRAIT_SPARE_MAP) $(PORTRAIT_SPARE_REPORT)" \
  $(portrait_SETTINGS)

.PHONY: portrait-place portrait portrait-views portrait-signoff portrait-handoff portrait-spares portrait-flow

ifndef PORTRAIT
portrait-place: $(ECO2_DESIGN)
	$(PORTRAIT_MAKE) place check-place

portrait: $(ECO2_DESIGN)
	$(PORTRAIT_MAKE) final
	$(MAKE) --no-print-directory portrait-spares

portrait-views: portrait
	$(PORTRAIT_MAKE) views

portrait-signoff: portrait
	$(PORTRAIT_MAKE) signoff-level

portrait-handoff: portrait
	$(PORTRAIT_MAKE) view-checks handoff-level

portrait-flow: $(ECO2_DESIGN)
	$(PORTRAIT_MAKE) flow early
endif

# SPARE MAP AND PIN TABLE
# The spare map written at the floorplan, held against the final layout with
# the 150 um bound, and the derivative's pin table for the chip team.
portrait-spares: $(PORTRAIT_SPARE_REPORT) $(PORTRAIT_PINS)

$(PORTRAIT_SPARE_REPORT): $(PORTRAIT_BUILD)/final/final.def $(PORTRAIT_SPARE_MAP) eco/spare_check.py
	python3 eco/spare_check.py --def $(PORTRAIT_BUILD)/final/final.def --lef $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) \
	  --map $(PORTRAIT_SPARE_MAP) --bound 150 --fail-beyond --report $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	cat $@

$(PORTRAIT_PINS): $(PORTRAIT_BUILD)/final/final.def flow/pin_table.py
	python3 flow/pin_table.py $(PORTRAIT_BUILD)/final/final.def > $@.new
	mv -f $@.new $@
