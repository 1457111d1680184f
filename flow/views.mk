# Every view comes from the final database. Parasitics and timing models are
# written one corner a session, since a session with several corners gives
# the fast model the slow delays.
VIEWS = $(BUILD)/views
VIEW_MODES = func_a func_b shift
VIEW_CORNERS = SS FF
VIEW_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
VIEW_FILES = $(VIEWS)/bsr.gds $(VIEWS)/bsr.def $(VIEWS)/bsr.lef $(VIEWS)/bsr.v $(VIEWS)/bsr_physical.v $(VIEWS)/bsr_scan.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bsr_$(corner).spef) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/bsr_$(mode)_$(corner).lib)) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/bsr_$(mode).sdc)

.PHONY: views views-check views-check-broken

views: $(VIEW_FILES)

$(VIEWS)/bsr.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bsr.def: $(BUILD)/6_final.def
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bsr.lef: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl flow/config.mk
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run,VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl,views)
	@grep -h '^views:' $(LOGS)/views.log

# Written by the same session as the abstract.
$(VIEWS)/bsr.v $(VIEWS)/bsr_physical.v $(VIEWS)/bsr_scan.txt: $(VIEWS)/bsr.lef ;

$(VIEWS)/bsr_%.spef: $(BUILD)/6_final.odb flow/views_spef.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run,VIEWS=$(VIEWS) CORNER=$* $(OPENROAD) flow/views_spef.tcl,views_spef_$*)

$(VIEWS)/bsr_%.sdc: $(BUILD)/6_final.odb flow/views_sdc.tcl flow/settings.tcl $(VIEW_CONSTRAINTS)
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run,VIEWS=$(VIEWS) MODE=$* $(OPENROAD) flow/views_sdc.tcl,views_sdc_$*)

# One model for each mode and corner, with the constraints that it was
# written from and the block's own port margins beside it.
define timing_view
$(VIEWS)/bsr_$(1)_$(2).lib: $(VIEWS)/bsr_$(2).spef flow/views_timing.tcl flow/settings.tcl $(VIEW_CONSTRAINTS)
	$$(call run,VIEWS=$(VIEWS) MODE=$(1) CORNER=$(2) $$(OPENROAD) flow/views_timing.tcl,views_$(1)_$(2))
	@grep -h '^views:' $$(LOGS)/views_$(1)_$(2).log

$(VIEWS)/bsr_$(1)_$(2)_ports.txt $(VIEWS)/bsr_$(1)_$(2)_model.sdc: $(VIEWS)/bsr_$(1)_$(2).lib ;
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call timing_view,$(mode),$(corner)))))

# READ-BACK
# The abstract and each model are read into a small top as a macro, placed,
# and held to the block's ports, pin edges, M7 bands and port margins.
views-check: views
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  log=$(LOGS)/views_check_$${mode}_$$corner.log; \
	  VIEWS=$(VIEWS) MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/check_views.tcl > $$log 2>&1 \
	    || { grep -v '^\[INFO' $$log | tail -40; exit 1; }; \
	  sed -n '/^views check /,$$p' $$log; \
	done; done

# The same check on a copy of the abstract without fft_valid, on one that
# blocks the first M7 band as the tool's own abstract does, and on a copy of
# the func_a model without the arcs of sym_strobe. Each must fail on the part
# that was broken; the grep, not a plain negation, keeps a crash from
# passing.
BROKEN_VIEWS = $(BUILD)/views_broken
views-check-broken: views
	@mkdir -p $(BROKEN_VIEWS) $(LOGS)
	sed '/^  PIN fft_valid$$/,/^  END fft_valid$$/d' $(VIEWS)/bsr.lef > $(BROKEN_VIEWS)/bsr.lef
	awk '/^    pin\("sym_strobe"\)/ {pin = 1} pin && /^      timing\(\)/ {skip = 1} pin && /^    \}/ {pin = 0; skip = 0} !skip' \
	  $(VIEWS)/bsr_func_a_SS.lib > $(BROKEN_VIEWS)/bsr_func_a_SS.lib
	sed '/^    LAYER M7 ;$$/a\      RECT 0 0 10.752 20.000 ;' $(VIEWS)/bsr.lef > $(BROKEN_VIEWS)/bsr_band.lef
	! cmp -s $(VIEWS)/bsr.lef $(BROKEN_VIEWS)/bsr.lef
	! cmp -s $(VIEWS)/bsr.lef $(BROKEN_VIEWS)/bsr_band.lef
	! cmp -s $(VIEWS)/bsr_func_a_SS.lib $(BROKEN_VIEWS)/bsr_func_a_SS.lib
	VIEWS=$(VIEWS) MODE=func_a CORNER=SS CHECK_LEF=$(BROKEN_VIEWS)/bsr.lef $(OPENROAD) scripts/check_views.tcl \
	  > $(LOGS)/views_check_broken_lef.log 2>&1 || true
	@grep -E '^FAIL .*fft_valid|^views check .*: FAIL' $(LOGS)/views_check_broken_lef.log; \
	  grep -q '^FAIL port fft_valid of the block has no pin in the abstract' $(LOGS)/views_check_broken_lef.log \
	  && grep -q '^views check .*: FAIL' $(LOGS)/views_check_broken_lef.log \
	  || { tail -25 $(LOGS)/views_check_broken_lef.log; echo "the removed pin was not found"; exit 1; }
	VIEWS=$(VIEWS) MODE=func_a CORNER=SS CHECK_LEF=$(BROKEN_VIEWS)/bsr_band.lef $(OPENROAD) scripts/check_views.tcl \
	  > $(LOGS)/views_check_broken_band.log 2>&1 || true
	@grep -E '^FAIL .*band|^views check .*: FAIL' $(LOGS)/views_check_broken_band.log; \
	  grep -q '^FAIL an M7 obstruction .* covers the band at 0.0* um' $(LOGS)/views_check_broken_band.log \
	  && grep -q '^views check .*: FAIL' $(LOGS)/views_check_broken_band.log \
	  || { tail -25 $(LOGS)/views_check_broken_band.log; echo "the blocked band was not found"; exit 1; }
	VIEWS=$(VIEWS) MODE=func_a CORNER=SS CHECK_LIB=$(BROKEN_VIEWS)/bsr_func_a_SS.lib $(OPENROAD) scripts/check_views.tcl \
	  > $(LOGS)/views_check_broken_lib.log 2>&1 || true
	@grep -E '^FAIL .*sym_strobe|^views check .*: FAIL' $(LOGS)/views_check_broken_lib.log; \
	  grep -q '^FAIL sym_strobe has no setup arc from clk_a' $(LOGS)/views_check_broken_lib.log \
	  && grep -q '^views check .*: FAIL' $(LOGS)/views_check_broken_lib.log \
	  || { tail -25 $(LOGS)/views_check_broken_lib.log; echo "the removed arcs were not found"; exit 1; }
