# ECO 1: CLEARABLE EVENT COUNTERS
# Release 1.1 is release 1.0's final database with the fan-in cones of the
# changed registers taken from the patched RTL. The RTL and bench change is
# eco/eco1.patch, which is applied to a copy of the sources in build/eco1/src.
# Release 1.0's sources and stages are not touched, so that its database is
# rebuilt exactly and the ECO starts from it.
ECO1 = build/eco1
ECO1_ENV = BUILD=$(ECO1) REPORTS=$(ECO1)/reports LOGS=$(ECO1)/logs
ECO1_SOURCES = $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	$(wildcard model/*.py) design.json

# The three counters and the SLVERR bit of the write response. The other
# response bit, DECERR's, keeps its function.
ECO1_REGISTERS = ^u_ingress[01]/ovf_count\[\d+\]\W ^u_ctx/refused_count\[\d+\]\W ^u_cfg/axi_bresp\[1\]\W

# Repair of the paths through the new cells (flow/eco1_patch.tcl): a leaf
# net whose new loads lie more than ECO1_LEAF_REACH um from its driver feeds
# them through an ECO1_LEAF_BUFFER at the driver, and a new cell whose net
# spans more than ECO1_LONG_NET um takes the strongest cell of its family up
# to x4.
ECO1_LEAF_BUFFER = BUFx4_ASAP7_75t_L
ECO1_LEAF_REACH = 20
ECO1_LONG_NET = 15

eco1_run = $(1) > $(ECO1)/logs/$(2).log 2>&1 || { tail -25 $(ECO1)/logs/$(2).log; exit 1; }

define eco1_stamp
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco1 $(notdir $(basename $@)) changed"; fi
endef

.PHONY: eco1 eco1-timing eco1-xcheck signoff-eco1

eco1: $(ECO1)/6_final.gds

# PATCHED SOURCES
$(ECO1)/src.sum: FORCE
	$(call eco1_stamp,eco/eco1.patch scripts/eco_design.py $(ECO1_SOURCES),)

$(ECO1)/design.json: $(ECO1)/src.sum
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb model design.json $(ECO1)/src/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO1)/src < eco/eco1.patch
	python3 scripts/eco_design.py $(ECO1)/src > $@

# SYNTHESIS
# The release's synthesis script and settings on the patched RTL.
$(ECO1)/1_synth.sum: $(ECO1)/design.json FORCE
	$(call eco1_stamp,$(ECO1)/design.json $(addprefix $(ECO1)/src/,$(RTL_FILES)) flow/synth.tcl,$(SYNTH_SETTINGS))

$(ECO1)/1_synth.v: $(ECO1)/1_synth.sum
	$(call eco1_run,$(ECO1_ENV) RTL_FILES="$(addprefix $(ECO1)/src/,$(RTL_FILES))" $(YOSYS) -c flow/synth.tcl,1_synth)

# CONES, PATCH AND PLACEMENT
$(ECO1)/cone.sum: $(ECO1)/1_synth.v FORCE
	$(call eco1_stamp,$< flow/eco1_cone.tcl $(STAGE_SCRIPTS),$(ECO1_REGISTERS))

$(ECO1)/cone.tcl: $(ECO1)/cone.sum
	$(call eco1_run,$(ECO1_ENV) ECO_NETLIST=$(ECO1)/1_synth.v ECO_CONE=$@ ECO_REGISTERS='$(ECO1_REGISTERS)' $(OPENROAD) flow/eco1_cone.tcl,eco1_cone)
	@grep -h '^eco cone' $(ECO1)/logs/eco1_cone.log

$(ECO1)/5_eco1_place.sum: $(ECO1)/cone.tcl $(BUILD)/6_final.odb FORCE
	$(call eco1_stamp,$(filter-out FORCE,$^) flow/eco1_patch.tcl flow/eco1_fill.tcl scripts/eco_sites.py scripts/def_hold.py $(STAGE_SCRIPTS),$(VT_TAGS) $(ECO1_LEAF_BUFFER) $(ECO1_LEAF_REACH) $(ECO1_LONG_NET))

$(ECO1)/5_eco1_place.odb: $(ECO1)/5_eco1_place.sum
	$(call eco1_run,$(ECO1_ENV) ECO_START=$(BUILD)/6_final.odb ECO_CONE=$(ECO1)/cone.tcl ECO_NETS=$(ECO1)/nets.txt \
	  ECO_REMOVED=$(ECO1)/removed.txt ECO_REMOVED_NETS=$(ECO1)/removed_nets.txt ECO_LEAF_BUFFER=$(ECO1_LEAF_BUFFER) \
	  ECO_LEAF_REACH=$(ECO1_LEAF_REACH) ECO_LONG_NET=$(ECO1_LONG_NET) $(OPENROAD) flow/eco1_patch.tcl,eco1_patch)
	$(call eco1_run,$(ECO1_ENV) $(OPENROAD) flow/eco1_fill.tcl,eco1_fill)
	@grep -h '^eco patch' $(ECO1)/logs/eco1_patch.log

# Written by the patch session.
$(ECO1)/nets.txt $(ECO1)/removed.txt $(ECO1)/removed_nets.txt: $(ECO1)/5_eco1_place.odb ;

# ROUTING
# Only the nets in nets.txt, and the held nets whose wires cover a new cell's
# pins (scripts/eco_blockers.py), are routed, with every other net's wires
# held as special wiring (scripts/def_hold.py, flow/eco_hold_route.tcl). The
# routed nets are spliced into the current DEF after each round. A round that
# ends with violations is followed by one that routes again only the nets
# that the violations name and the nets within reach of them, with the rest,
# the last round's wires too, held; at most ECO1_ROUTE_ROUNDS rounds.
# route_nets.txt lists every net that any round routed.
ECO1_ROUTE_ROUNDS = 6

$(ECO1)/5_eco1_place.def: $(ECO1)/5_eco1_place.odb ;

$(ECO1)/6_final.def: $(ECO1)/5_eco1_place.def $(BUILD)/6_final.def scripts/def_hold.py scripts/eco_blockers.py flow/eco_hold_route.tcl
	$(call eco1_run,python3 scripts/eco_blockers.py $< $(ECO1)/nets.txt eco1_ $(ECO1)/route_nets.txt,eco1_blockers)
	@cat $(ECO1)/logs/eco1_blockers.log
	cp $(ECO1)/route_nets.txt $(ECO1)/route_round.txt
	cp $< $(ECO1)/5_eco1_current.def
	rm -f $(ECO1)/logs/eco1_hold_*.log $(ECO1)/logs/eco1_route_*.log $(ECO1)/logs/eco1_splice_*.log $(ECO1)/logs/eco1_round_*.log
	for round in $$(seq 1 $(ECO1_ROUTE_ROUNDS)); do \
	  python3 scripts/def_hold.py hold $(ECO1)/5_eco1_current.def $(ECO1)/route_round.txt $(ECO1)/5_eco1_scratch.def > $(ECO1)/logs/eco1_hold_$$round.log 2>&1 \
	    || { tail -25 $(ECO1)/logs/eco1_hold_$$round.log; exit 1; }; \
	  $(ECO1_ENV) SCRATCH_DEF=$(ECO1)/5_eco1_scratch.def ROUTED_DEF=$(ECO1)/5_eco1_routed.def \
	    $(OPENROAD) flow/eco_hold_route.tcl > $(ECO1)/logs/eco1_route_$$round.log 2>&1; status=$$?; \
	  grep -h '^hold route' $(ECO1)/logs/eco1_route_$$round.log | sed "s/^/round $$round: /"; \
	  grep -q '^hold route: [0-9]* violations' $(ECO1)/logs/eco1_route_$$round.log || { tail -25 $(ECO1)/logs/eco1_route_$$round.log; exit 1; }; \
	  python3 scripts/def_hold.py splice $(ECO1)/5_eco1_current.def $(ECO1)/5_eco1_routed.def $(ECO1)/route_round.txt $(ECO1)/5_eco1_current.def.tmp \
	    > $(ECO1)/logs/eco1_splice_$$round.log 2>&1 || { tail -25 $(ECO1)/logs/eco1_splice_$$round.log; exit 1; }; \
	  mv $(ECO1)/5_eco1_current.def.tmp $(ECO1)/5_eco1_current.def; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  test $$round -lt $(ECO1_ROUTE_ROUNDS) || { echo "violations left after $$round rounds"; exit 1; }; \
	  cp $(ECO1)/5_eco1_routed_drc.rpt $(ECO1)/logs/eco1_drc_$$round.rpt; \
	  python3 scripts/eco_blockers.py --drc $(ECO1)/5_eco1_routed_drc.rpt $(ECO1)/5_eco1_current.def \
	    $(ECO1)/route_round.txt $(ECO1)/route_nets.txt > $(ECO1)/logs/eco1_round_$$round.log 2>&1 \
	    || { tail -25 $(ECO1)/logs/eco1_round_$$round.log; exit 1; }; \
	  cat $(ECO1)/logs/eco1_round_$$round.log; \
	done
	$(call eco1_run,python3 scripts/def_hold.py compare $(BUILD)/6_final.def $(ECO1)/5_eco1_current.def $(ECO1)/route_nets.txt --removed $(ECO1)/removed_nets.txt,eco1_compare)
	@tail -3 $(ECO1)/logs/eco1_compare.log
	mv $(ECO1)/5_eco1_current.def $@

# FINAL DATABASE
# The routed nets' wires go into the placed database, which keeps the
# module hierarchy that a database read from the DEF would lose.
$(ECO1)/6_final.odb: $(ECO1)/6_final.def flow/eco1_wires.py flow/eco1_final.tcl
	$(call eco1_run,openroad -python -no_splash -exit flow/eco1_wires.py $(ECO1)/5_eco1_place.odb $< $(ECO1)/route_nets.txt $(ECO1)/5_eco1_wired.odb,eco1_wires)
	$(call eco1_run,$(ECO1_ENV) $(OPENROAD) flow/eco1_final.tcl,eco1_final)
	@grep -h '^eco final' $(ECO1)/logs/eco1_final.log

$(ECO1)/6_final.v $(ECO1)/6_final.spef: $(ECO1)/6_final.odb ;

$(ECO1)/6_final.gds: $(ECO1)/6_final.def flow/gds.py
	$(call eco1_run,$(PYTHON_EXE) flow/gds.py $< $@,eco1_gds)
	@tail -2 $(ECO1)/logs/eco1_gds.log

# TIMING THROUGH THE NEW CELLS AND THE ROUTED NETS
# Every mode at both corners, on the extraction of the routed wires. A miss
# through the new cells fails; an endpoint below 0 through a routed net fails
# if release 1.0's database reads better there (flow/eco1_base_timing.tcl).
ECO1_TIMING = $(foreach mode,func_a func_b shift,$(foreach corner,SS FF,$(ECO1)/reports/eco1_timing_$(mode)_$(corner).rpt))
eco1-timing: $(ECO1_TIMING)

$(ECO1)/reports/eco1_timing_%_SS.rpt: $(ECO1)/6_final.spef $(BUILD)/6_final.spef flow/eco1_timing.tcl flow/eco1_base_timing.tcl
	$(call eco1_run,$(ECO1_ENV) ECO_ROUTED=$(ECO1)/route_nets.txt ECO_NEGATIVE=$(ECO1)/reports/eco1_negative_$*_SS.txt \
	  MODE=$* CORNER=SS $(OPENROAD) flow/eco1_timing.tcl,eco1_timing_$*_SS)
	@grep -h '^eco timing' $(ECO1)/logs/eco1_timing_$*_SS.log
	$(call eco1_run,$(ECO1_ENV) ECO_BASE=$(BUILD) ECO_NEGATIVE=$(ECO1)/reports/eco1_negative_$*_SS.txt \
	  MODE=$* CORNER=SS $(OPENROAD) flow/eco1_base_timing.tcl,eco1_base_timing_$*_SS)
	@tail -1 $(ECO1)/logs/eco1_base_timing_$*_SS.log

$(ECO1)/reports/eco1_timing_%_FF.rpt: $(ECO1)/6_final.spef $(BUILD)/6_final.spef flow/eco1_timing.tcl flow/eco1_base_timing.tcl
	$(call eco1_run,$(ECO1_ENV) ECO_ROUTED=$(ECO1)/route_nets.txt ECO_NEGATIVE=$(ECO1)/reports/eco1_negative_$*_FF.txt \
	  MODE=$* CORNER=FF $(OPENROAD) flow/eco1_timing.tcl,eco1_timing_$*_FF)
	@grep -h '^eco timing' $(ECO1)/logs/eco1_timing_$*_FF.log
	$(call eco1_run,$(ECO1_ENV) ECO_BASE=$(BUILD) ECO_NEGATIVE=$(ECO1)/reports/eco1_negative_$*_FF.txt \
	  MODE=$* CORNER=FF $(OPENROAD) flow/eco1_base_timing.tcl,eco1_base_timing_$*_FF)
	@tail -1 $(ECO1)/logs/eco1_base_timing_$*_FF.log

# SIGN-OFF OF RELEASE 1.1
# The sign-off command with signoff/bsr_eco1.toml, and the own checks of
# release 1.0 on the ECO's database, netlist and patched RTL. The checks'
# runs on a broken copy (mux-gate-broken, shift-sim-broken,
# views-check-broken) showed once on release 1.0 that they fail, and are not
# repeated. The scan chains are release 1.0's, since the ECO adds no flop.
ECO1_OWN_GROUPS = "mux-gate-SS; eco1-xcheck" \
	"mux-gate-FF; shift-sim SHIFT_NETLIST=$(ECO1)/6_final.v" \
	"views; views-check; slvt density CHECK_ODB=$(ECO1)/6_final.odb; clock-report; power-modes"

$(ECO1)/scan_chains.txt: $(BUILD)/scan_chains.txt
	cp $< $@

eco1-xcheck: $(ECO1)/design.json
	$(call eco1_run,tclsh tests/xcheck/xcheck.tcl $(ECO1)/xcheck $(addprefix $(ECO1)/src/,$(RTL_FILES)),xcheck)
	@tail -1 $(ECO1)/logs/xcheck.log

signoff-eco1: $(ECO1)/6_final.gds $(ECO1_TIMING) $(ECO1)/scan_chains.txt
	@rm -f $(ECO1)/failed.txt
	BUILD=$(ECO1) LOGS=$(ECO1)/logs MAKE="$(MAKE) $(ECO1_ENV)" bash scripts/own_checks.sh $(ECO1)/failed.txt $(ECO1_OWN_GROUPS) & own=$$!; \
	signoff run signoff/bsr_eco1.toml --record || echo "signoff run" >> $(ECO1)/failed.txt; \
	python3 scripts/mux_switch.py build/signoff/bsr_eco1 || echo "mux_switch.py" >> $(ECO1)/failed.txt; \
	python3 scripts/ir_estimate.py build/signoff/bsr_eco1/report.json || echo "ir-report" >> $(ECO1)/failed.txt; \
	wait $$own; true
	@if [ -s $(ECO1)/failed.txt ]; then echo "failed:"; cat $(ECO1)/failed.txt; exit 1; fi
