# SPARE CELLS
# The release database is the flow's final database with groups of spare
# cells on free sites, each input tied low by a tie cell of its group and
# each output open, so that a later logic change can be wired in metal only.
# The flow's stages are not touched.
SPARE_BASE = $(BUILD)
SPARES = build/spares
SPARES_ENV = BUILD=$(SPARES) REPORTS=$(SPARES)/reports LOGS=$(SPARES)/logs

spares_run = $(1) > $(SPARES)/logs/$(2).log 2>&1 || { tail -25 $(SPARES)/logs/$(2).log; exit 1; }

define spares_stamp
	@mkdir -p $(SPARES)/reports $(SPARES)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of spares $(notdir $(basename $@)) changed"; fi
endef

.PHONY: spares signoff-spares spares-picture

spares: $(SPARES)/6_final.gds $(SPARES)/6_final.odb

# NETS THAT KEEP THEIR WIRES
# Every net with a pin above SPARES_SLEW_KEEP ps at SS in the flow's layout keeps
# its wires (flow/spares_keep.tcl), as the clock nets do. In the third trial
# the 40-pin net u_ctx/net7767 went from 227 to 325 ps when it was routed
# again, so the bound is the 320 ps limit less about 100 ps.
SPARES_SLEW_KEEP = 200

$(SPARES)/keep.sum: $(SPARE_BASE)/6_final.odb $(SPARE_BASE)/6_final.spef FORCE
	$(call spares_stamp,$(filter-out FORCE,$^) flow/spares_keep.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS),$(SPARES_SLEW_KEEP))

$(SPARES)/keep.txt: $(SPARES)/keep.sum
	$(call spares_run,$(SPARES_ENV) SPARE_START=$(SPARE_BASE)/6_final.odb SPARE_SPEF=$(SPARE_BASE)/6_final.spef \
	  SPARE_SLEW_KEEP=$(SPARES_SLEW_KEEP) SPARE_KEEP=$@ $(OPENROAD) flow/spares_keep.tcl,spares_keep)
	@grep -h '^spares keep' $(SPARES)/logs/spares_keep.log

# GROUP PLAN
# scripts/spare_plan.py chooses the groups' sites on the flow's routed DEF. plan_held.txt lists the held nets whose wires lie over the new cells.
$(SPARES)/plan.sum: $(SPARE_BASE)/6_final.def $(SPARES)/keep.txt FORCE
	$(call spares_stamp,$(filter-out FORCE,$^) scripts/spare_plan.py scripts/eco_sites.py scripts/def_hold.py,$(CELL_LEFS))

$(SPARES)/plan.txt: $(SPARES)/plan.sum
	$(call spares_run,python3 scripts/spare_plan.py $(SPARE_BASE)/6_final.def $(SPARES)/keep.txt $@ $(SPARES)/plan_held.txt,spares_plan)
	@grep -h '^plan' $(SPARES)/logs/spares_plan.log

$(SPARES)/plan_held.txt: $(SPARES)/plan.txt ;

# PLACEMENT, TIES AND FILL
$(SPARES)/5_spares_place.sum: $(SPARES)/plan.txt $(SPARE_BASE)/6_final.odb FORCE
	$(call spares_stamp,$(filter-out FORCE,$^) flow/spares_place.tcl flow/spares_fill.tcl $(STAGE_SCRIPTS),$(VT_TAGS))

$(SPARES)/5_spares_place.odb: $(SPARES)/5_spares_place.sum
	$(call spares_run,$(SPARES_ENV) SPARE_START=$(SPARE_BASE)/6_final.odb SPARE_PLAN=$(SPARES)/plan.txt \
	  SPARE_NETS=$(SPARES)/nets.txt $(OPENROAD) flow/spares_place.tcl,spares_place)
	$(call spares_run,$(SPARES_ENV) $(OPENROAD) flow/spares_fill.tcl,spares_fill)
	@grep -h '^spares' $(SPARES)/logs/spares_place.log

