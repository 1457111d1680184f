include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place timing check early ci clean FORCE

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_BLACKBOXES ?=
SIGNOFF_CONFIG = signoff/bsr.toml

all: check

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
timing: $(REPORTS)/3_place_func_b.rpt

# CONTENT STAMPS
# Each stage depends on a stamp that holds the digests of its input files and
# the settings it reads. The stamp is rewritten only when that content
# changes, so a touched but unchanged file starts nothing.
define stamp
	@mkdir -p $(dir $@) $(REPORTS) $(LOGS)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

SYNTH_SETTINGS = $(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_MIN) $(CLOCK_PERIOD_PS) $(KEEP_MODULES) $(TIE_HI) $(TIE_LO) $(SYNTH_BLACKBOXES)
FLOORPLAN_SETTINGS = $(CORE_UTIL) $(CORE_ASPECT) $(CORE_MARGIN) $(SITE) $(TAP_CELL) $(M7_BAND_TRACKS) $(M7_BAND_PERIOD) $(CELL_LEFS) $(MACRO_LEFS)
PLACE_SETTINGS = $(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(THREADS)
STAGE_SCRIPTS = flow/settings.tcl flow/config.mk
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

$(BUILD)/1_synth.sum: FORCE
	$(call stamp,$(RTL_FILES) design.json flow/synth.tcl,$(SYNTH_SETTINGS))

$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/3_place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/place.tcl $(CONSTRAINTS),$(PLACE_SETTINGS))

# STAGES
# Each tool's output goes to its log, whose tail is shown when it fails.
run = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -25 $(LOGS)/$(2).log; exit 1; }

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(REPORTS)/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
	@cat $(REPORTS)/floorplan_size.txt

$(BUILD)/3_place.odb: $(BUILD)/3_place.sum
	$(call run,$(OPENROAD) flow/place.tcl,3_place)
	@head -4 $(REPORTS)/3_place_func_a.rpt

$(REPORTS)/3_place_func_b.rpt: $(BUILD)/3_place.odb
	$(call run,MODE=func_b STAGE=3_place $(OPENROAD) flow/timing.tcl,3_place_func_b)
	@head -4 $@

# CHECKS
check: $(BUILD)/3_place.odb $(REPORTS)/3_place_func_b.rpt
	openroad -python -no_splash scripts/check_floorplan.py $(BUILD)/3_place.odb 2>&1 | grep -v ORD-0039

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb

clean:
	rm -rf $(BUILD)
