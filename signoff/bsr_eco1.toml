include = "signoff/bsr.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCKS
# The front-end registers are clocked by a generated clock at the output of
# the front-end test mux, which the limits do not name. It takes the limits
# of its source clk_fe in the functional modes; in shift every clock is held
# to the scan clock's limits.
[[timing.clock]]
name = ["clk_fe_root"]
modes = ["func_a", "func_b"]
period_ns = 8.1381
uncertainty_ns = [0.008, 0.2442]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*/u_wptr_sync.d*", "u_ingress*/rgray_q*"]
reason = "FIFO pointers cross in Gray code, one step at a time, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*/req_q*", "u_ingress*/held_q*", "u_ingress*/report_q*"]
reason = "flush request, acknowledge and front-end reset report are levels held until the far side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*/ovf_toggle_q*"]
reason = "each dropped word toggles a level that the clk_core side counts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg/chain_en*"]
reason = "static chain enables from the configuration registers, synchronized into clk_fe"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk/fe_rst*"]
reason = "the front end's logic reset is read as a status bit on clk_cfg through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel", "u_clk/a_request*", "u_clk/a_enable*"]
reason = "clk_sel comes from the always-on power controller, and the mux enables cross between clk_a and clk_b, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_core_n", "rst_cfg_n", "rst_fe_n", "u_clk/mux_release_n*"]
reason = "resets are asserted asynchronously and released through a two-flop synchronizer in each domain; the mux controller's reset clears the clk_a enable synchronizer"

