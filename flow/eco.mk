# ECO STAGE SETTINGS
# Read by the Makefile after flow/config.mk. Only the ECO stage and the
# stages after it depend on this file.

# Margins of the repairs on the extracted routed wires, in ps. They cover the
# full re-route that follows, whose wires differ from those that the repairs
# read, and the slow session's resizing after the hold repair. In the whole
# run of commit 773133e the hold sessions ended at +8.0 ps and sign-off read
# -17.5 ps at FF after the re-route. A margin of 20 ps found 4,814 shift
# endpoints to repair on that run's successor and stopped at the buffer
# limit (RSZ-0060), so the margin stays at 8 ps.
export ECO_HOLD_MARGIN  = 8
# Hold uncertainty, in ps, at the SRAM clock pins in the fast sessions: the
# sign-off 8 ps plus 10 ps, since the re-route moved the paths into the
# SRAM data pins by up to 11.6 ps (closure run 4b: +8.0 ps in the session,
# -3.6 ps at sign-off). After the tree repair of commit 55b0fb8, at the
# fast corner, the profile store's wd_in[0] read +5.41 ps with the clock's
# 8 ps and -4.59 ps with 18 ps at that pin. With it, closure run 7 met hold
# at every corner in every mode.
export ECO_MACRO_HOLD_UNCERTAINTY = 18
# Setup margin of the slow session. In closure run 4b the slow session read
# +5.4 ps, above a margin of 5 ps, so it repaired nothing, and sign-off read
# -5.95 ps after the re-route. In closure run 7, between the routed database
# and the final one, the endpoints within 30 ps of failing moved by -7.2 ps
# at worst. In closure run 13 the slow session of the second pass read
# +18.9 ps on u_interp/pipe_chain[0] to sum_rows_im[330], and sign-off read
# -3.9 ps after the re-route: the 40-load net of u_interp/load_slew17051 on
# that path was routed again with more resistance, and the path lost 22.8 ps.
export ECO_SETUP_MARGIN = 25
# Slew margin of the slow session, in percent of the 320 ps limit. Between
# the routed database and the final one of closure run 7, the extracted
# slew of the 3,706 input pins above 180 ps changed by a factor of 1.16 at
# the 99th percentile and 1.32 at most (u_ctx/_6776_/B, 270.3 to 343.6 ps,
# on an 87 um net that the re-route laid on other layers); a margin of 10%
# let 6 such pins over the limit. At 30% the largest factor seen stays
# under it.
export ECO_SLEW_MARGIN  = 30
# Longest signal wire, in um, that the slow session leaves unbuffered. In
# the whole run of 773133e a 168 um net of u_ctx (u_ctx/net8204, a BUFx2
# driving six loads along one row) had 263 ps of slew at SS before the
# re-route and 408 ps after it, against 320; the re-routed wire's layers
# decide its RC.
export ECO_MAX_WIRE_UM  = 100
