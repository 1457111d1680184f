# ECO 2: DROPPED-WORD STATUS BIT AND REVISION ID (RELEASE 1.3)
# Release 1.3 is release 1.2's final database with a logic change wired in
# metal only, from release 1.2's spare cells: no cell is added, removed,
# moved or resized, and the fill stays. The RTL and bench change is
# eco/eco2.patch, applied after eco/eco1.patch to a copy of the sources in
# build/eco2/src. The sources and stages of releases 1.0 to 1.2 are not
# touched.
ECO2 = build/eco2
ECO2_ENV = BUILD=$(ECO2) REPORTS=$(ECO2)/reports LOGS=$(ECO2)/logs

eco2_run = $(1) > $(ECO2)/logs/$(2).log 2>&1 || { tail -25 $(ECO2)/logs/$(2).log; exit 1; }

define eco2_stamp
	@mkdir -p $(ECO2)/reports $(ECO2)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco2 $(notdir $(basename $@)) changed"; fi
endef

.PHONY: eco2 signoff-eco2

# PATCHED SOURCES
$(ECO2)/src.sum: FORCE
	$(call eco2_stamp,eco/eco1.patch eco/eco2.patch scripts/eco_design.py $(ECO1_SOURCES),)

$(ECO2)/design.json: $(ECO2)/src.sum
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src
	cp -r rtl tb model design.json $(ECO2)/src/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2)/src < eco/eco1.patch
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2)/src < eco/eco2.patch
	python3 scripts/eco_design.py $(ECO2)/src > $@

# SYNTHESIS
# The release's synthesis script and settings on the patched RTL, for the
# equivalence check only: no cell of this netlist is placed.
$(ECO2)/1_synth.sum: $(ECO2)/design.json FORCE
	$(call eco2_stamp,$(ECO2)/design.json $(addprefix $(ECO2)/src/,$(RTL_FILES)) flow/synth.tcl,$(SYNTH_SETTINGS))

$(ECO2)/1_synth.v: $(ECO2)/1_synth.sum
	$(call eco2_run,$(ECO2_ENV) RTL_FILES="$(addprefix $(ECO2)/src/,$(RTL_FILES))" $(YOSYS) -c flow/synth.tcl,1_synth)

# PATCH
# The plan (eco/eco2_plan.txt) was written before the run: the spares that
# are used, group by group, with their masters and connections, and the
# registers that take the new inputs. flow/eco2_patch.tcl changes those
# connections only and lists the nets that changed and the cells rewired.
SPARES_FINAL = $(SPARES)/6_final.odb

$(ECO2)/5_eco2_patch.sum: $(SPARES_FINAL) eco/eco2_plan.txt FORCE
	$(call eco2_stamp,$(filter-out FORCE,$^) flow/eco2_patch.tcl $(STAGE_SCRIPTS),)

$(ECO2)/5_eco2_patch.odb: $(ECO2)/5_eco2_patch.sum
	$(call eco2_run,$(ECO2_ENV) ECO_START=$(SPARES_FINAL) ECO_PLAN=eco/eco2_plan.txt ECO_NETS=$(ECO2)/nets.txt \
	  ECO_CELLS=$(ECO2)/cells.txt $(OPENROAD) flow/eco2_patch.tcl,eco2_patch)
	@grep -h '^eco patch' $(ECO2)/logs/eco2_patch.log

$(ECO2)/nets.txt $(ECO2)/cells.txt $(ECO2)/5_eco2_patch.def: $(ECO2)/5_eco2_patch.odb ;

# ROUTING
# The changed nets, and the held nets whose wires cover a rewired cell's
# pins, are routed with every other net's wires held, in release 1.2's
# rounds (flow/eco_rounds.sh). No clock net and none of the nets that
# release 1.2 kept for their slew (flow/spares_keep.tcl) may be routed again.
ECO2_ROUTE_ROUNDS = 6

