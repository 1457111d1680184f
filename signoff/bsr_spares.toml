include = "signoff/bsr.limits.toml"
design = "design.json"

[files]
synth = "build/bsr/1_synth.v"
odb = "build/spares/6_final.odb"
gds = "build/spares/6_final.gds"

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
scheme = "other"
modes = ["func_a", "func_b"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the last flop of each chain and is read only in shift, where every chain flop runs on scan_clk; in the functional modes the port has no receiver"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*/u_wptr_sync.d*", "u_ingress*/rgray_q*"]
reason = "FIFO pointers cross in Gray code, one step at a time, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*/req_q*", "u_ingress*/held_q*", "u_ingress*/report_q*"]
reason = "flush request, acknowledge and front-end reset report are levels held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*/align_valid_fe*", "u_ingress*/align_ptr_fe*"]
reason = "the alignment record is captured at the clk_fe edge where the flush acknowledge falls and is read by the clk_core side only at the edge where that acknowledge's synchronizer output falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*/ovf_toggle_q*"]
reason = "each dropped word toggles a level that the clk_core side counts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg/chain_en*"]
reason = "chain enables from the configuration registers, one bit into each chain's two-flop synchronizer in clk_fe; a change of a bit starts that chain's FIFO flush, which holds its writer off until the enable has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk/fe_rst*"]
reason = "the front end's logic reset is read as a status bit on clk_cfg through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel", "u_clk/a_grant*", "u_clk/a_done*", "u_clk/a_enable*"]
gated_by = ["u_clk/mux_*"]
reason = "clk_sel comes from the always-on power controller and is sampled on each source clock, the mux grant crosses from clk_b to clk_a and clk_a's release and gate enable return, each through a two-flop synchronizer; the clk_b reset stages hold the request off during and after rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_core_n", "rst_cfg_n", "rst_fe_n", "u_clk/mux_release_n*", "u_clk/mux_reset*"]
reason = "resets are asserted asynchronously and released through a two-flop synchronizer in each domain; the mux controller's reset stages on clk_b also hold the clk_a select synchronizer's input low"

[[crossing]]
scheme = "other"
from = ["u_clk/mux_clear*"]
reason = "the mux controller's clear comes from clk_b registers seven clk_b edges after rst_n falls, when a running clk_a has given up the mux, and clears the clk_a controller at once; at its release the grant synchronizer and with it the inputs of a_enable and a_done are still 0, so no cleared register changes, and the request waits until the clear has passed (mux_ready)"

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
# The release database is the flow's final database with spare cells and
# their ties added (flow/spares.mk). netlist and base_layers are not kept,
# since adding cells changes both. Fill is not compared.
[frozen]
start = "build/bsr/6_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the spare stage adds spare cells and their tie cells on free sites of the flow's final database, and changes no start cell or connection"
except = [
  "spare_*",  # spares and ties, inputs tied low and outputs open
]

# TARGETS
# The plan of scripts/spare_plan.py is made inside the run, so the goals
# bound it. A core of this size needs 58 groups of 16 spares and 2 ties on
# the first layout that took spares; 64 groups allow for another spread of
# the registers.
[[goal]]
figure = "cells_added"
max = 1152

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 128 tie nets of 64 groups, up to 500 held nets whose wires lie over
# the new cells' pins or within spacing of their obstructions (425 on the
# first layout that took spares; the plan lists them), and 150 for route
# rounds. A round routes every net named by a violation or within 0.15 um
# of one, and in one ECO run 26 violations chose 153 nets.
[[goal]]
figure = "nets_rerouted"
max = 778
