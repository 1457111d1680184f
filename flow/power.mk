# POWER PER MODE
# Estimates at the typical corner, the only one with SRAM views, in one
# session for each functional mode. They read the final database and its
# parasitics as they stand and never rebuild them.
export TYPICAL_LIBS = $(call vt_libs,TT)
POWER_MODES = $(foreach mode,func_a func_b,power-$(mode))

.PHONY: power-modes $(POWER_MODES)

power-modes: $(POWER_MODES)

$(POWER_MODES): power-%:
	@test -f $(BUILD)/6_final.odb || { echo "no $(BUILD)/6_final.odb"; exit 1; }
	@test -f $(BUILD)/6_final.spef || { echo "no $(BUILD)/6_final.spef"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	$(call run,MODE=$* $(OPENROAD) scripts/power_modes.tcl,power_$*)
	@cat $(REPORTS)/power_$*.rpt
