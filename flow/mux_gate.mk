# GATE-LEVEL MUX SWITCHING
# The routed netlist with the delays of its extracted parasitics, one
# simulation per corner. Each SDF is written by its own session, since the
# Liberty files of one corner are read per session. MUX_GATE_ID is the value
# that the ID register must read.
.PHONY: mux-gate mux-gate-SS mux-gate-FF mux-gate-broken

MUX_GATE = $(BUILD)/mux_gate
MUX_GATE_SEED ?= 1
MUX_GATE_ID ?= 0x42535203

$(MUX_GATE)/bsr_SS.sdf $(MUX_GATE)/bsr_FF.sdf: $(MUX_GATE)/bsr_%.sdf: $(BUILD)/6_final.spef tests/gatesim_mux/write_sdf.tcl
	@mkdir -p $(MUX_GATE) $(LOGS)
	$(call run,ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$* SDF=$@ $(OPENROAD) tests/gatesim_mux/write_sdf.tcl,mux_gate_sdf_$*)

mux-gate: mux-gate-SS mux-gate-FF

mux-gate-SS mux-gate-FF: mux-gate-%: $(MUX_GATE)/bsr_%.sdf
	$(call run,python3 scripts/mux_gate.py $(MUX_GATE)/$* --netlist $(BUILD)/6_final.v --sdf $< --corner $* --seed $(MUX_GATE_SEED) --id $(MUX_GATE_ID),mux_gate_$*)
	@sed -n '/^figure/,$$p' $(LOGS)/mux_gate_$*.log

# The same bench on a copy whose clk_a gate is a plain AND must report a
# pulse cut by a switch at the mux output. The grep, not a plain negation,
# keeps a compile error from passing.
mux-gate-broken: $(MUX_GATE)/bsr_SS.sdf
	python3 scripts/mux_gate.py $(MUX_GATE)/broken --netlist $(BUILD)/6_final.v --sdf $< --corner SS --id $(MUX_GATE_ID) \
	  --fault short_pulse --switches 10 --reversals 2 > $(LOGS)/mux_gate_broken.log 2>&1 || true
	@grep -E '^mux_(high|low)_switch_narrowing_ns .*FAIL' $(LOGS)/mux_gate_broken.log || { tail -25 $(LOGS)/mux_gate_broken.log; echo "the short pulse was not found"; exit 1; }