$(ECO2)/6_final.def: $(ECO2)/5_eco2_patch.def $(SPARES)/6_final.def $(SPARES)/keep.txt scripts/def_hold.py scripts/eco_blockers.py \
	  flow/eco_hold_route.tcl flow/eco_rounds.sh flow/eco2.mk
	$(call eco2_run,python3 scripts/eco_blockers.py $< $(ECO2)/nets.txt @$(ECO2)/cells.txt $(ECO2)/route_nets.txt,eco2_blockers)
	@cat $(ECO2)/logs/eco2_blockers.log
	awk '$$1 == "held" {print $$2}' eco/eco2_plan.txt | sort > $(ECO2)/held_planned.txt
	sort $(ECO2)/nets.txt | comm -13 - <(sort $(ECO2)/route_nets.txt) > $(ECO2)/held_found.txt
	@if ! cmp -s $(ECO2)/held_planned.txt $(ECO2)/held_found.txt; then diff $(ECO2)/held_planned.txt $(ECO2)/held_found.txt; \
	  echo "the held nets over the rewired pins are not the plan's"; exit 1; fi
	cp $< $(ECO2)/eco2_current.def
	OPENROAD="$(OPENROAD)" bash flow/eco_rounds.sh $(ECO2) eco2 $(ECO2_ROUTE_ROUNDS)
	$(call eco2_run,python3 scripts/def_hold.py compare $(SPARES)/6_final.def $(ECO2)/eco2_current.def $(ECO2)/route_nets.txt,eco2_compare)
	@tail -3 $(ECO2)/logs/eco2_compare.log
	sed 's/\\//g' $(ECO2)/route_nets.txt | sort > $(ECO2)/route_plain.txt
	awk '/^NETS /{n=1} /^END NETS/{n=0} n && /^ *- /{name=$$2} n && /USE CLOCK/{print name}' $(SPARES)/6_final.def \
	  | sed 's/\\//g' | sort -u | cat - $(SPARES)/keep.txt | sort -u | comm -12 - $(ECO2)/route_plain.txt > $(ECO2)/route_kept.txt
	@if [ -s $(ECO2)/route_kept.txt ]; then cat $(ECO2)/route_kept.txt; echo "a clock net or a kept net was routed again"; exit 1; fi
	mv $(ECO2)/eco2_current.def $@

# FINAL DATABASE
$(ECO2)/6_final.odb: $(ECO2)/6_final.def flow/eco1_wires.py flow/eco2_final.tcl eco/eco2_plan.txt
	$(call eco2_run,openroad -python -no_splash -exit flow/eco1_wires.py $(ECO2)/5_eco2_patch.odb $< $(ECO2)/route_nets.txt $(ECO2)/5_eco2_wired.odb,eco2_wires)
	$(call eco2_run,$(ECO2_ENV) ECO_PLAN=eco/eco2_plan.txt $(OPENROAD) flow/eco2_final.tcl,eco2_final)
	@grep -h '^eco final' $(ECO2)/logs/eco2_final.log

$(ECO2)/6_final.v $(ECO2)/6_final.spef: $(ECO2)/6_final.odb ;

$(ECO2)/6_final.gds: $(ECO2)/6_final.def flow/gds.py
	$(call eco2_run,$(PYTHON_EXE) flow/gds.py $< $@,eco2_gds)
	@tail -2 $(ECO2)/logs/eco2_gds.log

eco2: $(ECO2)/6_final.gds $(ECO2)/6_final.odb

# CHANGED LAYERS
# The layers whose masks the ECO changes, from the routed nets' shapes in
# release 1.2's and release 1.3's DEF; the base layers are held by the
# frozen check.
eco2-layers: $(ECO2)/reports/eco2_layers.txt

$(ECO2)/reports/eco2_layers.txt: $(ECO2)/6_final.def $(SPARES)/6_final.def scripts/eco_layers.py
	python3 scripts/eco_layers.py $(SPARES)/6_final.def $< $(ECO2)/route_nets.txt > $@
	@cat $@

.PHONY: eco2-layers

# NEW PATH
# The counter to STATUS[6] path at SS and the routed length of each new net,
# for the documents' derivation against one clk_core period.
eco2-path: $(ECO2)/6_final.spef
	$(call eco2_run,$(ECO2_ENV) CORNER=SS $(OPENROAD) flow/eco2_path.tcl,eco2_path_SS)
	@grep -h '^eco path' $(ECO2)/logs/eco2_path_SS.log
	$(call eco2_run,openroad -python -no_splash -exit scripts/eco_net_lengths.py $(ECO2)/6_final.odb eco2_,eco2_lengths)
	@tail -1 $(ECO2)/logs/eco2_lengths.log

