# SPARE CELLS
# The spare groups of the final database are held to their names, ties,
# unloaded outputs, dont_touch and scan chains, and every register to a
# complete group within 20 um (scripts/spare_check.py). The database is read
# as it stands and never rebuilt, and a missing one fails.
.PHONY: spare-check spare-check-broken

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
