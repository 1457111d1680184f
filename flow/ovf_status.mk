# OVERFLOW STATUS BIT
# The ingress of chain 0 and the configuration unit, with
# OVF0 saturated at the front-end port and STATUS and OVF0 read over AXI: at
# the limit, after the clear, and in the two core edges where a core reset
# has raised STATUS[1] while the counter still holds 65,535.
.PHONY: ovf-status ovf-status-broken

ovf-status:
	@mkdir -p $(LOGS)
	$(call run,tclsh tests/ovf_status/ovf_status.tcl rtl $(BUILD)/ovf_status,ovf_status)
	@tail -1 $(LOGS)/ovf_status.log

# A copy whose dropped bit reads 0 at exactly 65,535 drops must fail on the
# STATUS read at the limit. The grep, not a plain negation, keeps a compile
# error from passing.
ovf-status-broken:
	@mkdir -p $(LOGS)
	tclsh tests/ovf_status/ovf_status.tcl -broken rtl $(BUILD)/ovf_status_broken > $(LOGS)/ovf_status_broken.log 2>&1 || true
	@grep '^saturation: STATUS 0x[0-9a-f]*, bit 6 0, expected 1' $(LOGS)/ovf_status_broken.log && grep '^OVF STATUS FAIL' $(LOGS)/ovf_status_broken.log \
	  || { tail -25 $(LOGS)/ovf_status_broken.log; echo "the missed limit was not found"; exit 1; }