.PHONY: eco2-path

# TIMING THROUGH THE REWIRED SPARES AND THE ROUTED NETS
# Every mode at both corners, on the extraction of the routed wires. A miss
# through the rewired spares fails; an endpoint below 0 through a routed net
# fails if release 1.2's database reads better there.
ECO2_TIMING = $(foreach mode,func_a func_b shift,$(foreach corner,SS FF,$(ECO2)/reports/eco2_timing_$(mode)_$(corner).rpt))
eco2-timing: $(ECO2_TIMING)

$(ECO2)/spares_used.txt: $(ECO2)/cells.txt
	grep '^spare_' $< > $@

$(ECO2)/reports/eco2_timing_%.rpt: $(ECO2)/6_final.spef $(SPARES)/6_final.spef $(ECO2)/spares_used.txt flow/eco1_timing.tcl flow/eco1_base_timing.tcl
	$(call eco2_run,$(ECO2_ENV) ECO_ROUTED=$(ECO2)/route_nets.txt ECO_NEGATIVE=$(ECO2)/reports/eco2_negative_$*.txt \
	  ECO_CELLS=$(ECO2)/spares_used.txt ECO_TAG=eco2 MODE=$(word 1,$(subst _S, S,$(subst _F, F,$*))) CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/eco1_timing.tcl,eco2_timing_$*)
	@grep -h '^eco timing' $(ECO2)/logs/eco2_timing_$*.log
	$(call eco2_run,$(ECO2_ENV) ECO_BASE=$(SPARES) ECO_BASE_NAME="release 1.2" ECO_NEGATIVE=$(ECO2)/reports/eco2_negative_$*.txt \
	  MODE=$(word 1,$(subst _S, S,$(subst _F, F,$*))) CORNER=$(lastword $(subst _, ,$*)) $(OPENROAD) flow/eco1_base_timing.tcl,eco2_base_timing_$*)
	@tail -1 $(ECO2)/logs/eco2_base_timing_$*.log

# LAYOUT PICTURE
eco2-picture: $(ECO2)/reports/layout.png

$(ECO2)/reports/layout.png: $(ECO2)/6_final.odb scripts/layout_png.py
	$(call eco2_run,$(PYTHON_EXE) scripts/layout_png.py $< $@,eco2_layout_png)
	@tail -1 $(ECO2)/logs/eco2_layout_png.log

# SIGN-OFF OF RELEASE 1.3
# The sign-off command with signoff/bsr_eco2.toml, the spare check in its
# release 1.3 form with its two broken inputs, the overflow and status unit
# simulation, and the own checks of release 1.2 on the new database and
# netlist. The gate-level mux bench expects the new ID. The scan chains are
# release 1.2's, since no flop is added or rewired on its scan pins.
ECO2_ID = 0x42535202
ECO2_OWN_GROUPS = "mux-gate-SS MUX_GATE_ID=$(ECO2_ID); eco2-xcheck; ovf-sat; ovf-status; ovf-status-broken" \
	"mux-gate-FF MUX_GATE_ID=$(ECO2_ID); shift-sim SHIFT_NETLIST=$(ECO2)/6_final.v; spare-check-eco2; spare-check-eco2-broken; spare-check-eco2-tie-broken" \
	"views; views-check; slvt density CHECK_ODB=$(ECO2)/6_final.odb; clock-report; power-modes"

$(ECO2)/scan_chains.txt: $(SPARES)/scan_chains.txt
	cp $< $@

eco2-xcheck: $(ECO2)/design.json
	$(call eco2_run,tclsh tests/xcheck/xcheck.tcl $(ECO2)/xcheck $(addprefix $(ECO2)/src/,$(RTL_FILES)),xcheck)
	@tail -1 $(ECO2)/logs/xcheck.log

.PHONY: eco2-timing eco2-picture eco2-xcheck