$(SPARES)/nets.txt $(SPARES)/5_spares_place.def: $(SPARES)/5_spares_place.odb ;

# ROUTING
# The tie nets and the held nets that lie over the new cells are routed, with
# every other net's wires held, by the held-wire route
# (scripts/def_hold.py, flow/eco_hold_route.tcl). A round that ends with
# violations adds the nets that they name and the nets within reach of them
# (scripts/eco_blockers.py --drc), and the next round routes again every net
# routed so far; at most SPARES_ROUTE_ROUNDS rounds. route_nets.txt lists
# every net that any round routed. Rounds that route only the violations'
# nets and neighbours, with the last round's wires held, went from 3
# violations to 69 in a trial, since the neighbours could not move round
# the held wires of the first round.
SPARES_ROUTE_ROUNDS = 6

$(SPARES)/6_final.def: $(SPARES)/5_spares_place.def $(SPARES)/plan_held.txt $(SPARE_BASE)/6_final.def scripts/def_hold.py scripts/eco_blockers.py flow/eco_hold_route.tcl flow/spares.mk
	cat $(SPARES)/nets.txt $(SPARES)/plan_held.txt > $(SPARES)/nets_planned.txt
	$(call spares_run,python3 scripts/eco_blockers.py $< $(SPARES)/nets_planned.txt spare_ $(SPARES)/route_nets.txt,spares_blockers)
	@cat $(SPARES)/logs/spares_blockers.log
	cp $(SPARES)/route_nets.txt $(SPARES)/route_round.txt
	cp $< $(SPARES)/5_spares_current.def
	rm -f $(SPARES)/logs/spares_hold_*.log $(SPARES)/logs/spares_route_*.log $(SPARES)/logs/spares_splice_*.log $(SPARES)/logs/spares_round_*.log
	for round in $$(seq 1 $(SPARES_ROUTE_ROUNDS)); do \
	  python3 scripts/def_hold.py hold $(SPARES)/5_spares_current.def $(SPARES)/route_round.txt $(SPARES)/5_spares_scratch.def > $(SPARES)/logs/spares_hold_$$round.log 2>&1 \
	    || { tail -25 $(SPARES)/logs/spares_hold_$$round.log; exit 1; }; \
	  $(SPARES_ENV) SCRATCH_DEF=$(SPARES)/5_spares_scratch.def ROUTED_DEF=$(SPARES)/5_spares_routed.def \
	    $(OPENROAD) flow/eco_hold_route.tcl > $(SPARES)/logs/spares_route_$$round.log 2>&1; status=$$?; \
	  grep -h '^hold route' $(SPARES)/logs/spares_route_$$round.log | sed "s/^/round $$round: /"; \
	  grep -q '^hold route: [0-9]* violations' $(SPARES)/logs/spares_route_$$round.log || { tail -25 $(SPARES)/logs/spares_route_$$round.log; exit 1; }; \
	  python3 scripts/def_hold.py splice $(SPARES)/5_spares_current.def $(SPARES)/5_spares_routed.def $(SPARES)/route_round.txt $(SPARES)/5_spares_current.def.tmp \
	    > $(SPARES)/logs/spares_splice_$$round.log 2>&1 || { tail -25 $(SPARES)/logs/spares_splice_$$round.log; exit 1; }; \
	  mv $(SPARES)/5_spares_current.def.tmp $(SPARES)/5_spares_current.def; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  test $$round -lt $(SPARES_ROUTE_ROUNDS) || { echo "violations left after $$round rounds"; exit 1; }; \
	  cp $(SPARES)/5_spares_routed_drc.rpt $(SPARES)/logs/spares_drc_$$round.rpt; \
	  python3 scripts/eco_blockers.py --drc $(SPARES)/5_spares_routed_drc.rpt $(SPARES)/5_spares_current.def \
	    $(SPARES)/route_round.txt $(SPARES)/route_nets.txt > $(SPARES)/logs/spares_round_$$round.log 2>&1 \
	    || { tail -25 $(SPARES)/logs/spares_round_$$round.log; exit 1; }; \
	  cat $(SPARES)/logs/spares_round_$$round.log; \
	  cp $(SPARES)/route_nets.txt $(SPARES)/route_round.txt; \
	done
	$(call spares_run,python3 scripts/def_hold.py compare $(SPARE_BASE)/6_final.def $(SPARES)/5_spares_current.def $(SPARES)/route_nets.txt,spares_compare)
	@tail -3 $(SPARES)/logs/spares_compare.log
	mv $(SPARES)/5_spares_current.def $@