[[crossing]]
scheme = "other"
modes = ["func_a", "func_b"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the last flop of each chain and is read only in shift, where every chain flop runs on scan_clk; in the functional modes the port has no receiver"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register and window word is 32 bits wide and word aligned, so the two low address bits select nothing"

# INSERTED TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the clock gates take scan_en as their test enable"

# FROZEN
# Release 1.1 is release 1.0's final database with the fan-in cones of the
# changed registers replaced (flow/eco1.mk). Fill is not compared.
[frozen]
start = "build/bsr/6_final.odb"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
reason = "ECO 1 changes the next-state logic of OVF0, OVF1, REFUSE_COUNT and the write response's SLVERR bit, and nothing else"
# The list below is written by scripts/eco_except.py from the removed cells
# that flow/eco1_patch.tcl lists in build/eco1/removed.txt.
except = [
  # changed registers
  "u_ingress0.ovf_count*",  # OVF0 clears on a write
  "u_ingress1.ovf_count*",  # OVF1 clears on a write
  "u_ctx.refused_count*",  # REFUSE_COUNT clears on a write
  "u_cfg.axi_bresp[1]",  # a counter write in core reset answers SLVERR
  # removed: the old next-state gates of OVF0, no longer read
  "u_ingress0._0576_", "u_ingress0._0918_", "u_ingress0._0919_", "u_ingress0._0920_",
  "u_ingress0._0921_", "u_ingress0._0922_", "u_ingress0._0923_", "u_ingress0._0924_",
  "u_ingress0._0925_", "u_ingress0._0926_", "u_ingress0._0927_", "u_ingress0._0928_",
  "u_ingress0._0929_", "u_ingress0._0930_", "u_ingress0._0931_", "u_ingress0._0932_",
  "u_ingress0._0933_", "u_ingress0._0934_", "u_ingress0._0935_", "u_ingress0._0936_",
  "u_ingress0._0937_", "u_ingress0._0938_", "u_ingress0._0939_", "u_ingress0._0940_",
  "u_ingress0._0941_", "u_ingress0._0942_", "u_ingress0._0943_", "u_ingress0._0944_",
  "u_ingress0._0945_", "u_ingress0._0946_", "u_ingress0._0947_", "u_ingress0._0948_",
  "u_ingress0._0949_", "u_ingress0._0950_", "u_ingress0._0951_", "u_ingress0._0952_",
  "u_ingress0._0953_", "u_ingress0._0954_", "u_ingress0._0955_", "u_ingress0._0956_",
  "u_ingress0._0957_", "u_ingress0._0958_", "u_ingress0._0959_", "u_ingress0._0960_",
  "u_ingress0._0961_", "u_ingress0._0962_", "u_ingress0._0963_", "u_ingress0._0964_",
  "u_ingress0._0965_", "u_ingress0._0966_", "u_ingress0._1005_", "u_ingress0.place7249",
  "u_ingress0.place7250", "u_ingress0.place7704", "u_ingress0.wire17044", "u_ingress0.wire17052",
  "u_ingress0.wire17062",
  # removed: the old next-state gates of OVF1, no longer read
  "u_ingress1._0576_", "u_ingress1._0918_", "u_ingress1._0919_", "u_ingress1._0920_",
  "u_ingress1._0921_", "u_ingress1._0922_", "u_ingress1._0923_", "u_ingress1._0924_",
  "u_ingress1._0925_", "u_ingress1._0926_", "u_ingress1._0927_", "u_ingress1._0928_",
  "u_ingress1._0929_", "u_ingress1._0930_", "u_ingress1._0931_", "u_ingress1._0932_",
  "u_ingress1._0933_", "u_ingress1._0934_", "u_ingress1._0935_", "u_ingress1._0936_",
  "u_ingress1._0937_", "u_ingress1._0938_", "u_ingress1._0939_", "u_ingress1._0940_",
  "u_ingress1._0941_", "u_ingress1._0942_", "u_ingress1._0943_", "u_ingress1._0944_",
  "u_ingress1._0945_", "u_ingress1._0946_", "u_ingress1._0947_", "u_ingress1._0948_",
  "u_ingress1._0949_", "u_ingress1._0950_", "u_ingress1._0951_", "u_ingress1._0952_",
  "u_ingress1._0953_", "u_ingress1._0954_", "u_ingress1._0955_", "u_ingress1._0956_",
  "u_ingress1._0957_", "u_ingress1._0958_", "u_ingress1._0959_", "u_ingress1._0960_",
  "u_ingress1._0961_", "u_ingress1._0962_", "u_ingress1._0963_", "u_ingress1._0964_",
  "u_ingress1._0965_", "u_ingress1._0966_", "u_ingress1._1005_", "u_ingress1.place7247",
  "u_ingress1.place7248",
  # removed: the old next-state gates of REFUSE_COUNT, no longer read
  "u_ctx._8072_", "u_ctx._8073_", "u_ctx._8074_", "u_ctx._8075_",
  "u_ctx._8076_", "u_ctx._8077_", "u_ctx._8078_", "u_ctx._8079_",
  "u_ctx._8080_", "u_ctx._8081_", "u_ctx._8082_", "u_ctx._8083_",
  "u_ctx._8084_", "u_ctx._8085_", "u_ctx._8086_", "u_ctx._8087_",
  "u_ctx._8088_", "u_ctx._8089_", "u_ctx._8090_", "u_ctx._8091_",
  "u_ctx._8092_", "u_ctx._8093_", "u_ctx._8094_", "u_ctx._8095_",
  "u_ctx._8096_", "u_ctx._8097_", "u_ctx._8098_", "u_ctx._8099_",
  "u_ctx._8100_", "u_ctx._8101_", "u_ctx._8102_", "u_ctx._8103_",
  "u_ctx._8104_", "u_ctx._8105_", "u_ctx._8106_", "u_ctx._8107_",
  "u_ctx._8108_", "u_ctx._8109_", "u_ctx._8110_", "u_ctx._8111_",
  "u_ctx._8112_", "u_ctx._8113_", "u_ctx._8114_", "u_ctx._8115_",
  "u_ctx._8116_", "u_ctx._8117_", "u_ctx._8118_", "u_ctx._8119_",
  "u_ctx._8120_", "u_ctx._8260_",
  # removed: the old next-state gates of the write response's SLVERR bit, no longer read
  "u_cfg._1553_", "u_cfg._1557_", "u_cfg._1558_", "u_cfg._1559_",
]

# ECO TARGETS
# No start cell moves or changes its master.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Cells added and removed, and nets routed again, as release 1.1 makes them
# on release 1.0's database (run record ECO 1). A larger figure means that
# the ECO touched more than its cones and their repair. The cells added are
# the cones' 252 and the 21 buffers that flow/eco1_patch.tcl puts at the
# drivers of leaf nets whose new loads lie more than 20 um away.
[[goal]]
figure = "cells_added"
max = 273

[[goal]]
figure = "cells_removed"
max = 164

[[goal]]
figure = "nets_rerouted"
max = 700