# The patched sources and their netlist are settled first, since the
# checks beside the sign-off command read them too.
signoff-eco2: $(ECO2)/6_final.gds $(ECO2)/6_final.spef $(ECO2_TIMING) $(ECO2)/scan_chains.txt $(ECO2)/1_synth.v $(ECO2)/design.json $(ECO1)/design.json
	@rm -f $(ECO2)/failed.txt
	BUILD=$(ECO2) LOGS=$(ECO2)/logs MAKE="$(MAKE) $(ECO2_ENV)" bash scripts/own_checks.sh $(ECO2)/failed.txt $(ECO2_OWN_GROUPS) & own=$$!; \
	signoff run signoff/bsr_eco2.toml --record || echo "signoff run" >> $(ECO2)/failed.txt; \
	python3 scripts/mux_switch.py build/signoff/bsr_eco2 || echo "mux_switch.py" >> $(ECO2)/failed.txt; \
	python3 scripts/ir_estimate.py build/signoff/bsr_eco2/report.json || echo "ir-report" >> $(ECO2)/failed.txt; \
	wait $$own; true
	@if [ -s $(ECO2)/failed.txt ]; then echo "failed:"; cat $(ECO2)/failed.txt; exit 1; fi

# SPARE CHECK OF RELEASE 1.3
.PHONY: spare-check-eco2 spare-check-eco2-broken spare-check-eco2-tie-broken

# With the ECO plan, the spares that it names are held to its connections and
# every other spare to the rules above. Every tie net must keep a load, and
# every register a group with an unused inverting gate and an unused flop
# within 20 um. The registers that lost their complete group are listed in
# the log and counted, not failed.
ECO2_SPARE_TARGETS = spare-check-eco2 spare-check-eco2-broken spare-check-eco2-tie-broken
$(ECO2_SPARE_TARGETS): SPARE_ODB = build/eco2/6_final.odb
$(ECO2_SPARE_TARGETS): SPARE_CHAINS = build/eco2/scan_chains.txt
SPARE_PLAN ?= eco/eco2_plan.txt
SPARE_UNPLANNED = $(BUILD)/spare_eco2_broken.odb
SPARE_TIE_EMPTY = $(BUILD)/spare_eco2_tie_broken.odb

spare-check-eco2:
	@mkdir -p $(LOGS)
	$(call run,$(SPARE_PYTHON) scripts/spare_check.py $(SPARE_ODB) $(SPARE_CHAINS) --plan $(SPARE_PLAN),spare_check_eco2)
	@sed -n '/^spare groups:/,$$p' $(LOGS)/spare_check_eco2.log

# A copy with one spare outside the plan wired to a register's nets must fail
# on that spare.
spare-check-eco2-broken:
	@mkdir -p $(BUILD) $(LOGS)
	$(call run,$(SPARE_PYTHON) scripts/spare_break.py $(SPARE_ODB) $(SPARE_UNPLANNED) --unplanned $(SPARE_PLAN),spare_break_eco2)
	@tail -1 $(LOGS)/spare_break_eco2.log
	$(SPARE_PYTHON) scripts/spare_check.py $(SPARE_UNPLANNED) $(SPARE_CHAINS) --plan $(SPARE_PLAN) > $(LOGS)/spare_check_eco2_broken.log 2>&1 || true
	@grep '^FAIL .*, but the plan does not use spare_g' $(LOGS)/spare_check_eco2_broken.log \
	  || { tail -25 $(LOGS)/spare_check_eco2_broken.log; echo "the failure on a spare outside the plan was not found"; exit 1; }

# A copy in which the tie net with the fewest loads keeps only its driver
# must fail on that net.
spare-check-eco2-tie-broken:
	@mkdir -p $(BUILD) $(LOGS)
	$(call run,$(SPARE_PYTHON) scripts/spare_break.py $(SPARE_ODB) $(SPARE_TIE_EMPTY) --empty-tie,spare_break_eco2_tie)
	@tail -1 $(LOGS)/spare_break_eco2_tie.log
	$(SPARE_PYTHON) scripts/spare_check.py $(SPARE_TIE_EMPTY) $(SPARE_CHAINS) --plan $(SPARE_PLAN) > $(LOGS)/spare_check_eco2_tie_broken.log 2>&1 || true
	@grep '^FAIL spare_g[0-9]*_lo[01] has no load left, only its driver' $(LOGS)/spare_check_eco2_tie_broken.log \
	  || { tail -25 $(LOGS)/spare_check_eco2_tie_broken.log; echo "the failure on a tie net without a load was not found"; exit 1; }
