# SYNTHESIS
# gatesyn runs tools/synth.tcl; the SDC sources the sign-off helper, so its
# folder is opened to the constraints.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

define run_synthesis
	SYNTH_DIR=$(1) gatesyn --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log || true
endef

# LAYOUT
# laypnr runs the layout stages from flow/. A name in the constraints that
# matches nothing is only a warning to it, so the log is searched for those
# warnings and the stage fails on any. The steps that need its own commands
# are procs in layout_hooks.tcl, which flow/load.tcl sources.
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
export LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_SCRIPTS += $(LAYOUT_HOOKS)
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\].*(not found|does nothing)

define run_layout
laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -25 $(2); exit 1; }; \
	if grep -E "$(UNMATCHED_CONSTRAINT)" $(2); then echo "constraints name objects that do not exist ($(2))"; exit 1; fi
endef

# PICTURES
# laypnr draws nothing, so OpenROAD reads the DEF and saves the images.
define draw_layout
	PICTURE_DEF=$(1) PICTURE=$(2) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/picture.tcl \
	  > $(2)_picture.log 2>&1 || { tail -5 $(2)_picture.log; exit 1; }
endef

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder of build/ with its inputs one folder below. The
# reference and a copy of the netlist lose the scan outputs, which the RTL
# ties low, and the scan enable is held at 0.
EQUIV_SCRIPTS := tools/strip_port.py tools/eqcheck.yaml
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

define run_equivalence
	rm -rf $(2)/in && mkdir -p $(2)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDES),-I $(dir)) --remove-port scan_out --findings $(2)/in/findings.txt \
	  -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	python3 tools/strip_port.py $(1) scan_out $(2)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@LIBERTY@|$(foreach lib,$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)',)|; s|,]|]|" \
	  tools/eqcheck.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; test $$status -eq 0
endef

# ROUTING OF CHANGED NETS
# The metal levels' router runs in a scratch session of laypnr, which takes
# the script's path after these options.
ROUTE_COMMAND = laypnr -threads $(THREADS) -exit
