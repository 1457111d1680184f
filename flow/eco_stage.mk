# ECO STAGE
# Included by the Makefile after its stage stamps. The recipe is here
# rather than in the Makefile, so that a change of the session order
# changes the stage's stamp and reruns it.

# ECO on the routed database: hold at the fast corner in func_a, then in
# shift, then slew and setup at the slow corner in func_a, each on the
# extraction of the routed wires, then routing of what they changed. The
# second pass repeats the sessions on the extraction of the first pass's
# routing. A session times a net that its own repairs split or rewired on
# that net's old extracted wires: on closure run 7's routed database at
# 7 threads, the first pass's slew buffers on u_interp/pipe_chain[0] took
# sum_rows_im[402] from +43.3 ps to -5.2 ps at sign-off, unseen by the
# setup repair that followed them.
# The second pass ends with hold at the fast corner again, in func_a and in
# shift, since the slow session's repairs can speed a hold path: in closure
# run 11 its wire-length buffer u_ctx/wire17335 took the far loads off
# u_ctx/sched_capture[8]'s output (18.4 to 6.9 fF at FF), and the path into
# u_ctx/u_sched_mem wd_in[8], which the hold session had left at +15.8 ps
# with the SRAM pins' 18 ps, read -0.034 ps at sign-off. These sessions see
# the nets that the pass changed without wires, so they time those paths
# faster than routed and err toward more hold buffers.
$(BUILD)/5_eco.odb: $(BUILD)/5_eco.sum
	$(call run,MODE=func_a CORNER=FF SOURCE=5_route TARGET=5_eco1_func_a $(OPENROAD) flow/eco.tcl,5_eco1_func_a)
	$(call run,MODE=shift CORNER=FF SOURCE=5_eco1_func_a TARGET=5_eco1_shift $(OPENROAD) flow/eco.tcl,5_eco1_shift)
	$(call run,MODE=func_a CORNER=SS SOURCE=5_eco1_shift TARGET=5_eco1_slow $(OPENROAD) flow/eco.tcl,5_eco1_slow)
	$(call run,SOURCE=5_eco1_slow TARGET=5_eco1 $(OPENROAD) flow/eco_route.tcl,5_eco1_route)
	$(call run,MODE=func_a CORNER=FF SOURCE=5_eco1 TARGET=5_eco2_func_a $(OPENROAD) flow/eco.tcl,5_eco2_func_a)
	$(call run,MODE=shift CORNER=FF SOURCE=5_eco2_func_a TARGET=5_eco2_shift $(OPENROAD) flow/eco.tcl,5_eco2_shift)
	$(call run,MODE=func_a CORNER=SS SOURCE=5_eco2_shift TARGET=5_eco2_slow $(OPENROAD) flow/eco.tcl,5_eco2_slow)
	$(call run,MODE=func_a CORNER=FF SOURCE=5_eco2_slow TARGET=5_eco2_hold_func_a $(OPENROAD) flow/eco.tcl,5_eco2_hold_func_a)
	$(call run,MODE=shift CORNER=FF SOURCE=5_eco2_hold_func_a TARGET=5_eco2_hold_shift $(OPENROAD) flow/eco.tcl,5_eco2_hold_shift)
	$(call run,SOURCE=5_eco2_hold_shift TARGET=5_eco $(OPENROAD) flow/eco_route.tcl,5_eco2_route)
	@grep -h '^eco' $(foreach step,func_a shift slow route,$(LOGS)/5_eco1_$(step).log) \
	  $(foreach step,func_a shift slow hold_func_a hold_shift route,$(LOGS)/5_eco2_$(step).log)