# FINAL DATABASE
# The routed nets' wires go into the placed database, which keeps the
# module hierarchy, and dont_touch is set on the spares as the last edit.
$(SPARES)/6_final.odb: $(SPARES)/6_final.def flow/eco1_wires.py flow/spares_final.tcl
	$(call spares_run,openroad -python -no_splash -exit flow/eco1_wires.py $(SPARES)/5_spares_place.odb $< $(SPARES)/route_nets.txt $(SPARES)/5_spares_wired.odb,spares_wires)
	$(call spares_run,$(SPARES_ENV) $(OPENROAD) flow/spares_final.tcl,spares_final)
	@grep -h '^spares final' $(SPARES)/logs/spares_final.log

$(SPARES)/6_final.v $(SPARES)/6_final.spef: $(SPARES)/6_final.odb ;

$(SPARES)/6_final.gds: $(SPARES)/6_final.def flow/gds.py
	$(call spares_run,$(PYTHON_EXE) flow/gds.py $< $@,spares_gds)
	@tail -2 $(SPARES)/logs/spares_gds.log

# LAYOUT PICTURE
# The README's picture, from the final database, with the spare groups drawn.
spares-picture: $(SPARES)/reports/layout.png

$(SPARES)/reports/layout.png: $(SPARES)/6_final.odb scripts/layout_png.py
	$(call spares_run,$(PYTHON_EXE) scripts/layout_png.py $< $@,spares_layout_png)
	@tail -1 $(SPARES)/logs/spares_layout_png.log

# SIGN-OFF OF THE RELEASE DATABASE
# The sign-off command with signoff/bsr_spares.toml, the own spare check,
# and the flow's own checks on the new database and netlist. The scan
# chains are the flow's, since no spare joins a chain.
SPARES_OWN_GROUPS = "mux-gate-SS; ovf-sat; spare-check SPARE_ODB=$(SPARES)/6_final.odb SPARE_CHAINS=$(SPARES)/scan_chains.txt; spare-check-broken SPARE_ODB=$(SPARES)/6_final.odb SPARE_CHAINS=$(SPARES)/scan_chains.txt" \
	"mux-gate-FF; shift-sim SHIFT_NETLIST=$(SPARES)/6_final.v" \
	"views; views-check; slvt density CHECK_ODB=$(SPARES)/6_final.odb; clock-report; power-modes"

$(SPARES)/scan_chains.txt: $(SPARE_BASE)/scan_chains.txt
	cp $< $@

signoff-spares: $(SPARES)/6_final.gds $(SPARES)/6_final.spef $(SPARES)/scan_chains.txt
	@rm -f $(SPARES)/failed.txt
	BUILD=$(SPARES) LOGS=$(SPARES)/logs MAKE="$(MAKE) $(SPARES_ENV)" bash scripts/own_checks.sh $(SPARES)/failed.txt $(SPARES_OWN_GROUPS) & own=$$!; \
	signoff run signoff/bsr_spares.toml --record || echo "signoff run" >> $(SPARES)/failed.txt; \
	python3 scripts/mux_switch.py build/signoff/bsr_spares || echo "mux_switch.py" >> $(SPARES)/failed.txt; \
	python3 scripts/ir_estimate.py build/signoff/bsr_spares/report.json || echo "ir-report" >> $(SPARES)/failed.txt; \
	wait $$own; true
	@if [ -s $(SPARES)/failed.txt ]; then echo "failed:"; cat $(SPARES)/failed.txt; exit 1; fi
