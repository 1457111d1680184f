# OVERFLOW COUNTER SATURATION
# The ingress of chain 0 alone, with dropped words driven at its
# front-end port until OVF0 saturates twice, and clears at the limit and
# swept across the counting edge. The full bench would need about 566,000
# core cycles for one saturation.
.PHONY: ovf-sat ovf-sat-broken

OVF_SAT_BROKEN = $(BUILD)/ovf_sat_broken

ovf-sat:
	@mkdir -p $(LOGS)
	$(call run,tclsh tests/ovf_sat/ovf_sat.tcl rtl $(BUILD)/ovf_sat,ovf_sat)
	@tail -1 $(LOGS)/ovf_sat.log

# The same simulation on a copy whose count wraps instead of holding at
# 0xFFFF must report the missed limit. The grep, not a plain negation, keeps
# a compile error from passing.
ovf-sat-broken:
	@mkdir -p $(LOGS)
	rm -rf $(OVF_SAT_BROKEN)
	mkdir -p $(OVF_SAT_BROKEN)
	cp -r rtl $(OVF_SAT_BROKEN)/rtl
	sed -i 's/ && ovf_count_q != 16.hFFFF//' $(OVF_SAT_BROKEN)/rtl/bsr_ingress.sv
	@if cmp -s rtl/bsr_ingress.sv $(OVF_SAT_BROKEN)/rtl/bsr_ingress.sv; then echo "the copy still holds the limit"; exit 1; fi
	tclsh tests/ovf_sat/ovf_sat.tcl $(OVF_SAT_BROKEN)/rtl $(OVF_SAT_BROKEN)/work > $(LOGS)/ovf_sat_broken.log 2>&1 || true
	@grep '^saturation: OVF0 [0-9]*, expected 65535' $(LOGS)/ovf_sat_broken.log && grep '^OVF SAT FAIL' $(LOGS)/ovf_sat_broken.log \
	  || { tail -25 $(LOGS)/ovf_sat_broken.log; echo "the missing limit was not found"; exit 1; }
