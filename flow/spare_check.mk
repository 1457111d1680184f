# SPARE CELLS
# The spare groups of the final database are held to their names, ties,
# unloaded outputs, dont_touch and scan chains, and every register to a
# complete group within 20 um (scripts/spare_check.py). The database is read
# as it stands and never rebuilt, and a missing one fails.
.PHONY: spare-check spare-check-broken spare-check-eco2 spare-check-eco2-broken spare-check-eco2-tie-broken

SPARE_ODB ?= build/spares/6_final.odb
SPARE_CHAINS ?= build/spares/scan_chains.txt
SPARE_BROKEN = $(BUILD)/spare_broken.odb
SPARE_PYTHON = openroad -python -no_splash -exit

spare-check:
	@mkdir -p $(LOGS)
	$(call run,$(SPARE_PYTHON) scripts/spare_check.py $(SPARE_ODB) $(SPARE_CHAINS),spare_check)
	@tail -8 $(LOGS)/spare_check.log

# The same check on a copy without the groups of the west third of the core
# must fail on the registers there. The grep, not a plain negation, keeps a
# crash from passing.
spare-check-broken:
	@mkdir -p $(BUILD) $(LOGS)
	$(call run,$(SPARE_PYTHON) scripts/spare_break.py $(SPARE_ODB) $(SPARE_BROKEN),spare_break)
	@tail -1 $(LOGS)/spare_break.log
	$(SPARE_PYTHON) scripts/spare_check.py $(SPARE_BROKEN) $(SPARE_CHAINS) > $(LOGS)/spare_check_broken.log 2>&1 || true
	@grep '^FAIL .* registers lie more than 20 um from a complete spare group' $(LOGS)/spare_check_broken.log \
	  || { tail -25 $(LOGS)/spare_check_broken.log; echo "the distance failure was not found"; exit 1; }

# RELEASE 1.3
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
